// ----------------------------------------------------------------------
// sram_fault_pkg.sv
// Faults of the memory models
// ----------------------------------------------------------------------

package sram_fault_pkg;

  // ------------------------------------------------------------------
  // Fault list
  // ------------------------------------------------------------------

  typedef enum int {STUCK, TRANSITION, COUPLING, DECODER} fault_kind_t;

  localparam int MAX_FAULTS = 64;

  // A fault's word is the stuck or transition word, the coupling
  // aggressor or the decoded address; its bit is the stuck, transition
  // or aggressor bit
  int          fault_count = 0;
  fault_kind_t list_kind       [MAX_FAULTS];
  string       list_path       [MAX_FAULTS];
  int unsigned list_word       [MAX_FAULTS];
  int unsigned list_bit        [MAX_FAULTS];
  bit          list_rising     [MAX_FAULTS];
  bit          list_value      [MAX_FAULTS];
  int unsigned list_victim     [MAX_FAULTS];
  int unsigned list_victim_bit [MAX_FAULTS];

  function automatic void add_fault(fault_kind_t kind, string path, int unsigned word, int unsigned bit_index,
                                    bit rising, bit value, int unsigned victim, int unsigned victim_bit);
    if (fault_count >= MAX_FAULTS) begin
      $fatal(1, "sram_fault_pkg: more than %0d faults", MAX_FAULTS);
    end
    list_kind[fault_count]       = kind;
    list_path[fault_count]       = path;
    list_word[fault_count]       = word;
    list_bit[fault_count]        = bit_index;
    list_rising[fault_count]     = rising;
    list_value[fault_count]      = value;
    list_victim[fault_count]     = victim;
    list_victim_bit[fault_count] = victim_bit;
    fault_count++;
  endfunction

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  function automatic void add_stuck(string path, int unsigned addr, int unsigned bit_index, bit value);
    add_fault(STUCK, path, addr, bit_index, 1'b0, value, 0, 0);
  endfunction

  function automatic void add_transition(string path, int unsigned addr, int unsigned bit_index, bit rising);
    add_fault(TRANSITION, path, addr, bit_index, rising, 1'b0, 0, 0);
  endfunction

  function automatic void add_coupling(string path, int unsigned aggressor, int unsigned aggressor_bit, bit rising,
                                       int unsigned victim, int unsigned victim_bit, bit value);
    add_fault(COUPLING, path, aggressor, aggressor_bit, rising, value, victim, victim_bit);
  endfunction

  function automatic void add_decoder(string path, int unsigned addr, int unsigned target);
    add_fault(DECODER, path, addr, 0, 1'b0, 1'b0, target, 0);
  endfunction

  // ------------------------------------------------------------------
  // Model side
  // ------------------------------------------------------------------

  function automatic bit any_fault();
    return fault_count != 0;
  endfunction

  // The fault hits a model whose hierarchical name ends in suffix
  function automatic bit path_hit(string path, string suffix);
    int unsigned size;
    size = suffix.len();
    if (size == 0 || size > path.len()) begin
      return 1'b0;
    end
    return path.substr(path.len() - size, path.len() - 1) == suffix;
  endfunction

  function automatic bit fault_hit(int index, fault_kind_t kind, string path, int unsigned word);
    return list_kind[index] == kind && list_word[index] == word && path_hit(path, list_path[index]);
  endfunction

  // Word reached by an address; the first decoder fault on it wins
  function automatic int unsigned word_at(string path, int unsigned addr, int unsigned depth);
    for (int i = 0; i < fault_count; i++) begin
      if (fault_hit(i, DECODER, path, addr) && list_victim[i] < depth) begin
        return list_victim[i];
      end
    end
    return addr;
  endfunction

  function automatic logic [63:0] apply_stuck(string path, int unsigned word, logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int i = 0; i < fault_count; i++) begin
      if (fault_hit(i, STUCK, path, word) && list_bit[i] < 64) begin
        result[list_bit[i]] = list_value[i];
      end
    end
    return result;
  endfunction

  // Word as read from the model
  function automatic logic [63:0] read_word(string path, int unsigned word, logic [63:0] value);
    return apply_stuck(path, word, value);
  endfunction

  // Word as a write leaves it, before coupling. An unknown old bit
  // always takes the new value, so a transition fault acts only from a
  // known start.
  function automatic logic [63:0] written_word(string path, int unsigned word, logic [63:0] old_word,
                                               logic [63:0] new_word);
    logic [63:0] previous;
    logic [63:0] result;
    int unsigned b;
    previous = apply_stuck(path, word, old_word);
    result = new_word;
    for (int i = 0; i < fault_count; i++) begin
      if (fault_hit(i, TRANSITION, path, word) && list_bit[i] < 64) begin
        b = list_bit[i];
        if (list_rising[i] && previous[b] === 1'b0 && result[b] === 1'b1) begin
          result[b] = 1'b0;
        end
        if (!list_rising[i] && previous[b] === 1'b1 && result[b] === 1'b0) begin
          result[b] = 1'b1;
        end
      end
    end
    return apply_stuck(path, word, result);
  endfunction

  // Aggressor transition of coupling fault index in a write of word
  function automatic bit aggressor_fires(int index, string path, int unsigned word, logic [63:0] old_word,
                                         logic [63:0] written);
    logic [63:0] previous;
    int unsigned b;
    if (!fault_hit(index, COUPLING, path, word) || list_bit[index] >= 64 || list_victim_bit[index] >= 64) begin
      return 1'b0;
    end
    previous = apply_stuck(path, word, old_word);
    b = list_bit[index];
    if (list_rising[index]) begin
      return previous[b] === 1'b0 && written[b] === 1'b1;
    end
    return previous[b] === 1'b1 && written[b] === 1'b0;
  endfunction

  // Word as stored, with couplings whose victim is in the written word
  function automatic logic [63:0] coupled_word(string path, int unsigned word, logic [63:0] old_word,
                                               logic [63:0] written);
    logic [63:0] result;
    result = written;
    for (int i = 0; i < fault_count; i++) begin
      if (list_victim[i] == word && aggressor_fires(i, path, word, old_word, written)) begin
        result[list_victim_bit[i]] = list_value[i];
      end
    end
    return apply_stuck(path, word, result);
  endfunction

  // Coupling fault index forcing a bit of another word
  function automatic bit coupling_at(int index, string path, int unsigned word, logic [63:0] old_word,
                                     logic [63:0] written, int unsigned depth, output int unsigned victim,
                                     output int unsigned victim_bit, output bit value);
    victim     = list_victim[index];
    victim_bit = list_victim_bit[index];
    value      = list_value[index];
    return victim != word && victim < depth && aggressor_fires(index, path, word, old_word, written);
  endfunction

endpackage
