#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Scan shift testbench from the chain order
# ----------------------------------------------------------------------

import argparse
import re
import sys


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def plain_name(name):
    """Instance name with the database's escapes removed."""
    return re.sub(r"\\(.)", r"\1", name)


def port_index(path, number, kind, name):
    match = PORT.match(name)
    if not match or match.group(1) != "scan_" + kind:
        raise ScanError(f"{path}:{number}: {kind} names no {kind} port: {name}")
    return int(match.group(2))


def new_chain():
    return {"in": None, "out": None, "inverted": None, "flops": [], "table": None}


def read_chains(path):
    """Chains of an order file, with the chain table where the file has one."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "chain":
                if len(words) != 6 or not all(word.isdigit() for word in words[1:2] + words[4:]):
                    raise ScanError(f"{path}:{number}: unparsed line: {text}")
                chain = chains.setdefault(int(words[1]), new_chain())
                if chain["table"] is not None:
                    raise ScanError(f"{path}:{number}: chain {words[1]} is listed twice")
                chain["table"] = {"in": port_index(path, number, "in", words[2]),
                                  "out": port_index(path, number, "out", words[3]),
                                  "length": int(words[4]), "inverting": int(words[5])}
                continue
            if len(words) != 4 or not words[0].isdigit() or words[2] not in ("0", "1"):
                raise ScanError(f"{path}:{number}: unparsed line: {text}")
            chain = chains.setdefault(int(words[0]), new_chain())
            if words[1] in ("in", "out"):
                chain[words[1]] = port_index(path, number, words[1], words[3])
                if words[1] == "out":
                    chain["inverted"] = int(words[2])
            elif words[1].isdigit() and int(words[1]) == len(chain["flops"]):
                chain["flops"].append((plain_name(words[3]), int(words[2])))
            else:
                raise ScanError(f"{path}:{number}: position out of order: {text}")

    tables = [index for index, chain in chains.items() if chain["table"] is not None]
    if tables and len(tables) != len(chains):
        raise ScanError(f"{path}: the chain table lists {len(tables)} of {len(chains)} chains")
    for index, chain in sorted(chains.items()):
        if chain["in"] is None or chain["out"] is None:
            raise ScanError(f"{path}: chain {index} lacks its in or out line")
        if not chain["flops"]:
            raise ScanError(f"{path}: chain {index} is empty")
        table = chain["table"]
        if table is None:
            continue
        if (table["in"], table["out"], table["length"]) != (chain["in"], chain["out"], len(chain["flops"])):
            raise ScanError(f"{path}: chain {index}: the table gives scan_in[{table['in']}] to "
                            f"scan_out[{table['out']}] with {table['length']} flops, the order "
                            f"scan_in[{chain['in']}] to scan_out[{chain['out']}] with {len(chain['flops'])}")
        # Every flop inverts, so the stages beyond them are inverters
        if table["inverting"] < table["length"] or table["inverting"] % 2 != chain["inverted"]:
            raise ScanError(f"{path}: chain {index}: {table['inverting']} inverting stages do not "
                            f"give scan_out inverted {chain['inverted']} over {table['length']} flops")
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
WIDTH = re.compile(r"^\s*(input|output)\s*\[(\d+):0\]\s*(scan_in|scan_out)\s*;", re.M)


def read_netlist(path, flop_cell, macro_cell, enables):
    with open(path) as handle:
        text = handle.read()
    widths = {name: int(high) + 1 for _, high, name in WIDTH.findall(text)}
    if set(widths) != {"scan_in", "scan_out"} or widths["scan_in"] != widths["scan_out"]:
        raise ScanError(f"{path}: scan_in and scan_out of one width not found")
    flops = set()
    macros = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if re.match(flop_cell, cell):
            # A spare flop whose scan input is still on its cluster's tie
            # net is on no chain by design
            if name.startswith("spare_"):
                end = text.index(");", match.end())
                scan_in = re.search(r"\.SI\s*\(\s*\\?(\S+?)\s*\)", text[match.end():end])
                if scan_in and re.fullmatch(r"spare_\d+_\d+_tie", scan_in.group(1)):
                    continue
            flops.add(name)
        elif re.match(macro_cell, cell):
            end = text.index(");", match.end())
            pins = set(re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", text[match.end():end]))
            found = [pin for pin in enables if pin in pins]
            if not found:
                raise ScanError(f"{path}: macro {name} ({cell}) has none of the enables {', '.join(enables)}")
            macros.append((name, cell, found))
    if not flops:
        raise ScanError(f"{path}: no scan flip-flops ({flop_cell})")
    return widths["scan_in"], flops, macros


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def reference(name):
    """Hierarchical name of an instance of the flat netlist."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


