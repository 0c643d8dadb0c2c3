# ----------------------------------------------------------------------
# test_atpg.py
# Pattern generator checks on hand-solved circuits
# ----------------------------------------------------------------------

import glob
import json
import os
import subprocess
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ATPG = os.path.dirname(HERE)
CASES = os.path.join(HERE, "cases")
sys.path.insert(0, ATPG)

from circuit import classify, parse_function, read_liberty, read_verilog  # noqa: E402
from engine import Engine  # noqa: E402
from model import Model, read_chains  # noqa: E402

# ATPG_TEST_OVERRIDE takes CELL:PIN=EXPRESSION items separated by ';'.
# Every generator run and every model of this file then uses the wrong
# function, which must make some test fail.
OVERRIDES = [item for item in os.environ.get("ATPG_TEST_OVERRIDE", "").split(";") if item]

HOLDS = {"rst_n": 1, "mbist_start": 0}
X = None


# ----------------------------------------------------------------------
# Kit, generator runs and models
# ----------------------------------------------------------------------

def kit_liberty():
    flow = os.environ.get("FLOW_HOME")
    assert flow, "FLOW_HOME is not set, so the kit's Liberty files cannot be found"
    pattern = os.path.join(flow, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*")
    files = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
    assert files, f"no Liberty file matches {pattern}"
    return files


@pytest.fixture(scope="session")
def liberty():
    return kit_liberty()


@pytest.fixture(scope="session")
def cells(liberty):
    library = read_liberty(liberty)
    for item in OVERRIDES:
        name, rest = item.split(":", 1)
        pin, expression = rest.split("=", 1)
        classify(library[name]).trees[pin] = parse_function(expression)
    return library


class Result:
    def __init__(self, folder):
        with open(os.path.join(folder, "summary.json")) as handle:
            self.summary = json.load(handle)
        self.faults = {}
        with open(os.path.join(folder, "faults.txt")) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split(maxsplit=7)
                key = (words[1], words[3], int(words[4]))
                self.faults[key] = {"class": words[0], "members": int(words[6]),
                                    "note": words[7].strip() if len(words) > 7 else ""}
        with open(os.path.join(folder, "log.txt")) as handle:
            self.log = handle.read()


def generate(liberty, folder, case, options=()):
    command = [sys.executable, os.path.join(ATPG, "atpg.py"),
               "--netlist", os.path.join(CASES, f"{case}.v"), "--top", f"{case}_case",
               "--chains", os.path.join(CASES, f"{case}_chains.txt"),
               "--out", folder, "--threads", "2", "--words", "1", "--random-batches", "5"]
    for path in liberty:
        command += ["--liberty", path]
    for port, value in HOLDS.items():
        command += ["--hold", f"{port}={value}"]
    for item in OVERRIDES:
        command += ["--override-function", item]
    command += list(options)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, (f"generator failed on {case} ({result.returncode}):\n"
                                    f"{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
    return Result(folder)


@pytest.fixture(scope="session")
def runs(liberty, tmp_path_factory):
    """Generator results by (case, solver used), each run once"""
    done = {}

    def get(case, solver=True):
        key = (case, solver)
        if key not in done:
            folder = str(tmp_path_factory.mktemp(f"{case}_{'full' if solver else 'simulation'}"))
            try:
                done[key] = generate(liberty, folder, case, () if solver else ("--solver-faults", "0"))
            except AssertionError as error:
                done[key] = error
        if isinstance(done[key], AssertionError):
            raise done[key]
        return done[key]

    return get


@pytest.fixture(scope="session")
def models(cells, tmp_path_factory):
    done = {}

    def get(case):
        if case not in done:
            netlist = read_verilog(os.path.join(CASES, f"{case}.v"), f"{case}_case")
            chains = read_chains(os.path.join(CASES, f"{case}_chains.txt"))
            holds = dict(HOLDS, scan_en=0)
            model = Model(netlist, cells, "clk", holds, [], chains)
            engine = Engine(model, str(tmp_path_factory.mktemp(f"{case}_lib")), 1)
            done[case] = (model, engine)
        return done[case]

    return get


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def planes(model, lanes):
    """Load planes from one {flop: 0, 1 or X} dict per lane"""
    load = np.zeros((len(model.flops), 2, 1), dtype=np.uint64)
    index = {flop["name"]: k for k, flop in enumerate(model.flops)}
    for lane, values in enumerate(lanes):
        for name, value in values.items():
            if value is X:
                continue
            load[index[name], 0 if value else 1, 0] |= np.uint64(1) << np.uint64(lane)
    return load


def lane_value(plane, lane):
    one = (int(plane[0, 0]) >> lane) & 1
    zero = (int(plane[1, 0]) >> lane) & 1
    assert not (one and zero), "a state is both 1 and 0"
    return 1 if one else 0 if zero else X


def check_response(model, engine, loads, expected):
    _, state, _ = engine.good(planes(model, loads), 1)
    index = {flop["name"]: k for k, flop in enumerate(model.flops)}
    wrong = []
    for lane, want in enumerate(expected):
        for name, value in want.items():
            got = lane_value(state[1][index[name]], lane)
            if got != value:
                wrong.append(f"lane {lane} {name}: captured {got}, expected {value}")
    assert not wrong, "\n".join(wrong)


def check_sites(result, table, decided=None):
    """Classes and members of the listed representatives. With decided,
    only sites whose class is in it are held to it; the others must not
    be claimed detected."""
    wrong = []
    for key, (cls, members) in table.items():
        fault = result.faults.get(key)
        if fault is None:
            wrong.append(f"{key}: no such representative")
            continue
        if fault["members"] != members:
            wrong.append(f"{key}: {fault['members']} members, expected {members}")
        if decided is None or cls in decided:
            if fault["class"] != cls:
                wrong.append(f"{key}: {fault['class']}, expected {cls} ({fault['note']})")
        elif fault["class"] in ("DT", "DI"):
            wrong.append(f"{key}: claimed {fault['class']}, expected {cls} ({fault['note']})")
    assert not wrong, "\n".join(wrong)


def check_counts(result, faults, collapsed, uncollapsed):
    summary = result.summary
    assert summary["faults_uncollapsed"] == faults[0]
    assert summary["faults_collapsed"] == faults[1]
    full = ["DT", "DI", "UU", "TI", "BL", "RE", "AU", "ND"]
    assert summary["classes_collapsed"] == {cls: collapsed.get(cls, 0) for cls in full}
    assert summary["classes_uncollapsed"] == {cls: uncollapsed.get(cls, 0) for cls in full}


def coverage(classes, total):
    detected = classes.get("DT", 0) + classes.get("DI", 0)
    testable = total - sum(classes.get(cls, 0) for cls in ("UU", "TI", "BL", "RE"))
    return round(100.0 * detected / testable, 3)


STRUCTURAL = ("DT", "DI", "UU", "TI", "BL")


# ----------------------------------------------------------------------
# Case 1: logic between two chains
# ----------------------------------------------------------------------
# Chain 0 is a0..a3 with an inverter (sp_inv) before a2, chain 1 is
# b0..b3 with a buffer (sp_buf) before b3, and ck_buf drives every clock
# pin. Every D cone reads flops of the other chain or earlier on its own,
# so a flop whose SE is stuck at 0 loads a known wrong bit in the chain
# test (a1 in frame 1, for example, loads NOR(qa0, qb0) = 0 over SI = 1).
#
# Faults: 16 gates with 47 pins, 3 path and clock buffers with 6 pins and
# 8 flops with 5 pins each, 93 pins or 186 faults. Each gate output
# drives one load, and every QN two or more.
#
# Collapsed classes             classes  faults
#   logic (g01..g16, D pins)         56     110  DT
#   SE stuck at 1, a1..a3, b1..b3     6       6  DT
#   SE stuck at 0                     8       8  DI
#   SI (a2 and b3 joined below)      12      12  DI
#   CLK, QN                          32      32  DI
#   ck_buf, sp_inv+a2.SI, sp_buf      6      16  DI
#   a0.SE, b0.SE stuck at 1           2       2  AU (capture loads scan_in, which is X)
#   total                           122     186
#
# Test coverage 120/122 = 98.361% collapsed, 184/186 = 98.925%.

LOGIC_FLOPS = ["a0", "a1", "a2", "a3", "b0", "b1", "b2", "b3"]


def logic_sites():
    table = {("ck_buf", "Y", 0): ("DI", 2), ("ck_buf", "Y", 1): ("DI", 2),
             ("sp_inv", "Y", 0): ("DI", 3), ("sp_inv", "Y", 1): ("DI", 3),
             ("sp_buf", "Y", 0): ("DI", 3), ("sp_buf", "Y", 1): ("DI", 3)}
    for flop in LOGIC_FLOPS:
        for value in (0, 1):
            table[(flop, "CLK", value)] = ("DI", 1)
            table[(flop, "QN", value)] = ("DI", 1)
            if flop not in ("a2", "b3"):
                table[(flop, "SI", value)] = ("DI", 1)
        table[(flop, "SE", 0)] = ("DI", 1)
        table[(flop, "SE", 1)] = ("AU", 1) if flop in ("a0", "b0") else ("DT", 1)
    return table


def test_logic_scan_path_and_capture(runs):
    check_sites(runs("logic", solver=False), logic_sites(), STRUCTURAL)


def test_logic_gates_detected(runs):
    result = runs("logic", solver=False)
    gates = {key: fault for key, fault in result.faults.items() if key[0].startswith("g")}
    assert len(gates) == 56
    assert sum(fault["members"] for fault in gates.values()) == 110
    missed = [f"{key}: {fault['class']}" for key, fault in gates.items() if fault["class"] != "DT"]
    assert not missed, "\n".join(missed)


def test_logic_classes(runs):
    result = runs("logic")
    check_sites(result, logic_sites())
    check_counts(result, (186, 122), {"DT": 62, "DI": 58, "AU": 2}, {"DT": 116, "DI": 68, "AU": 2})
    assert result.summary["test_coverage_collapsed"] == coverage({"DT": 62, "DI": 58, "AU": 2}, 122) == 98.361
    assert result.summary["test_coverage_uncollapsed"] == 98.925


# Capture by hand. qa and qb are the QN values, the complements of the
# loads.
#   lane  load a0..a3  load b0..b3  qa       qb       captured a  captured b
#   0     1 0 1 1      0 1 1 0      0 1 0 0  1 0 0 1  1 0 0 1     1 1 0 1
#   1     0 0 0 0      0 0 0 0      1 1 1 1  1 1 1 1  0 0 1 1     0 0 1 1
#   2     1 1 1 0      0 1 0 0      0 0 0 1  1 0 1 1  0 0 0 1     0 0 0 1
# In lane 2, g03 sees (0, 1) and g14 sees (1, 0), so an AND read as OR
# changes a0 and b3.

def test_logic_response(models):
    model, engine = models("logic")
    loads = [dict(zip(LOGIC_FLOPS, bits)) for bits in
             ([1, 0, 1, 1, 0, 1, 1, 0], [0] * 8, [1, 1, 1, 0, 0, 1, 0, 0])]
    expected = [dict(zip(LOGIC_FLOPS, bits)) for bits in
                ([1, 0, 0, 1, 1, 1, 0, 1], [0, 0, 1, 1, 0, 0, 1, 1], [0, 0, 0, 1, 0, 0, 0, 1])]
    check_response(model, engine, loads, expected)


def test_override_changes_outcome(liberty, tmp_path):
    """An XOR read as its A input hides the B pins of g02, g07, g09 and g15"""
    result = generate(liberty, str(tmp_path), "logic",
                      ("--solver-faults", "0", "--override-function", "XOR2x2_ASAP7_75t_R:Y=A"))
    assert "function of XOR2x2_ASAP7_75t_R pin Y replaced by A" in result.log
    for gate in ("g02", "g07", "g09", "g15"):
        for value in (0, 1):
            assert result.faults[(gate, "B", value)]["class"] != "DT", (gate, value)
    assert result.summary["classes_collapsed"]["DT"] < 62


# ----------------------------------------------------------------------
# Case 2: gated register
# ----------------------------------------------------------------------
# One chain c0, c1, r0, r1. The clock gate cg takes ENA from qc0 and SE
# from scan_en, and clocks r0 and r1, so in capture they hold unless qc0
# is 1. c0.D reads its own QN and r0.D reads qr0: with SE stuck at 0,
# these flops load from their own unknown state in the chain test and
# stay X, so the chain test shows nothing and the capture sees no change.
# With cg.SE stuck at 0, r0 and r1 hold while qc0 is 0 in the chain test.
# They take known bits whenever qc0 is 1, so a later hold keeps a known
# bit that the good chain shifts on, and the unload differs.
#
# Faults: 4 flops (20 pins), cg (4 pins), gc1, gr0, gr1 (9 pins), 66.
#
# Collapsed classes             classes  faults
#   gc1, gr0, gr1 with D pins        14      24  DT
#   c0.D                              2       2  DT
#   cg.ENA 0 and 1, cg.SE 1           3       3  DT
#   SE stuck at 1, c1, r0, r1         3       3  DT
#   SI, CLK, QN                      24      24  DI
#   cg.CLK, cg.GCLK                   4       4  DI
#   SE stuck at 0, c1, r1, cg         3       3  DI
#   c0.SE 0 and 1, r0.SE 0            3       3  AU
#   total                            56      66

GATED_FLOPS = ["c0", "c1", "r0", "r1"]


def gated_sites():
    table = {("cg", "ENA", 0): ("DT", 1), ("cg", "ENA", 1): ("DT", 1),
             ("cg", "SE", 1): ("DT", 1), ("cg", "SE", 0): ("DI", 1),
             ("cg", "CLK", 0): ("DI", 1), ("cg", "CLK", 1): ("DI", 1),
             ("cg", "GCLK", 0): ("DI", 1), ("cg", "GCLK", 1): ("DI", 1),
             ("c0", "D", 0): ("DT", 1), ("c0", "D", 1): ("DT", 1),
             ("gc1", "Y", 1): ("DT", 4), ("gc1", "Y", 0): ("DT", 2),
             ("gc1", "A", 1): ("DT", 1), ("gc1", "B", 1): ("DT", 1),
             ("gr0", "Y", 0): ("DT", 2), ("gr0", "Y", 1): ("DT", 2),
             ("gr1", "Y", 0): ("DT", 4), ("gr1", "Y", 1): ("DT", 2),
             ("gr1", "A", 1): ("DT", 1), ("gr1", "B", 1): ("DT", 1)}
    for pin in ("A", "B"):
        for value in (0, 1):
            table[("gr0", pin, value)] = ("DT", 1)
    for flop in GATED_FLOPS:
        for value in (0, 1):
            for pin in ("SI", "CLK", "QN"):
                table[(flop, pin, value)] = ("DI", 1)
    table.update({("c0", "SE", 0): ("AU", 1), ("c0", "SE", 1): ("AU", 1),
                  ("c1", "SE", 0): ("DI", 1), ("c1", "SE", 1): ("DT", 1),
                  ("r0", "SE", 0): ("AU", 1), ("r0", "SE", 1): ("DT", 1),
                  ("r1", "SE", 0): ("DI", 1), ("r1", "SE", 1): ("DT", 1)})
    return table


def test_gated_sites_before_solver(runs):
    check_sites(runs("gated", solver=False), gated_sites(), STRUCTURAL)


def test_gated_classes(runs):
    result = runs("gated")
    check_sites(result, gated_sites())
    check_counts(result, (66, 56), {"DT": 22, "DI": 31, "AU": 3}, {"DT": 32, "DI": 31, "AU": 3})
    assert result.summary["test_coverage_collapsed"] == coverage({"DT": 22, "DI": 31, "AU": 3}, 56) == 94.643


# Capture by hand: c0 <= qc0, c1 <= NAND(qc0, qc1), and r0 <= XOR(qc1,
# qr0), r1 <= AND(qr0, qc1) only where the gate opens (ENA = qc0).
#   lane  load c0 c1 r0 r1  ENA  clocked r0 r1  captured c0 c1 r0 r1
#   0          1  1  0  1   0    1  0           0  1  0  1 (r held)
#   1          0  1  0  1   1    1  0           1  1  1  0
#   2          X  1  0  1   X    1  0           X  1  X  X

def test_gated_response(models):
    model, engine = models("gated")
    loads = [dict(zip(GATED_FLOPS, bits)) for bits in ([1, 1, 0, 1], [0, 1, 0, 1], [X, 1, 0, 1])]
    expected = [dict(zip(GATED_FLOPS, bits)) for bits in ([0, 1, 0, 1], [1, 1, 1, 0], [X, 1, X, X])]
    check_response(model, engine, loads, expected)


# ----------------------------------------------------------------------
# Cases 3 to 5: X source, redundancy, tie cells and a spare gate
# ----------------------------------------------------------------------
# One chain s0..s3. data_in is not held, so x1 = NAND(data_in, qs0) is 1
# at qs0 = 0 and X otherwise, and s1 captures X there. r1 = AND(nr0, nr0)
# with either input stuck at 1 gives the same function. t1 = AND(qs1, hi)
# and b1 = AND(qs0, lo) meet in b2 = OR into s3. u1 is a spare gate whose
# B input is the tie th2, which drives nothing else, and x2 drives the
# output port data_out alone. s0.D reads qs0, so s0 with SE stuck at 0
# stays X in the chain test (as c0 of case 2).
#
# Faults: 3 ties (3 pins), 4 flops (20), x1, r0, r1, t1, b1, b2, u1 (21)
# and x2 (2), 46 pins or 92 faults. qs2 drives only s3.SI.
#
# Collapsed classes                            classes  faults
#   x1.Y/0 with s1.D/0                              1       2  DT
#   x1.Y/1 (with x1.A/0, x1.B/0, s1.D/1)            1       4  AU
#   x1.A/1, x1.B/1                                  2       2  AU
#   r0 (six), r1.Y/0 (4), r1.Y/1 (2)                8      12  DT
#   r1.A/1, r1.B/1                                  2       2  RE
#   th.H/1 with t1.B/1                              1       2  TI
#   tl.L/0 with b1.B/0, b1.A/0, b1.Y/0, b2.A/0      1       5  TI
#   th.H/0 (5), t1.A/1, t1.Y/1 (6), b2.Y/0 (2)      4      14  DT
#   tl.L/1 with b1.B/1: lo at 1 passes qs0          1       2  DT
#   b1.A/1: blocked by lo                           1       1  BL
#   th2 (H/0 with 3, H/1 with u1.B/1), u1           4       8  UU
#   x2 at data_out alone                            2       4  AU
#   s0.D                                            2       2  DT
#   SE stuck at 1, s1 s2 s3                         3       3  DT
#   s0.SE 0 and 1                                   2       2  AU
#   SI s0 s1 s2, QN (s2 with s3.SI), CLK           22      24  DI
#   SE stuck at 0, s1 s2 s3                         3       3  DI
#   total                                          60      92
#
# Test coverage 44/51 = 86.275% collapsed, 62/74 = 83.784%.

SPECIAL_FLOPS = ["s0", "s1", "s2", "s3"]

X_SOURCE_SITES = {("x1", "Y", 0): ("DT", 2), ("x1", "Y", 1): ("AU", 4),
                  ("x1", "A", 1): ("AU", 1), ("x1", "B", 1): ("AU", 1),
                  ("s0", "SE", 0): ("AU", 1), ("s0", "SE", 1): ("AU", 1)}

PORT_SITES = {("x2", "Y", 0): ("AU", 2), ("x2", "Y", 1): ("AU", 2)}

REDUNDANT_SITES = {("r1", "A", 1): ("RE", 1), ("r1", "B", 1): ("RE", 1),
                   ("r1", "Y", 0): ("DT", 4), ("r1", "Y", 1): ("DT", 2),
                   ("r0", "A", 0): ("DT", 1), ("r0", "A", 1): ("DT", 1),
                   ("r0", "B", 0): ("DT", 1), ("r0", "B", 1): ("DT", 1),
                   ("r0", "Y", 0): ("DT", 1), ("r0", "Y", 1): ("DT", 1)}

TIE_SITES = {("th", "H", 1): ("TI", 2), ("th", "H", 0): ("DT", 5),
             ("t1", "A", 1): ("DT", 1), ("t1", "Y", 1): ("DT", 6), ("b2", "Y", 0): ("DT", 2),
             ("tl", "L", 0): ("TI", 5), ("tl", "L", 1): ("DT", 2), ("b1", "A", 1): ("BL", 1)}

UNUSED_SITES = {("th2", "H", 0): ("UU", 4), ("th2", "H", 1): ("UU", 2),
                ("u1", "A", 1): ("UU", 1), ("u1", "Y", 1): ("UU", 1)}


def special_scan_sites():
    table = {("s0", "D", 0): ("DT", 1), ("s0", "D", 1): ("DT", 1)}
    for flop in SPECIAL_FLOPS:
        for value in (0, 1):
            table[(flop, "CLK", value)] = ("DI", 1)
            table[(flop, "QN", value)] = ("DI", 2 if flop == "s2" else 1)
            if flop != "s3":
                table[(flop, "SI", value)] = ("DI", 1)
        if flop != "s0":
            table[(flop, "SE", 0)] = ("DI", 1)
            table[(flop, "SE", 1)] = ("DT", 1)
    return table


def test_x_source_not_detected(runs):
    check_sites(runs("special", solver=False), X_SOURCE_SITES, STRUCTURAL)


def test_output_port_alone(runs):
    check_sites(runs("special", solver=False), PORT_SITES)


def test_x_source_untestable(runs):
    check_sites(runs("special"), X_SOURCE_SITES)


def test_redundant_not_detected(runs):
    check_sites(runs("special", solver=False), REDUNDANT_SITES, STRUCTURAL)


def test_redundant_proved(runs):
    check_sites(runs("special"), REDUNDANT_SITES)


def test_tie_cells(runs):
    check_sites(runs("special", solver=False), TIE_SITES, STRUCTURAL)


def test_unused_cells(runs):
    check_sites(runs("special", solver=False), UNUSED_SITES, STRUCTURAL)


def test_special_scan_path(runs):
    check_sites(runs("special", solver=False), special_scan_sites(), STRUCTURAL)


def test_special_classes(runs):
    result = runs("special")
    collapsed = {"DT": 19, "DI": 25, "UU": 4, "TI": 2, "BL": 1, "RE": 2, "AU": 7}
    uncollapsed = {"DT": 35, "DI": 27, "UU": 8, "TI": 7, "BL": 1, "RE": 2, "AU": 12}
    check_counts(result, (92, 60), collapsed, uncollapsed)
    assert result.summary["test_coverage_collapsed"] == coverage(collapsed, 60) == 86.275
    assert result.summary["test_coverage_uncollapsed"] == coverage(uncollapsed, 92) == 83.784


# Capture by hand: s0 <= qs0, s1 <= NAND(data_in, qs0), s2 <= XOR(qs0,
# qs1), s3 <= qs1 (b1 is held at 0, t1 passes qs1).
#   lane  load s0 s1 s2 s3  qs0 qs1  captured s0 s1 s2 s3
#   0          0  0  0  0   1   1             1  X  0  1
#   1          1  1  0  1   0   0             0  1  0  0
#   2          1  0  1  0   0   1             0  1  1  1

def test_x_source_response(models):
    model, engine = models("special")
    loads = [dict(zip(SPECIAL_FLOPS, bits)) for bits in ([0, 0, 0, 0], [1, 1, 0, 1], [1, 0, 1, 0])]
    expected = [dict(zip(SPECIAL_FLOPS, bits)) for bits in ([1, X, 0, 1], [0, 1, 0, 0], [0, 1, 1, 1])]
    check_response(model, engine, loads, expected)


def simulate_fault(model, engine, instance, pin, value, load):
    """First detecting lane of one stuck-at fault on a one-pulse load"""
    from faults import fault_list
    fault = next(f for f in fault_list(model) if (f.instance, f.pin, f.value) == (instance, pin, value))
    good = engine.good(load, 1)
    result = np.full(1, -1, dtype=np.int32)
    reader = fault.reader if fault.site == "input" else -1
    engine.faults(1, good, np.array([fault.net], dtype=np.int32), np.array([value], dtype=np.int32),
                  np.array([reader], dtype=np.int32), np.array([fault.pin_code], dtype=np.int32), result, 1)
    return int(result[0])


def test_x_source_masks_every_load(models):
    """Over all 16 loads of s0..s3, no lane shows an X-source fault"""
    model, engine = models("special")
    loads = [dict(zip(SPECIAL_FLOPS, ((k >> 3) & 1, (k >> 2) & 1, (k >> 1) & 1, k & 1))) for k in range(16)]
    load = planes(model, loads)
    for instance, pin, value in (("x1", "Y", 1), ("x1", "A", 1), ("x1", "B", 1)):
        assert simulate_fault(model, engine, instance, pin, value, load) == -1, (instance, pin, value)
    assert simulate_fault(model, engine, "x1", "Y", 0, load) >= 0


def test_tie_stuck_at_one_detected(models):
    """lo stuck at 1 lets qs0 through b1: with qs0 = 1 and qs1 = 0 (load
    s0 = 0, s1 = 1), s3 captures 1 instead of 0"""
    model, engine = models("special")
    load = planes(model, [{"s0": 0, "s1": 1, "s2": 0, "s3": 0}])
    assert simulate_fault(model, engine, "tl", "L", 1, load) == 0
