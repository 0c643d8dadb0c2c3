#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_capture_tb.py
# Stuck-at pattern testbench for the routed netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

from scan_shift import ScanError, plain_name, read_chains, reference, sv_list

TOP = "kenitra_bvh"
HELD = {"rst_n": "1", "mbist_start": "0"}


# ----------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------

def read_patterns(path):
    test = {"design": None, "shifts": None, "holds": {}, "chains": {}, "patterns": []}
    pattern = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            where = f"{path}:{number}"
            keyword = words[0]

            if keyword == "design" and len(words) == 2 and test["design"] is None:
                test["design"] = words[1]
            elif keyword == "shifts" and len(words) == 2 and words[1].isdigit() and test["shifts"] is None:
                test["shifts"] = int(words[1])
            elif keyword == "hold" and len(words) == 3 and words[2] in ("0", "1"):
                if words[1] in test["holds"]:
                    raise ScanError(f"{where}: port {words[1]} is held twice")
                test["holds"][words[1]] = words[2]
            elif keyword == "chain" and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
                if pattern is not None:
                    raise ScanError(f"{where}: chain line after the first pattern")
                if int(words[1]) in test["chains"]:
                    raise ScanError(f"{where}: chain {words[1]} is listed twice")
                test["chains"][int(words[1])] = (words[2], words[3], int(words[4]))
            elif keyword == "pattern" and len(words) in (3, 6) and words[1].isdigit():
                if len(words) == 3 and words[2] == "chain":
                    pulses, masked = 0, None
                elif (len(words) == 6 and words[2] == "pulses" and words[3].isdigit() and int(words[3]) > 0
                      and words[4] == "masked" and words[5].isdigit()):
                    pulses, masked = int(words[3]), int(words[5])
                else:
                    raise ScanError(f"{where}: unparsed line: {text}")
                if test["patterns"] and int(words[1]) <= test["patterns"][-1]["number"]:
                    raise ScanError(f"{where}: pattern {words[1]} does not follow pattern "
                                    f"{test['patterns'][-1]['number']}")
                pattern = {"number": int(words[1]), "pulses": pulses, "masked": masked,
                           "load": {}, "unload": {}, "line": number}
                test["patterns"].append(pattern)
            elif keyword in ("load", "unload") and len(words) == 3 and words[1].isdigit():
                if pattern is None:
                    raise ScanError(f"{where}: {keyword} line before the first pattern")
                if int(words[1]) in pattern[keyword]:
                    raise ScanError(f"{where}: pattern {pattern['number']} has two {keyword} lines for chain {words[1]}")
                bits = words[2].upper()
                allowed = "01X" if keyword == "unload" else "01"
                if test["shifts"] is None or len(bits) != test["shifts"] or bits.strip(allowed):
                    raise ScanError(f"{where}: {keyword} of chain {words[1]} is not {test['shifts']} bits of {allowed}")
                pattern[keyword][int(words[1])] = bits
            else:
                raise ScanError(f"{where}: unparsed line: {text}")

    for keyword in ("design", "shifts"):
        if test[keyword] is None:
            raise ScanError(f"{path}: no {keyword} line")
    if not test["chains"]:
        raise ScanError(f"{path}: no chain line")
    if not test["patterns"]:
        raise ScanError(f"{path}: no pattern")

    # Every pattern carries every chain, and its padding and masked count
    # agree with the chain table
    for pattern in test["patterns"]:
        where = f"{path}:{pattern['line']}: pattern {pattern['number']}"
        for keyword in ("load", "unload"):
            if sorted(pattern[keyword]) != sorted(test["chains"]):
                raise ScanError(f"{where} has {keyword} lines for chains {sorted(pattern[keyword])}, "
                                f"the test has {sorted(test['chains'])}")
        masked = 0
        for chain, (_, _, length) in test["chains"].items():
            response = pattern["unload"][chain]
            if response[length:].strip("X"):
                raise ScanError(f"{where}: chain {chain} expects a known bit beyond its {length} registers")
            masked += response[:length].count("X")
        if pattern["masked"] is not None and pattern["masked"] != masked:
            raise ScanError(f"{where} gives {pattern['masked']} masked bits, its unload lines {masked}")
    return test


