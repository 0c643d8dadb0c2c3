// ----------------------------------------------------------------------
// lp_gate_check_pkg.sv
// Shared tallies of the clock gate checkers
// ----------------------------------------------------------------------

package lp_gate_check_pkg;

  localparam int EVENTS = 3;

  // One entry per checker instance
  typedef struct {
    string kind;
    string path;
    string label [EVENTS];
    int    count [EVENTS];
  } entry_t;

  entry_t entries [$];

  // The testbench arms the checks once the block is in reset
  bit armed    = 1'b0;
  int failures = 0;

  function automatic int enroll(input string kind, input string path, input string label [EVENTS]);
    entry_t entry;
    entry.kind  = kind;
    entry.path  = path;
    entry.label = label;
    for (int i = 0; i < EVENTS; i++) begin
      entry.count[i] = 0;
    end
    entries.push_back(entry);
    return entries.size() - 1;
  endfunction

  function automatic void tally(input int id, input int event_index);
    entries[id].count[event_index]++;
  endfunction

  // Every checker instance must have seen every one of its events, unless
  // the run was cut short
  function automatic int report(input bit complete);
    string kinds [$];
    int    missing;
    missing = 0;

    foreach (entries[i]) begin
      bit known;
      known = 1'b0;
      foreach (kinds[k]) begin
        if (kinds[k] == entries[i].kind) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        kinds.push_back(entries[i].kind);
      end
    end

    // Totals and the least of any instance, by kind
    foreach (kinds[k]) begin
      int    instances;
      int    total [EVENTS];
      int    least [EVENTS];
      string labels [EVENTS];
      string line;
      instances = 0;
      for (int e = 0; e < EVENTS; e++) begin
        total[e] = 0;
        least[e] = -1;
      end
      foreach (entries[i]) begin
        if (entries[i].kind == kinds[k]) begin
          instances++;
          labels = entries[i].label;
          for (int e = 0; e < EVENTS; e++) begin
            total[e] += entries[i].count[e];
            if (least[e] < 0 || entries[i].count[e] < least[e]) begin
              least[e] = entries[i].count[e];
            end
          end
        end
      end
      line = kinds[k];
      while (line.len() < 30) begin
        line = {line, " "};
      end
      line = {line, $sformatf("%2d x", instances)};
      for (int e = 0; e < EVENTS; e++) begin
        if (labels[e] != "") begin
          line = {line, $sformatf("  %s %0d (least %0d)", labels[e], total[e], least[e])};
        end
      end
      $display("%s", line);
    end

    foreach (entries[i]) begin
      for (int e = 0; e < EVENTS; e++) begin
        if (complete && entries[i].label[e] != "" && entries[i].count[e] == 0) begin
          $error("check never ran: %s, %s in %s", entries[i].kind, entries[i].label[e], entries[i].path);
          missing++;
        end
      end
    end
    return missing;
  endfunction

endpackage
