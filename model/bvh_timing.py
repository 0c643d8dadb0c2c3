# ----------------------------------------------------------------------
# bvh_timing.py
# Cycle-level job time estimate of the builder
# ----------------------------------------------------------------------

"""Job time estimate, in cycles from the first input beat to the last node.

The estimate steps the planned machine one cycle at a time over the task
tree that the reference model builds. It is meant to be compared with the
JOB_CYCLES figure of a bench run, not to match it. The assumptions are these.

* The input is valid every cycle and the output is always ready. Beat j
  transfers in cycle j+1.
* A job of 64 records or fewer places its root in the linear FIFO
  ROOT_PUSH_DELAY cycles after its last beat. A larger job whose first and
  last keys differ in bit 29 has its root binned on arrival, and its split
  starts in the cycle after the last beat. Any other root goes to the binned
  stack after ROOT_PUSH_DELAY and is read again.
* A binned range is read as a row address a cycle, rows f/8 to l/8, when the
  emitter does not want the banks. With LANES below 8 it issues a row at most
  every 8/LANES cycles. Its last row issues only when the split can take the
  snapshot SNAPSHOT_DELAY cycles later. Rows of the next range may follow at
  once, but only once its task is on the stack (QUEUE_TO_HEAD cycles after
  the push).
* A split takes SPLIT_LATENCY cycles from the last row issue to the last
  child write, counted as SPLIT_MAX counts them, and runs one task at a time.
  Its node and its child tasks appear in that last cycle. Leaves need no task.
* The emitter takes a task from the linear FIFO once every row of its
  current work has been requested, so the next range's first rows are
  fetched ahead. It walks one gap a step at EMIT_RATE steps a cycle, a step
  needing the row of the record right of its gap, READ_TO_LANE cycles after
  the row issued. Its row requests run at most LOOKAHEAD_ROWS rows ahead of
  the walk and win the banks.
* Each gap outside a run of equal keys gives one node. A run of m equal keys
  costs m-1 steps in the main walk, then its rows are read again and m-1 more
  steps emit its subtree.
* The node assembler takes one node a cycle, the split's first. A node
  written in cycle t can leave in cycle t+NODE_TO_OUT, one node a cycle.
"""

import collections
from dataclasses import dataclass

LANES            = 8
ROOT_PUSH_DELAY  = 6
SNAPSHOT_DELAY   = 8
SPLIT_LATENCY    = 35
QUEUE_TO_HEAD    = 2
READ_TO_LANE     = 4
EMIT_RATE        = 0.86
LOOKAHEAD_ROWS   = 2
NODE_TO_OUT      = 3
LEAF_MAX         = 64
ROW_RECORDS      = 8
CYCLE_LIMIT      = 1 << 20


@dataclass
class Estimate:
    cycles: int = 0
    binned_tasks: int = 0
    binned_rows: int = 0
    linear_tasks: int = 0
    emitter_rows: int = 0
    emitter_idle: int = 0
    split_busy: int = 0


def row_of(record):
    return record // ROW_RECORDS


def runs_in(keys, first, last):
    runs = []
    start = first
    for i in range(first + 1, last + 2):
        if i > last or keys[i] != keys[start]:
            if i - start >= 2:
                runs.append((start, i - start))
            start = i
    return runs