def check_test(test, chains, design):
    """The pattern file's header against the chain order and the protocol."""
    if test["design"] != design:
        raise ScanError(f"the patterns are for {test['design']}, the netlist is {design}")
    longest = max(len(chain["flops"]) for chain in chains.values())
    if test["shifts"] != longest:
        raise ScanError(f"the patterns shift {test['shifts']} times, the longest chain has {longest} registers")
    if test["holds"] != HELD:
        given = ", ".join(f"{port} {value}" for port, value in sorted(test["holds"].items())) or "none"
        raise ScanError(f"the patterns hold {given}, the protocol holds rst_n 1 and mbist_start 0")
    if sorted(test["chains"]) != sorted(chains):
        raise ScanError(f"the patterns have chains {sorted(test['chains'])}, the order file {sorted(chains)}")
    for index, (port_in, port_out, length) in sorted(test["chains"].items()):
        chain = chains[index]
        order = (f"scan_in[{chain['in']}]", f"scan_out[{chain['out']}]", len(chain["flops"]))
        if (port_in, port_out, length) != order:
            raise ScanError(f"chain {index}: the patterns give {port_in} {port_out} {length}, "
                            f"the order file {' '.join(str(word) for word in order)}")


# ----------------------------------------------------------------------
# Sample and faults
# ----------------------------------------------------------------------

def read_numbers(path):
    numbers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split("#", 1)[0].split():
                if not word.isdigit():
                    raise ScanError(f"{path}:{number}: not a pattern number: {word}")
                numbers.append(int(word))
    return numbers


def select(test, sample, spread, minimum):
    """Patterns of the run, from a sample file or spread evenly over the set."""
    by_number = {pattern["number"]: pattern for pattern in test["patterns"]}
    total = len(test["patterns"])
    if sample is not None:
        numbers = read_numbers(sample)
        unknown = [number for number in numbers if number not in by_number]
        if unknown:
            raise ScanError(f"{sample}: pattern {unknown[0]} is not in the pattern file")
        if len(set(numbers)) != len(numbers):
            raise ScanError(f"{sample}: a pattern is listed twice")
        chosen = sorted(numbers)
    elif spread is not None and spread < total:
        if spread < 2:
            raise ScanError(f"a spread of {spread} patterns")
        steps = sorted({round(step * (total - 1) / (spread - 1)) for step in range(spread)})
        chosen = [test["patterns"][step]["number"] for step in steps]
    else:
        chosen = sorted(by_number)
    needed = min(minimum, total)
    if len(chosen) < needed:
        raise ScanError(f"{len(chosen)} patterns chosen of {total}, at least {needed} must run")
    return [by_number[number] for number in chosen]


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if (len(words) != 6 or words[0] != "fault" or not words[1].isdigit() or not words[2].isdigit()
                    or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", words[4]) or words[5] not in ("0", "1")):
                raise ScanError(f"{path}:{number}: unparsed line: {text}")
            faults.append({"id": int(words[1]), "pattern": int(words[2]), "instance": plain_name(words[3]),
                           "pin": words[4], "value": words[5], "line": number})
    if not faults:
        raise ScanError(f"{path}: no fault")
    ids = [fault["id"] for fault in faults]
    if len(set(ids)) != len(ids):
        raise ScanError(f"{path}: a fault ID is used twice")
    return faults


# ----------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
NET_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ScanError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body_end = end if end >= 0 else len(text)
    ports = []
    for direction, high, low, name in PORT_LINE.findall(text, start.end(), body_end):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, width, name))
    names = {name for _, _, name in ports}
    for port in ("clk", "scan_en", "scan_in", "scan_out") + tuple(HELD):
        if port not in names:
            raise ScanError(f"{path}: module {top} has no port {port}")
    instances = {}
    for match in INSTANCE.finditer(text, start.end(), body_end):
        if match.group(1) in NET_KEYWORDS:
            continue
        close = text.index(");", match.end())
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(text, match.end() - 1, close + 1)}
        instances[plain_name(match.group(2).lstrip("\\"))] = {
            "cell": match.group(1), "start": match.start(), "body": (match.end() - 1, close + 1), "pins": pins}
    return text, ports, instances