HEAD = """\
// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every chain of {design}
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chains of {chain_file}
  localparam int CHAINS   = {chains};
  localparam int PORTS    = {ports};
  localparam int LONGEST  = {longest};
  localparam int FLOPS    = {flops};
  localparam int IN_PORT  [CHAINS] = {in_ports};
  localparam int OUT_PORT [CHAINS] = {out_ports};
  localparam int LENGTH   [CHAINS] = {lengths};
  localparam bit INVERTED [CHAINS] = {inverted};

  // Flush of zeros, one walking bit, random bits, then zeros to unload.
  // Every flop is read after eight shifts 7 apart while the chains hold
  // random bits, so that two flops swapped in the order file show in
  // all but one case in 256.
  localparam int FLUSH    = LONGEST + 16;
  localparam int RANDOM   = LONGEST + 64;
  localparam int UNLOAD   = LONGEST + 16;
  localparam int SHIFTS   = FLUSH + 1 + RANDOM + UNLOAD;
  localparam int SNAPSHOT = FLUSH + RANDOM;
  localparam int READS    = 8;
  localparam int READ_GAP = 7;

  logic             clk = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic             in_ready;
  logic [255:0]     out_data;
  logic             out_valid;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             mbist_done;
  logic             mbist_fail;

  // Shift clock, 200 MHz. Only +scan_en_fault stops it or runs it at the
  // core period, to show that the scan_en check below catches either.
  localparam real SHIFT_PERIOD = 5.0;
  localparam real CORE_PERIOD  = 0.943;

  real period  = SHIFT_PERIOD;
  bit  running = 1'b1;

  always begin
    #(period / 2.0);
    if (running) begin
      clk = ~clk;
    end
  end

  kenitra_bvh dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .in_data     (256'd0),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ====================================================================
  // Patterns
  // ====================================================================

  bit pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (shift < FLUSH || shift > FLUSH + RANDOM) begin
          pattern[chain][shift] = 1'b0;
        end else if (shift == FLUSH) begin
          pattern[chain][shift] = 1'b1;
        end else begin
          pattern[chain][shift] = state[31];
        end
      end
    end
  end

  // ====================================================================
  // Failures
  // ====================================================================

  int errors   = 0;
  int reported = 0;

  // The first 40 faults are reported one by one; summaries always are
  function automatic void fail(input string message, input bit summary = 1'b0);
    errors++;
    if (summary || reported < 40) begin
      reported += summary ? 0 : 1;
      $error("%s", message);
    end
  endfunction

  // ====================================================================
  // Chain ends
  // ====================================================================

  logic level      [CHAINS];
  int   measured   [CHAINS];
  int   mismatches [CHAINS];

  // scan_out after shift t shows the bit that entered LENGTH-1 shifts
  // before, inverted where the chain has an odd number of flops.
  task automatic observe(input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      logic expected;
      seen = scan_out[OUT_PORT[chain]];
      if (shift == FLUSH - 1) begin
        level[chain] = seen;
        if ($isunknown(seen)) begin
          fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d shifts of zeros", chain, OUT_PORT[chain], seen, FLUSH));
        end
      end
      if (shift >= FLUSH && measured[chain] == 0 && seen !== level[chain]) begin
        measured[chain] = shift - FLUSH + 1;
      end
      if (shift >= LENGTH[chain] - 1) begin
        expected = pattern[chain][shift - LENGTH[chain] + 1] ^ INVERTED[chain];
        if (seen !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            fail($sformatf("chain %0d: scan_out[%0d] is %b after shift %0d, %b expected",
                           chain, OUT_PORT[chain], seen, shift, expected));
          end
        end
      end
    end
  endtask

  // ====================================================================
  // Flops in chain order
  // ====================================================================

  int cell_errors = 0;
  bit failed [FLOPS];

  // A flop holds the inverse of its QN. At position p it holds the bit
  // that entered p shifts before, inverted as the order file says.
  function automatic void flop_state(input int index, input int chain, input int position, input bit inverted,
                                    input logic qn, input string name, input int shift);
    logic expected;
    expected = pattern[chain][shift - position] ^ inverted;
    if (qn !== ~expected && !failed[index]) begin
      failed[index] = 1'b1;
      cell_errors++;
      fail($sformatf("chain %0d position %0d (%s) holds %b after shift %0d, %b expected",
                     chain, position, name, ~qn, shift, expected));
    end
  endfunction

  task automatic check_cells(input int shift);
"""

