# ----------------------------------------------------------------------
# bvh_model.py
# Bit-exact reference model of the builder
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Sizes and field positions
# ----------------------------------------------------------------------

KEY_BITS     = 30
COORD_BITS   = 12
BOX_BITS     = 72
PRIM_BITS    = 20
REF_BITS     = 21
INDEX_BITS   = 11
RECORD_BITS  = 128
NODE_BITS    = 256
LEAF_MAX     = 64
NUM_BINS     = 16
MAX_RECORDS  = 2048

KEY_MASK     = (1 << KEY_BITS) - 1
COORD_MASK   = (1 << COORD_BITS) - 1
BOX_MASK     = (1 << BOX_BITS) - 1
PRIM_MASK    = (1 << PRIM_BITS) - 1
REF_MASK     = (1 << REF_BITS) - 1
INDEX_MASK   = (1 << INDEX_BITS) - 1
RECORD_MASK  = (1 << RECORD_BITS) - 1

REC_KEY_LSB  = 0
REC_BOX_LSB  = 30
REC_PRIM_LSB = 102
REC_RSVD_LSB = 122

NODE_LBOX_LSB  = 0
NODE_RBOX_LSB  = 72
NODE_LREF_LSB  = 144
NODE_RREF_LSB  = 165
NODE_INDEX_LSB = 186
NODE_LAST_BIT  = 197

LEAF_FLAG = 1 << (REF_BITS - 1)
ZERO_BOX  = (0, 0, 0, 0, 0, 0)


@dataclass(frozen=True)
class Record:
    key: int
    box: tuple
    prim: int


@dataclass(frozen=True)
class Node:
    index: int
    left_box: tuple
    right_box: tuple
    left_ref: int
    right_ref: int


@dataclass(frozen=True)
class Split:
    first: int
    last: int
    point: int
    rule: str
    costs: dict = field(default=None, compare=False)


@dataclass
class Job:
    records: list
    keys: list
    order_error: bool
    nodes: dict
    splits: list


# ----------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------

# A box is (min x, min y, min z, max x, max y, max z), as packed from bit 0.
def unpack_box(value):
    return tuple((value >> (COORD_BITS * axis)) & COORD_MASK for axis in range(6))


def pack_box(box):
    value = 0
    for axis, coord in enumerate(box):
        assert 0 <= coord <= COORD_MASK
        value |= coord << (COORD_BITS * axis)
    return value


def box_union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), min(a[2], b[2]),
            max(a[3], b[3]), max(a[4], b[4]), max(a[5], b[5]))


def range_box(boxes, first, last):
    box = boxes[first]
    for i in range(first + 1, last + 1):
        box = box_union(box, boxes[i])
    return box


def surface_area(box):
    ex = max(box[3] - box[0], 0)
    ey = max(box[4] - box[1], 0)
    ez = max(box[5] - box[2], 0)
    return ex * ey + ey * ez + ez * ex


# ----------------------------------------------------------------------
# Records and beats
# ----------------------------------------------------------------------

def parse_record(word):
    key = (word >> REC_KEY_LSB) & KEY_MASK
    box = unpack_box((word >> REC_BOX_LSB) & BOX_MASK)
    prim = (word >> REC_PRIM_LSB) & PRIM_MASK
    return Record(key, box, prim)


def pack_record(record, reserved=0):
    assert 0 <= record.key <= KEY_MASK
    assert 0 <= record.prim <= PRIM_MASK
    assert 0 <= reserved < (1 << (RECORD_BITS - REC_RSVD_LSB))
    return (record.key << REC_KEY_LSB
            | pack_box(record.box) << REC_BOX_LSB
            | record.prim << REC_PRIM_LSB
            | reserved << REC_RSVD_LSB)