def read_cell_pins(paths):
    """Pin directions by cell, from the kit's Verilog models."""
    cells = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|;", line)
                if not words:
                    continue
                if words[0] == "module" and len(words) > 1:
                    module = cells.setdefault(words[1], {})
                elif words[0] == "endmodule":
                    module = None
                elif module is not None and words[0] in ("input", "output"):
                    for name in words[1:]:
                        if name != ";":
                            module[name] = words[0]
    if not cells:
        raise ScanError("no cell models read")
    return cells


def cell_pins(cells, cell):
    """LVT and SLVT cells take the function of the RVT cell of one name."""
    model = cells.get(cell) or cells.get(re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell))
    if model is None:
        raise ScanError(f"cell {cell} has no model")
    return model


# ----------------------------------------------------------------------
# Forced faults
# ----------------------------------------------------------------------

def fault_sites(faults, instances, cells, patterns):
    """Forced nets of the faults, and the inputs that need a wire of their own.

    Forcing a cell's input port forces the whole net in the simulator, so
    each faulted input is given its own wire, driven from its net by an
    assign, and that wire is forced instead. An output port is forced as
    it stands, which holds the net and every load on it."""
    by_number = {pattern["number"]: pattern for pattern in patterns}
    inputs = {}
    for fault in faults:
        where = f"fault {fault['id']}"
        pattern = by_number.get(fault["pattern"])
        if pattern is None:
            raise ScanError(f"{where}: pattern {fault['pattern']} is not in the pattern file")
        if pattern["pulses"] == 0:
            raise ScanError(f"{where}: pattern {fault['pattern']} is the chain test, which has no capture")
        instance = instances.get(fault["instance"])
        if instance is None:
            raise ScanError(f"{where}: no instance {fault['instance']} in the netlist")
        direction = cell_pins(cells, instance["cell"]).get(fault["pin"])
        if direction is None:
            raise ScanError(f"{where}: {instance['cell']} has no pin {fault['pin']}")
        if fault["pin"] not in instance["pins"] or not instance["pins"][fault["pin"]]:
            raise ScanError(f"{where}: pin {fault['pin']} of {fault['instance']} is not connected")
        if direction == "output":
            fault["target"] = f"{reference(fault['instance'])}.{fault['pin']}"
            continue
        key = (fault["instance"], fault["pin"])
        if key not in inputs:
            inputs[key] = f"scan_fault_{len(inputs)}"
        fault["target"] = f"dut.{inputs[key]}"
    return inputs


def write_fault_netlist(path, text, instances, inputs):
    for wire in inputs.values():
        if re.search(rf"\b{wire}\b", text):
            raise ScanError(f"the netlist already has a net {wire}")
    edits = []
    for (name, pin), wire in inputs.items():
        instance = instances[name]
        start, end = instance["body"]
        segment = text[start:end]
        pattern = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        found = list(pattern.finditer(segment))
        if len(found) != 1:
            raise ScanError(f"pin {pin} of {name} is connected {len(found)} times")
        edits.append((start + found[0].start(), start + found[0].end(), wire, found[0].group(1).strip()))
    edits.sort()
    first = min(instance["start"] for instance in instances.values())
    module_end = text.index("endmodule", first)

    # Declarations ahead of the first instance, assigns ahead of endmodule
    pieces = [text[:first]]
    pieces.append("".join(f" wire {wire};\n" for wire in inputs.values()))
    position = first
    for begin, finish, wire, _ in edits:
        pin = text[begin:finish].split("(", 1)[0]
        pieces.append(text[position:begin])
        pieces.append(f"{pin}({wire})")
        position = finish
    pieces.append(text[position:module_end])
    pieces.append("".join(f" assign {wire} = {net} ;\n" for _, _, wire, net in edits))
    pieces.append(text[module_end:])
    with open(path, "w") as out:
        out.write("".join(pieces))


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