MIDDLE = """\
  endtask

  // ====================================================================
  // Macro enables, held off by scan_en
  // ====================================================================

  int enable_errors = 0;

  function automatic void enable_off(input logic value, input string name);
    if (value !== 1'b0) begin
      enable_errors++;
      fail($sformatf("%s is %b while scan_en is high", name, value));
    end
  endfunction

  task automatic check_enables();
"""

TAIL = """\
  endtask

  // ====================================================================
  // scan_en protocol
  // ====================================================================

  // The flow's repair gives scan_en five core periods of setup, which is
  // sound only while scan_en changes under the shift clock. Every change
  // must fall strictly between two rising edges of clk one shift period
  // apart, with one more shift period of clk on each side in which
  // scan_en holds.
  localparam real TOLERANCE = 0.002;

  real rise [2]   = '{-1.0, -1.0};
  real changed_at = -1.0;
  int  after      = 2;
  int  changes    = 0;

  function automatic bit shift_period(input real gap);
    return gap > SHIFT_PERIOD - TOLERANCE && gap < SHIFT_PERIOD + TOLERANCE;
  endfunction

  always @(posedge clk) begin
    if (after < 2) begin
      assert ($realtime != changed_at)
        else fail($sformatf("scan_en changes at %0.3f ns on a rising edge of clk", changed_at), 1'b1);
      assert (shift_period($realtime - rise[0]))
        else fail($sformatf("scan_en changes at %0.3f ns, and clk rises at %0.3f and %0.3f ns, not one shift period apart",
                            changed_at, rise[0], $realtime), 1'b1);
      after++;
      if (after == 2) begin
        changes++;
      end
    end
    rise[1] = rise[0];
    rise[0] = $realtime;
  end

  always @(scan_en) begin
    assert (after == 2)
      else fail($sformatf("scan_en changes at %0.3f ns and again at %0.3f ns, within one shift period of clk",
                          changed_at, $realtime), 1'b1);
    assert ($realtime != rise[0])
      else fail($sformatf("scan_en changes at %0.3f ns on a rising edge of clk", $realtime), 1'b1);
    assert (rise[1] >= 0.0 && shift_period(rise[0] - rise[1]))
      else fail($sformatf("scan_en changes at %0.3f ns after clk rises at %0.3f and %0.3f ns, not one shift period apart",
                          $realtime, rise[1], rise[0]), 1'b1);
    changed_at = $realtime;
    after      = 0;
  end

  // ====================================================================
  // Shift
  // ====================================================================

  // Cycles of clk with scan_en low before and after the shift
  localparam int CAPTURES = 3;

  initial begin
    string fault;
    if (!$value$plusargs("scan_en_fault=%s", fault)) begin
      fault = "none";
    end
    if (fault != "none" && fault != "core" && fault != "stopped") begin
      fail($sformatf("+scan_en_fault=%s is neither core nor stopped", fault), 1'b1);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]   = 0;
      mismatches[chain] = 0;
    end

    // scan_en rises on a falling edge of clk
    repeat (CAPTURES) @(negedge clk);
    if (fault == "stopped") begin
      running = 1'b0;
      #(2.2 * SHIFT_PERIOD);
    end
    scan_en = 1'b1;
    if (fault == "stopped") begin
      #(2.2 * SHIFT_PERIOD);
      running = 1'b1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[IN_PORT[chain]] = pattern[chain][shift];
      end
      @(posedge clk);
      @(negedge clk);
      observe(shift);
      check_enables();
      if (shift <= SNAPSHOT && SNAPSHOT - shift < READS * READ_GAP && (SNAPSHOT - shift) % READ_GAP == 0) begin
        check_cells(shift);
      end
    end

    // scan_en falls half a shift period after the last shift
    if (fault == "core") begin
      period = CORE_PERIOD;
      repeat (CAPTURES) @(negedge clk);
    end
    scan_en = 1'b0;
    repeat (CAPTURES) @(negedge clk);
    if (after < 2) begin
      fail($sformatf("scan_en changes at %0.3f ns with fewer than two rising edges of clk after it", changed_at), 1'b1);
    end
    if (changes != 2) begin
      fail($sformatf("%0d changes of scan_en checked, the stimulus makes 2", changes), 1'b1);
    end

    // Results by chain
    $display("chain  length  inverted  measured  seen inverted  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %8d  %13s  %10d", chain, LENGTH[chain], INVERTED[chain],
               measured[chain], $sformatf("%b", level[chain]), mismatches[chain]);
    end
    $display("flops out of order: %0d of %0d; macro enables not held off: %0d", cell_errors, FLOPS, enable_errors);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != LENGTH[chain]) begin
        fail($sformatf("chain %0d: the walking bit took %0d shifts, the order file gives %0d flops",
                       chain, measured[chain], LENGTH[chain]), 1'b1);
      end
      if (level[chain] !== INVERTED[chain]) begin
        fail($sformatf("chain %0d: scan_out inverts %b, the order file gives %b", chain, level[chain], INVERTED[chain]), 1'b1);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts, %0d changes of scan_en at the shift period",
               CHAINS, FLOPS, SHIFTS, changes);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
"""