def parse_beats(beats, count):
    assert len(beats) == (count + 1) // 2
    records = []
    for i in range(count):
        word = (beats[i // 2] >> (RECORD_BITS * (i % 2))) & RECORD_MASK
        records.append(parse_record(word))
    return records


# Record words to beats; the upper half of an odd last beat is the filler.
def words_to_beats(words, filler=0):
    beats = []
    for j in range(0, len(words), 2):
        upper = words[j + 1] if j + 1 < len(words) else filler
        beats.append(words[j] | (upper & RECORD_MASK) << RECORD_BITS)
    return beats


# ----------------------------------------------------------------------
# Key order clamp
# ----------------------------------------------------------------------

def clamp_keys(records):
    keys = []
    order_error = False
    for record in records:
        key = record.key
        if keys and key < keys[-1]:
            key = keys[-1]
            order_error = True
        keys.append(key)
    return keys, order_error


# ----------------------------------------------------------------------
# Split rules
# ----------------------------------------------------------------------

def prefix_len(a, b):
    return KEY_BITS - (a ^ b).bit_length()


def bin_of(key, plen):
    remaining = KEY_BITS - plen
    if remaining >= 4:
        return (key >> (remaining - 4)) & 0xF
    return (key & ((1 << remaining) - 1)) << (4 - remaining)


def sah_split(keys, boxes, first, last, plen):
    bin_count = [0] * NUM_BINS
    bin_box = [None] * NUM_BINS
    previous = 0
    for i in range(first, last + 1):
        index = bin_of(keys[i], plen)
        assert index >= previous, "bins out of order"
        previous = index
        bin_count[index] += 1
        if bin_box[index] is None:
            bin_box[index] = boxes[i]
        else:
            bin_box[index] = box_union(bin_box[index], boxes[i])

    # Prefix unions from the left, suffix unions from the right
    left_box = [None] * (NUM_BINS + 1)
    left_count = [0] * (NUM_BINS + 1)
    for b in range(1, NUM_BINS + 1):
        box = left_box[b - 1]
        if bin_box[b - 1] is not None:
            box = bin_box[b - 1] if box is None else box_union(box, bin_box[b - 1])
        left_box[b] = box
        left_count[b] = left_count[b - 1] + bin_count[b - 1]
    right_box = [None] * (NUM_BINS + 1)
    for b in range(NUM_BINS - 1, -1, -1):
        box = right_box[b + 1]
        if bin_box[b] is not None:
            box = bin_box[b] if box is None else box_union(box, bin_box[b])
        right_box[b] = box

    # Lowest cost, ties to the lower boundary
    count = last - first + 1
    costs = {}
    best = None
    for b in range(1, NUM_BINS):
        count_left = left_count[b]
        count_right = count - count_left
        if count_left == 0 or count_right == 0:
            continue
        cost = (surface_area(left_box[b]) * count_left
                + surface_area(right_box[b]) * count_right)
        costs[b] = cost
        if best is None or cost < costs[best]:
            best = b
    assert best is not None, "no boundary with two non-empty sides"
    return first + left_count[best], costs


def choose_split(keys, boxes, first, last):
    count = last - first + 1
    assert count >= 2

    if keys[first] == keys[last]:
        return Split(first, last, first + count // 2, "equal")

    plen = prefix_len(keys[first], keys[last])
    if count <= LEAF_MAX:
        bit = 1 << (KEY_BITS - 1 - plen)
        for i in range(first + 1, last + 1):
            if keys[i] & bit:
                return Split(first, last, i, "bit")
        raise AssertionError("no record with the differing bit set")

    point, costs = sah_split(keys, boxes, first, last, plen)
    return Split(first, last, point, "sah", costs)


# ----------------------------------------------------------------------
# Tree build
# ----------------------------------------------------------------------

def leaf_ref(prim):
    return LEAF_FLAG | (prim & PRIM_MASK)


def node_ref(index):
    return index & INDEX_MASK


def build(records):
    count = len(records)
    assert 1 <= count <= MAX_RECORDS
    keys, order_error = clamp_keys(records)
    boxes = [record.box for record in records]
    nodes = {}
    splits = []

    # One record: root with a single leaf
    if count == 1:
        nodes[0] = Node(0, boxes[0], ZERO_BOX, leaf_ref(records[0].prim), 0)
        return Job(list(records), keys, order_error, nodes, splits)

    pending = [(0, count - 1, 0)]
    while pending:
        first, last, index = pending.pop()
        split = choose_split(keys, boxes, first, last)
        splits.append(split)
        point = split.point
        assert first < point <= last

        if point - 1 == first:
            left_ref = leaf_ref(records[first].prim)
        else:
            left_ref = node_ref(point - 1)
            pending.append((first, point - 1, point - 1))
        if point == last:
            right_ref = leaf_ref(records[last].prim)
        else:
            right_ref = node_ref(point)
            pending.append((point, last, point))

        assert index not in nodes
        nodes[index] = Node(index,
                            range_box(boxes, first, point - 1),
                            range_box(boxes, point, last),
                            left_ref, right_ref)

    assert sorted(nodes) == list(range(count - 1)), "node indices are not 0..N-2"
    return Job(list(records), keys, order_error, nodes, splits)


def run_job(beats, count):
    return build(parse_beats(beats, count))


# ----------------------------------------------------------------------
# Node words
# ----------------------------------------------------------------------

def pack_node(node, last=False):
    return (pack_box(node.left_box) << NODE_LBOX_LSB
            | pack_box(node.right_box) << NODE_RBOX_LSB
            | (node.left_ref & REF_MASK) << NODE_LREF_LSB
            | (node.right_ref & REF_MASK) << NODE_RREF_LSB
            | (node.index & INDEX_MASK) << NODE_INDEX_LSB
            | int(last) << NODE_LAST_BIT)


def unpack_node(word):
    return Node((word >> NODE_INDEX_LSB) & INDEX_MASK,
                unpack_box((word >> NODE_LBOX_LSB) & BOX_MASK),
                unpack_box((word >> NODE_RBOX_LSB) & BOX_MASK),
                (word >> NODE_LREF_LSB) & REF_MASK,
                (word >> NODE_RREF_LSB) & REF_MASK)


def expected_words(job):
    return [pack_node(job.nodes[index]) for index in sorted(job.nodes)]
