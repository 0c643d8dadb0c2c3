// ----------------------------------------------------------------------
// sram_fault_pkg.sv
// Stuck-at fault of one memory model bit
// ----------------------------------------------------------------------

package sram_fault_pkg;

  // Fault setting
  bit          fault_on    = 1'b0;
  string       fault_path  = "";
  int unsigned fault_addr  = 0;
  int unsigned fault_bit   = 0;
  bit          fault_value = 1'b0;

  // The fault hits a model whose hierarchical name ends in fault_path
  function automatic bit path_hit(string path);
    int unsigned size;
    size = fault_path.len();
    if (size == 0 || size > path.len()) begin
      return 1'b0;
    end
    return path.substr(path.len() - size, path.len() - 1) == fault_path;
  endfunction

  // Word as read from the model
  function automatic logic [63:0] read_word(string path, int unsigned addr, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (fault_on && addr == fault_addr && fault_bit < 64 && path_hit(path)) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

endpackage