def write_testbench(path, design, chain_file, chains, ports, macros):
    order = sorted(chains)
    lengths = [len(chains[index]["flops"]) for index in order]
    with open(path, "w") as out:
        out.write(HEAD.format(
            design=design, chain_file=chain_file, chains=len(order), ports=ports,
            longest=max(lengths), flops=sum(lengths),
            in_ports=sv_list(chains[index]["in"] for index in order),
            out_ports=sv_list(chains[index]["out"] for index in order),
            lengths=sv_list(lengths),
            inverted=sv_list(f"1'b{chains[index]['inverted']}" for index in order)))
        flop = 0
        for slot, index in enumerate(order):
            for position, (name, inverted) in enumerate(chains[index]["flops"]):
                label = name.replace("\\", "\\\\").replace('"', '\\"')
                out.write(f"    flop_state({flop}, {slot}, {position}, 1'b{inverted}, {reference(name)}.QN, "
                          f"\"{label}\", shift);\n")
                flop += 1
        out.write(MIDDLE)
        for name, cell, pins in macros:
            for pin in pins:
                label = f"{name}.{pin}".replace("\\", "\\\\").replace('"', '\\"')
                out.write(f"    enable_off({reference(name)}.{pin}, \"{label}\");\n")
        out.write(TAIL)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a stitched netlist.")
    parser.add_argument("--chains", required=True, help="scan chain order file")
    parser.add_argument("--netlist", required=True, help="netlist with the stitched chains")
    parser.add_argument("--out", required=True, help="testbench to write")
    parser.add_argument("--flop-cell", default=r"SDFH", help="pattern of scan flip-flop cells")
    parser.add_argument("--macro-cell", default=r"fake(ram|regfile)_", help="pattern of memory macros")
    parser.add_argument("--enable", action="append", default=None,
                        help="macro enable pin held off in shift (default ce_in, ren_in, wen_in)")
    args = parser.parse_args()
    enables = args.enable or ["ce_in", "ren_in", "wen_in"]

    try:
        chains = read_chains(args.chains)
        ports, flops, macros = read_netlist(args.netlist, args.flop_cell, args.macro_cell, enables)
    except (OSError, ScanError) as error:
        print(f"scan_shift: ERROR {error}")
        return 2

    # The order file against the netlist
    problems = []
    if sorted(chains) != list(range(ports)):
        problems.append(f"chains {sorted(chains)} do not match the {ports} scan ports")
    for index, chain in sorted(chains.items()):
        if chain["in"] != index or chain["out"] != index:
            problems.append(f"chain {index} runs from scan_in[{chain['in']}] to scan_out[{chain['out']}]")
    listed = [name for chain in chains.values() for name, _ in chain["flops"]]
    unknown = sorted(set(listed) - flops)
    unlisted = sorted(flops - set(listed))
    twice = len(listed) - len(set(listed))
    if unknown:
        problems.append(f"{len(unknown)} listed flops are not in the netlist, such as {unknown[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")
    if twice:
        problems.append(f"{twice} flops are listed more than once")
    if problems:
        for problem in problems:
            print(f"scan_shift: FAIL {problem}")
        return 1

    write_testbench(args.out, "kenitra_bvh", args.chains, chains, ports, macros)
    lengths = [len(chain["flops"]) for chain in chains.values()]
    print(f"scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(flops)} scan flops, {len(macros)} macros; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
