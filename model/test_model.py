# ----------------------------------------------------------------------
# test_model.py
# Cross-check of the reference model and the cases
# ----------------------------------------------------------------------

import glob
import itertools
import math
import os
import random
import sys

import pytest

import bvh_model as model
import bvh_timing as timing

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

sys.setrecursionlimit(20000)


# ----------------------------------------------------------------------
# Second implementation
# ----------------------------------------------------------------------

# Fields by bit string slices, bit 0 at the right end
def bits(word, width, high, low):
    text = format(word, "0%db" % width)
    return int(text[width - 1 - high:width - low], 2)


def other_parse(beats, count):
    records = []
    for i in range(count):
        text = format(beats[i // 2], "0256b")
        half = text[128:] if i % 2 == 0 else text[:128]
        word = int(half, 2)
        key = bits(word, 128, 29, 0)
        box = tuple(bits(word, 128, 41 + 12 * axis, 30 + 12 * axis) for axis in range(6))
        prim = bits(word, 128, 121, 102)
        records.append((key, box, prim))
    return records


def other_prefix(a, b):
    text_a = format(a, "030b")
    text_b = format(b, "030b")
    return next((i for i in range(30) if text_a[i] != text_b[i]), 30)


def other_bin(key, plen):
    return ((key << plen) & ((1 << 30) - 1)) >> 26


def other_union(boxes):
    return (tuple(min(box[axis] for box in boxes) for axis in range(3))
            + tuple(max(box[axis] for box in boxes) for axis in range(3, 6)))


def other_area(box):
    dx, dy, dz = (max(0, box[axis + 3] - box[axis]) for axis in range(3))
    return dx * dy + dy * dz + dz * dx


def other_split(keys, boxes, first, last):
    span = range(first, last + 1)
    if keys[first] == keys[last]:
        return first + len(span) // 2
    plen = other_prefix(keys[first], keys[last])
    if len(span) <= 64:
        return next(i for i in span if other_prefix(keys[first], keys[i]) == plen)
    bins = [other_bin(keys[i], plen) for i in span]
    options = []
    for boundary in range(1, 16):
        left = [boxes[i] for i, b in zip(span, bins) if b < boundary]
        right = [boxes[i] for i, b in zip(span, bins) if b >= boundary]
        if left and right:
            cost = other_area(other_union(left)) * len(left) + other_area(other_union(right)) * len(right)
            options.append((cost, boundary, first + len(left)))
    return min(options)[2]


def other_build(records):
    raw = [key for key, _, _ in records]
    keys = list(itertools.accumulate(raw, max))
    order_error = any(raw[i] < keys[i - 1] for i in range(1, len(raw)))
    boxes = [box for _, box, _ in records]
    nodes = {}

    def child(first, last, index):
        if first == last:
            return (1 << 20) | records[first][2], boxes[first]
        descend(first, last, index)
        return index, other_union(boxes[first:last + 1])

    def descend(first, last, index):
        point = other_split(keys, boxes, first, last)
        left_ref, left_box = child(first, point - 1, point - 1)
        right_ref, right_box = child(point, last, point)
        nodes[index] = (index, left_box, right_box, left_ref, right_ref)

    if len(records) == 1:
        nodes[0] = (0, boxes[0], (0,) * 6, (1 << 20) | records[0][2], 0)
    else:
        descend(0, len(records) - 1, 0)
    return nodes, order_error


def other_pack(node):
    index, left_box, right_box, left_ref, right_ref = node
    fields = [("0" * 58), "0", format(index, "011b"), format(right_ref, "021b"), format(left_ref, "021b")]
    for box in (right_box, left_box):
        fields.append("".join(format(coord, "012b") for coord in reversed(box)))
    text = "".join(fields)
    assert len(text) == 256
    return int(text, 2)


def as_tuples(nodes):
    return {index: (node.index, node.left_box, node.right_box, node.left_ref, node.right_ref)
            for index, node in nodes.items()}


# ----------------------------------------------------------------------
# Random jobs
# ----------------------------------------------------------------------

def random_box(rng, style=0):
    if style == 1:
        return rng.choice([(100, 200, 300, 400, 500, 600), (0, 0, 0, 4095, 4095, 4095), (7, 7, 7, 7, 7, 7)])
    if style == 2:
        low = rng.randrange(4000)
        return (low, 900, 900, low + rng.randrange(96), 900, 900)
    if style == 3:
        low = rng.randrange(4000)
        return (rng.randrange(3000, 3100), low, 5, rng.randrange(100), low + rng.randrange(96), 50)
    if style == 4:
        low = rng.randrange(4000)
        return (low, rng.randrange(3000, 3100), rng.randrange(2000, 2100),
                low + rng.randrange(96), rng.randrange(100), rng.randrange(1000, 1100))
    roll = rng.random()
    if roll < 0.1:
        return (100, 200, 300, 400, 500, 600)
    box = []
    for _ in range(3):
        low = rng.randrange(4096)
        box.append((low, min(low + rng.randrange(300), 4095)))
    if roll < 0.2:
        axis = rng.randrange(3)
        box[axis] = (box[axis][1] + 1 if box[axis][1] < 4095 else 4095, box[axis][0])
    return tuple(low for low, _ in box) + tuple(high for _, high in box)


def random_keys(rng, count):
    style = rng.randrange(6)
    if style == 0:
        keys = sorted(rng.getrandbits(30) for _ in range(count))
    elif style == 1:
        values = [rng.getrandbits(30) for _ in range(rng.randint(1, 6))]
        keys = sorted(rng.choice(values) for _ in range(count))
    elif style == 2:
        base = rng.getrandbits(30) & ~7
        keys = sorted(base | rng.randrange(1 << rng.randint(1, 3)) for _ in range(count))
    elif style == 3:
        keys = [rng.getrandbits(30) for _ in range(count)]
    elif style == 4:
        keys = sorted(rng.getrandbits(30) for _ in range(count))
        for _ in range(rng.randint(1, 3)):
            keys[rng.randrange(count)] = rng.getrandbits(30)
    else:
        keys = sorted(rng.getrandbits(8) << rng.randint(0, 22) for _ in range(count))
    return keys


def random_records(rng, count):
    keys = random_keys(rng, count)
    prims = rng.sample(range(1 << 20), count)
    style = rng.choice([0, 0, 1, 2, 3, 4])
    return [model.Record(key, random_box(rng, style), prim) for key, prim in zip(keys, prims)]


def random_sizes():
    rng = random.Random(7)
    sizes = [1, 2, 3, 4, 63, 64, 65, 66, 127, 128, 129]
    sizes += [rng.randint(1, 200) for _ in range(150)]
    sizes += [rng.randint(200, 2048) for _ in range(8)]
    return list(enumerate(sizes))


@pytest.mark.parametrize("seed,count", random_sizes())
def test_random_jobs_match(seed, count):
    rng = random.Random(1000 + seed)
    records = random_records(rng, count)
    job = model.build(records)
    nodes, order_error = other_build([(r.key, r.box, r.prim) for r in records])
    assert job.order_error == order_error
    assert as_tuples(job.nodes) == nodes
    check_structure(job)


# ----------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------

def check_structure(job):
    count = len(job.records)
    assert sorted(job.nodes) == list(range(max(count - 1, 1)))

    leaves = []
    children = []
    for node in job.nodes.values():
        for ref, box in ((node.left_ref, node.left_box), (node.right_ref, node.right_box)):
            if ref & model.LEAF_FLAG:
                assert ref >> 20 == 1
                leaves.append(ref & model.PRIM_MASK)
                record = next(r for r in job.records if r.prim == ref & model.PRIM_MASK)
                assert box == record.box
            elif count > 1:
                assert 0 < ref < count - 1
                children.append(ref)
                below = job.nodes[ref]
                assert box == model.box_union(below.left_box, below.right_box)
    assert sorted(leaves) == sorted(r.prim for r in job.records)
    assert sorted(children) == list(range(1, count - 1))


def make_job(keys, boxes=None):
    boxes = boxes or [(i, i, i, i + 1, i + 1, i + 1) for i in range(len(keys))]
    return model.build([model.Record(k, b, 0x100 + i) for i, (k, b) in enumerate(zip(keys, boxes))])


def test_single_record():
    record = model.Record(0x1234, (1, 2, 3, 4, 5, 6), 0xABCDE)
    job = model.build([record])
    assert job.nodes == {0: model.Node(0, (1, 2, 3, 4, 5, 6), model.ZERO_BOX, (1 << 20) | 0xABCDE, 0)}


def test_r1_three_records():
    job = make_job([0x00000000, 0x0C000000, 0x20000000])
    root = job.nodes[0]
    assert root.left_ref == 1
    assert root.right_ref == model.leaf_ref(0x102)
    assert job.nodes[1].left_ref == model.leaf_ref(0x100)
    assert job.nodes[1].right_ref == model.leaf_ref(0x101)


def test_midpoint_of_equal_keys():
    job = make_job([5] * 7)
    assert job.splits[0].point == 3
    job = make_job([5] * 100)
    assert job.splits[0].rule == "equal"
    assert job.splits[0].point == 50


def test_order_clamp():
    job = make_job([10, 20, 5, 15, 30])
    assert job.order_error
    assert job.keys == [10, 20, 20, 20, 30]
    job = make_job([0x20000000] + list(range(99)))
    assert job.order_error
    assert set(job.keys) == {0x20000000}
    check_structure(job)


def test_bin_rule_below_four_bits():
    assert model.bin_of(0b101, 27) == 0b1010
    assert model.bin_of(0b1, 29) == 0b1000
    assert model.bin_of(0b11, 28) == 0b1100
    assert model.bin_of(0x3C000000, 0) == 15
    for key in range(0, 1 << 30, 0x1234567):
        for plen in range(30):
            assert model.bin_of(key, plen) == other_bin(key, plen)


def test_tie_goes_low():
    # Three groups in bins 0, 8 and 15 with mirrored boxes
    keys = [0] * 30 + [0x20000000] * 40 + [0x3C000000] * 30
    boxes = [(0, 0, 0, 100, 10, 10)] * 30 + [(500, 0, 0, 600, 10, 10)] * 40 + [(1000, 0, 0, 1100, 10, 10)] * 30
    job = make_job(keys, boxes)
    root = job.splits[0]
    assert root.costs[1] == root.costs[9] == min(root.costs.values())
    assert root.point == 30


def test_extent_clamp():
    assert model.surface_area((10, 0, 0, 5, 10, 10)) == 100
    assert model.surface_area((10, 10, 10, 5, 5, 5)) == 0


def test_pack_formats():
    rng = random.Random(3)
    for _ in range(200):
        node = model.Node(rng.randrange(2047), random_box(rng), random_box(rng),
                          rng.getrandbits(21), rng.getrandbits(21))
        word = model.pack_node(node)
        assert word == other_pack((node.index, node.left_box, node.right_box, node.left_ref, node.right_ref))
        assert model.unpack_node(word) == node
        assert model.pack_node(node, last=True) == word | 1 << 197
    records = [model.Record(rng.getrandbits(30), random_box(rng), rng.getrandbits(20)) for _ in range(9)]
    words = [model.pack_record(r, rng.getrandbits(6)) for r in records]
    beats = model.words_to_beats(words, rng.getrandbits(128))
    assert model.parse_beats(beats, 9) == records
    assert other_parse(beats, 9) == [(r.key, r.box, r.prim) for r in records]


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def case_files():
    return sorted(glob.glob(os.path.join(CASE_DIR, "*.memh")))


def read_case(path):
    with open(path) as source:
        lines = [line.strip() for line in source]
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line]


def test_case_index():
    names = sorted(os.path.basename(path)[:-5] for path in case_files())
    assert names, "no case files in tests/cases"
    with open(os.path.join(CASE_DIR, "index.txt")) as index:
        listed = sorted(line.split()[0] for line in index if line.strip() and not line.startswith("#"))
    assert listed == names


@pytest.mark.parametrize("path", case_files(), ids=lambda path: os.path.basename(path))
def test_case_file(path):
    words = read_case(path)
    header = words[0]
    count = header & 0xFFF
    beats = words[1:1 + math.ceil(count / 2)]
    expected = words[1 + len(beats):]
    assert 1 <= count <= 2048
    assert header >> 32 == 0
    assert len(expected) == max(count - 1, 1)

    records = other_parse(beats, count)
    nodes, order_error = other_build(records)
    assert (header >> 12) & 1 == int(order_error)
    assert (header >> 13) & 0x7 == 0
    assert expected == [other_pack(nodes[index]) for index in sorted(nodes)]
    assert len({prim for _, _, prim in records}) == count

    job = model.run_job(beats, count)
    assert (header >> 16) & 0xFFFF == min(timing.estimate(job).cycles, 0xFFFF)


# ----------------------------------------------------------------------
# Job time estimate
# ----------------------------------------------------------------------

def test_estimate_bounds():
    rng = random.Random(11)
    for count in (1, 2, 64, 65, 700):
        job = model.build(random_records(rng, count))
        cycles = timing.estimate(job).cycles
        assert cycles >= math.ceil(count / 2) + max(count - 1, 1)


def test_workload_estimate_within_goal():
    path = os.path.join(CASE_DIR, "workload_2048.memh")
    header = read_case(path)[0]
    assert (header >> 16) & 0xFFFF <= 4600