HEAD = """\
// ----------------------------------------------------------------------
// {name}
// Stuck-at patterns on the netlist of {design}
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_capture_tb;

  // Patterns of {patterns}, chains of {chain_file}
  localparam int CHAINS   = {chains};
  localparam int SHIFTS   = {shifts};
  localparam int RUNS     = {runs};
  localparam bit FAULTS   = 1'b{faults};
  localparam int REPORTED = 5;
  localparam int IN_PORT  [CHAINS] = {in_ports};
  localparam int OUT_PORT [CHAINS] = {out_ports};
  localparam int PATTERN  [RUNS]   = {pattern_numbers};
  localparam int PULSES   [RUNS]   = {pulses};
  localparam int FAULT_ID [RUNS]   = {fault_ids};

  // Load then unload of every run and chain, bit 0 of a line in the
  // word's top bit
  logic [SHIFTS-1:0] bits [2 * RUNS * CHAINS];

  // Loads hold no X, so one left in a load word shows a short file
  initial begin
    $readmemb("{data}", bits);
    for (int run = 0; run < RUNS; run++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(bits[2 * run * CHAINS + chain])) begin
          $fatal(1, "{data} holds no load for run %0d chain %0d", run, chain);
        end
      end
    end
  end

  // Shift clock, 200 MHz, rising at 2.5 ns and every 5 ns after
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

{declarations}

  kenitra_bvh dut (
{connections}
  );

"""

FAULT_TASK = """\
  // ====================================================================
  // Forced faults
  // ====================================================================

  task force_fault(input int id);
    case (id)
{forces}
      default: $fatal(1, "fault %0d has no force", id);
    endcase
  endtask

  task release_fault(input int id);
    case (id)
{releases}
      default: $fatal(1, "fault %0d has no release", id);
    endcase
  endtask

"""

NO_FAULT_TASK = """\
  task force_fault(input int id);
  endtask

  task release_fault(input int id);
  endtask

"""