class Emitter:
    def __init__(self, keys):
        self.keys = keys
        self.requests = []
        self.granted = []
        self.next_request = 0
        self.steps = collections.deque()
        self.credit = 0.0

    def add_rows(self, first, last):
        base = len(self.requests)
        for row in range(row_of(first), row_of(last) + 1):
            self.requests.append(row)
            self.granted.append(None)
        return base - row_of(first)

    # Steps of one linear task: the main walk, then each run again
    def add_task(self, first, last):
        offset = self.add_rows(first, last)
        if first == last:
            self.steps.append((offset + row_of(first), True))
            return
        runs = runs_in(self.keys, first, last)
        inside = set()
        for start, length in runs:
            inside.update(range(start, start + length - 1))
        for gap in range(first, last):
            self.steps.append((offset + row_of(gap + 1), gap not in inside))
        for start, length in runs:
            offset = self.add_rows(start, start + length - 1)
            for gap in range(start, start + length - 1):
                self.steps.append((offset + row_of(gap + 1), True))

    def wants_task(self):
        return self.next_request == len(self.requests)

    def wants_row(self):
        if self.next_request >= len(self.requests):
            return False
        if not self.steps:
            return True
        return self.next_request <= self.steps[0][0] + LOOKAHEAD_ROWS

    def grant(self, cycle):
        self.granted[self.next_request] = cycle
        self.next_request += 1

    # One walk step if the rate and the data allow; returns True for a node
    def step(self, cycle, blocked):
        self.credit += EMIT_RATE
        ready = bool(self.steps) and not blocked
        if ready:
            issued = self.granted[self.steps[0][0]]
            ready = issued is not None and issued + READ_TO_LANE <= cycle
        if not ready:
            self.credit = min(self.credit, 1.0)
            return None
        if self.credit < 1.0:
            return None
        gives_node = self.steps[0][1]
        self.steps.popleft()
        self.credit -= 1.0
        return gives_node


def estimate(job, lanes=LANES):
    keys = job.keys
    count = len(keys)
    beats = (count + 1) // 2
    splits = {(split.first, split.last): split.point for split in job.splits}
    result = Estimate()

    stack = []
    fifo = collections.deque()
    split_events = collections.defaultdict(list)
    emitter = Emitter(keys)
    staging = collections.deque()
    nodes_left = max(count - 1, 1)

    # Child tasks of a finished split
    def place(first, last, cycle):
        if first == last:
            return
        if last - first + 1 <= LEAF_MAX:
            fifo.append((cycle + QUEUE_TO_HEAD, first, last))
        else:
            stack.append((cycle + QUEUE_TO_HEAD, first, last))

    def start_split(first, last, lat_start):
        done = lat_start + SPLIT_LATENCY - 1
        split_events[done].append((first, last))
        result.binned_tasks += 1
        result.split_busy += SPLIT_LATENCY - SNAPSHOT_DELAY
        return done + 1

    # Root placement
    split_free = 0
    if count <= LEAF_MAX:
        fifo.append((beats + ROOT_PUSH_DELAY + QUEUE_TO_HEAD, 0, count - 1))
    elif (keys[0] ^ keys[-1]) >> 29:
        split_free = start_split(0, count - 1, beats + 1)
    else:
        stack.append((beats + ROOT_PUSH_DELAY + QUEUE_TO_HEAD, 0, count - 1))

    reading = None
    next_binned_issue = 0
    last_out = 0
    cycle = 0
    while nodes_left > 0:
        cycle += 1
        assert cycle < CYCLE_LIMIT, "estimate does not converge"

        # Split results
        split_node = False
        for first, last in split_events.pop(cycle, []):
            point = splits[(first, last)]
            place(first, point - 1, cycle)
            place(point, last, cycle)
            staging.append(cycle)
            split_node = True

        # Emitter takes its next task
        if emitter.wants_task() and fifo and fifo[0][0] <= cycle:
            _, first, last = fifo.popleft()
            emitter.add_task(first, last)
            result.linear_tasks += 1

        # Bank arbitration, emitter first
        if cycle > beats and emitter.wants_row():
            emitter.grant(cycle)
            result.emitter_rows += 1
        elif cycle > beats and cycle >= next_binned_issue:
            if reading is None and stack and stack[-1][0] <= cycle:
                _, first, last = stack.pop()
                reading = [first, last, row_of(first)]
            if reading is not None:
                first, last, row = reading
                is_last = row == row_of(last)
                if not is_last or split_free <= cycle + SNAPSHOT_DELAY:
                    result.binned_rows += 1
                    next_binned_issue = cycle + max(ROW_RECORDS // lanes, 1)
                    if is_last:
                        split_free = start_split(first, last, cycle)
                        reading = None
                    else:
                        reading[2] = row + 1

        # Emitter walk, behind the split at the node assembler
        if not emitter.steps:
            result.emitter_idle += 1
        gives_node = emitter.step(cycle, split_node)
        if gives_node:
            staging.append(cycle)

        # Output slice
        if staging and staging[0] + NODE_TO_OUT <= cycle:
            staging.popleft()
            nodes_left -= 1
            last_out = cycle

    result.cycles = last_out
    return result