TAIL = """\
  // ====================================================================
  // Unload
  // ====================================================================

  longint compared     = 0;
  int     mismatches   = 0;
  int     run_compared = 0;
  int     run_mismatch = 0;
  int     run_unknown  = 0;
  int     first_chain  = -1;
  int     first_bit    = -1;
  int     caught       = 0;

  function automatic logic expected_bit(input int run, input int chain, input int shift);
    return bits[(2 * run + 1) * CHAINS + chain][SHIFTS - 1 - shift];
  endfunction

  task automatic compare(input int run, input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic seen;
      expected = expected_bit(run, chain, shift);
      seen = scan_out[OUT_PORT[chain]];
      if ($isunknown(expected)) begin
        continue;
      end
      run_compared++;
      if (seen === expected) begin
        continue;
      end
      if (FAULTS) begin
        // Only a known value that differs shows the fault on a tester
        if ($isunknown(seen)) begin
          run_unknown++;
        end else begin
          run_mismatch++;
          if (first_chain < 0) begin
            first_chain = chain;
            first_bit   = shift;
          end
        end
      end else begin
        run_mismatch++;
        if (run_mismatch <= REPORTED) begin
          $error("pattern %0d chain %0d bit %0d: scan_out[%0d] is %b, %b expected",
                 PATTERN[run], chain, shift, OUT_PORT[chain], seen, expected);
        end
      end
    end
  endtask

  task automatic finish_run(input int run);
    compared += run_compared;
    if (FAULTS) begin
      if (first_chain >= 0) begin
        caught++;
        $display("fault %0d caught: chain %0d bit %0d (pattern %0d, %0d of %0d bits differ)",
                 FAULT_ID[run], first_chain, first_bit, PATTERN[run], run_mismatch, run_compared);
      end else begin
        $display("fault %0d NOT caught (pattern %0d, %0d bits compared, %0d unknown)",
                 FAULT_ID[run], PATTERN[run], run_compared, run_unknown);
      end
    end else begin
      mismatches += run_mismatch;
      $display("pattern %0d: %0d pulses, %0d bits compared, %0d mismatches",
               PATTERN[run], PULSES[run], run_compared, run_mismatch);
    end
    run_compared = 0;
    run_mismatch = 0;
    run_unknown  = 0;
    first_chain  = -1;
    first_bit    = -1;
  endtask

  // ====================================================================
  // Load, capture and unload
  // ====================================================================

  // Every change of scan_en and scan_in is made on a falling edge of clk,
  // midway between two rising edges 5 ns apart, and scan_out is sampled
  // 0.5 ns ahead of the next rising edge
  initial begin
    bit captured;
    scan_en  = 1'b1;
    scan_in  = 'x;
    captured = 1'b0;

    for (int run = 0; run <= RUNS; run++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge clk);
        if (shift == 0 && captured) begin
          release_fault(FAULT_ID[run - 1]);
          scan_en = 1'b1;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[IN_PORT[chain]] = run < RUNS ? bits[2 * run * CHAINS + chain][SHIFTS - 1 - shift] : 1'bx;
        end
        #(PERIOD / 2.0 - 0.5);
        if (run > 0) begin
          compare(run - 1, shift);
        end
      end
      if (run > 0) begin
        finish_run(run - 1);
      end
      if (run == RUNS) begin
        break;
      end

      // Capture, with the run's fault forced from here until the unload
      captured = PULSES[run] > 0;
      if (captured) begin
        @(negedge clk);
        scan_en = 1'b0;
        scan_in = 'x;
        if (FAULTS) begin
          force_fault(FAULT_ID[run]);
        end
        repeat (PULSES[run]) @(posedge clk);
      end
    end

    if (FAULTS) begin
      if (caught == RUNS) begin
        $display("SCAN FAULTS PASS: %0d of %0d caught", caught, RUNS);
      end else begin
        $display("SCAN FAULTS FAIL: %0d of %0d caught", caught, RUNS);
        $fatal(1, "%0d forced faults not caught", RUNS - caught);
      end
    end else if (compared == 0) begin
      $display("SCAN PATTERNS FAIL: %0d patterns, no bit compared", RUNS);
      $fatal(1, "no response bit compared");
    end else if (mismatches == 0) begin
      $display("SCAN PATTERNS PASS: %0d patterns, %0d bits compared, 0 mismatches", RUNS, compared);
    end else begin
      $display("SCAN PATTERNS FAIL: %0d patterns, %0d bits compared, %0d mismatches", RUNS, compared, mismatches);
      $fatal(1, "%0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
"""


def port_lines(ports):
    """Declarations and connections of the top's ports."""
    declarations = []
    connections = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire "
        vector = f" [{width - 1}:0]" if width > 1 else ""
        if name == "clk":
            connections.append((name, "clk"))
            continue
        if direction == "input" and name in HELD:
            declarations.append(f"  logic{vector} {name} = 1'b{HELD[name]};")
        elif direction == "input" and name not in ("scan_en", "scan_in"):
            declarations.append(f"  logic{vector} {name} = 'x;")
        else:
            declarations.append(f"  {kind}{vector} {name};")
        connections.append((name, name))
    width = max(len(name) for name, _ in connections)
    lines = [f"    .{name:<{width}} ({signal})" for name, signal in connections]
    return "\n".join(declarations), ",\n".join(lines)


def write_data(path, runs, chains):
    with open(path, "w") as out:
        for pattern, _ in runs:
            for keyword in ("load", "unload"):
                for index in sorted(chains):
                    out.write(pattern[keyword][index].replace("X", "x") + "\n")


def write_testbench(path, data, pattern_file, chain_file, test, chains, ports, runs, faults):
    order = sorted(chains)
    declarations, connections = port_lines(ports)
    with open(path, "w") as out:
        out.write(HEAD.format(
            name=os.path.basename(path), design=TOP, patterns=pattern_file, chain_file=chain_file,
            chains=len(order), shifts=test["shifts"], runs=len(runs), faults=int(faults is not None),
            in_ports=sv_list(chains[index]["in"] for index in order),
            out_ports=sv_list(chains[index]["out"] for index in order),
            pattern_numbers=sv_list(pattern["number"] for pattern, _ in runs),
            pulses=sv_list(pattern["pulses"] for pattern, _ in runs),
            fault_ids=sv_list(fault["id"] if fault else -1 for _, fault in runs),
            data=os.path.abspath(data), declarations=declarations, connections=connections))
        if faults is None:
            out.write(NO_FAULT_TASK)
        else:
            forces = "\n".join(f"      {fault['id']}: force {fault['target']} = 1'b{fault['value']};" for fault in faults)
            releases = "\n".join(f"      {fault['id']}: release {fault['target']};" for fault in faults)
            out.write(FAULT_TASK.format(forces=forces, releases=releases))
        out.write(TAIL)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a testbench that runs stuck-at patterns on a routed netlist.")
    parser.add_argument("--patterns", required=True, help="pattern file")
    parser.add_argument("--chains", required=True, help="scan chain order file of the hand-off")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--out", required=True, help="testbench to write")
    parser.add_argument("--data", required=True, help="load and unload bits to write for the testbench")
    parser.add_argument("--sample", help="file of the pattern numbers to run")
    parser.add_argument("--spread", type=int, help="run this many patterns spread over the set")
    parser.add_argument("--minimum", type=int, default=1, help="fewest patterns run, or all where the set is smaller")
    parser.add_argument("--faults", help="file of faults to force, one run each")
    parser.add_argument("--cells", action="append", default=[], help="cell model file, for the pin directions")
    parser.add_argument("--fault-netlist", help="netlist copy to write, with a wire for each faulted input")
    args = parser.parse_args()

    try:
        if args.sample and args.spread:
            raise ScanError("--sample and --spread exclude each other")
        if args.faults and (args.sample or args.spread):
            raise ScanError("--faults runs the faults' own patterns, not a sample")
        if args.faults and not (args.cells and args.fault_netlist):
            raise ScanError("--faults needs --cells and --fault-netlist")
        chains = read_chains(args.chains)
        test = read_patterns(args.patterns)
        check_test(test, chains, TOP)
        text, ports, instances = read_netlist(args.netlist, TOP)
        scan_width = {name: width for _, width, name in ports}
        if sorted(chain["in"] for chain in chains.values()) != list(range(scan_width["scan_in"])):
            raise ScanError(f"the chains do not cover the {scan_width['scan_in']} scan_in ports")

        if args.faults:
            faults = read_faults(args.faults)
            cells = read_cell_pins(args.cells)
            inputs = fault_sites(faults, instances, cells, test["patterns"])
            write_fault_netlist(args.fault_netlist, text, instances, inputs)
            by_number = {pattern["number"]: pattern for pattern in test["patterns"]}
            runs = [(by_number[fault["pattern"]], fault) for fault in faults]
        else:
            faults = None
            runs = [(pattern, None) for pattern in select(test, args.sample, args.spread, args.minimum)]
    except (OSError, ScanError) as error:
        print(f"scan_capture_tb: ERROR {error}")
        return 2

    write_data(args.data, runs, chains)
    write_testbench(args.out, args.data, args.patterns, args.chains, test, chains, ports, runs, faults)
    pulses = sum(pattern["pulses"] for pattern, _ in runs)
    kind = f"{len(runs)} forced faults" if faults else f"{len(runs)} of {len(test['patterns'])} patterns"
    print(f"scan_capture_tb: {kind}, {len(chains)} chains, {test['shifts']} shifts, {pulses} capture pulses; "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
