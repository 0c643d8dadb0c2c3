Child record counts in the node, revision 0x02: bench, model and case generator

--- a/model/bvh_model.py
+++ b/model/bvh_model.py
@@ -15,6 +15,7 @@ BOX_BITS     = 72
 PRIM_BITS    = 20
 REF_BITS     = 21
 INDEX_BITS   = 11
+COUNT_BITS   = 11
 RECORD_BITS  = 128
 NODE_BITS    = 256
 LEAF_MAX     = 64
@@ -27,6 +28,7 @@ BOX_MASK     = (1 << BOX_BITS) - 1
 PRIM_MASK    = (1 << PRIM_BITS) - 1
 REF_MASK     = (1 << REF_BITS) - 1
 INDEX_MASK   = (1 << INDEX_BITS) - 1
+COUNT_MASK   = (1 << COUNT_BITS) - 1
 RECORD_MASK  = (1 << RECORD_BITS) - 1
 
 REC_KEY_LSB  = 0
@@ -41,6 +43,12 @@ NODE_RREF_LSB  = 165
 NODE_INDEX_LSB = 186
 NODE_LAST_BIT  = 197
 
+# Node format revisions (ID bits 15:8); 0x02 adds the child counts
+REVISION_PLAIN  = 0x01
+REVISION_COUNTS = 0x02
+NODE_LCOUNT_LSB = 198
+NODE_RCOUNT_LSB = 209
+
 LEAF_FLAG = 1 << (REF_BITS - 1)
 ZERO_BOX  = (0, 0, 0, 0, 0, 0)
 
@@ -77,6 +85,7 @@ class Job:
     order_error: bool
     nodes: dict
     splits: list
+    counts: dict
 
 
 # ----------------------------------------------------------------------
@@ -271,11 +280,13 @@ def build(records):
     boxes = [record.box for record in records]
     nodes = {}
     splits = []
+    counts = {}
 
     # One record: root with a single leaf
     if count == 1:
         nodes[0] = Node(0, boxes[0], ZERO_BOX, leaf_ref(records[0].prim), 0)
-        return Job(list(records), keys, order_error, nodes, splits)
+        counts[0] = (1, 0)
+        return Job(list(records), keys, order_error, nodes, splits, counts)
 
     pending = [(0, count - 1, 0)]
     while pending:
@@ -301,9 +312,10 @@ def build(records):
                             range_box(boxes, first, point - 1),
                             range_box(boxes, point, last),
                             left_ref, right_ref)
+        counts[index] = (point - first, last - point + 1)
 
     assert sorted(nodes) == list(range(count - 1)), "node indices are not 0..N-2"
-    return Job(list(records), keys, order_error, nodes, splits)
+    return Job(list(records), keys, order_error, nodes, splits, counts)
 
 
 def run_job(beats, count):
@@ -314,13 +326,19 @@ def run_job(beats, count):
 # Node words
 # ----------------------------------------------------------------------
 
-def pack_node(node, last=False):
-    return (pack_box(node.left_box) << NODE_LBOX_LSB
+# Revision 0x02 adds the child counts, given as (left, right)
+def pack_node(node, last=False, counts=None):
+    word = (pack_box(node.left_box) << NODE_LBOX_LSB
             | pack_box(node.right_box) << NODE_RBOX_LSB
             | (node.left_ref & REF_MASK) << NODE_LREF_LSB
             | (node.right_ref & REF_MASK) << NODE_RREF_LSB
             | (node.index & INDEX_MASK) << NODE_INDEX_LSB
             | int(last) << NODE_LAST_BIT)
+    if counts is not None:
+        left, right = counts
+        assert 0 <= left <= COUNT_MASK and 0 <= right <= COUNT_MASK
+        word |= left << NODE_LCOUNT_LSB | right << NODE_RCOUNT_LSB
+    return word
 
 
 def unpack_node(word):
@@ -331,5 +349,13 @@ def unpack_node(word):
                 (word >> NODE_RREF_LSB) & REF_MASK)
 
 
-def expected_words(job):
-    return [pack_node(job.nodes[index]) for index in sorted(job.nodes)]
+def unpack_counts(word):
+    return ((word >> NODE_LCOUNT_LSB) & COUNT_MASK,
+            (word >> NODE_RCOUNT_LSB) & COUNT_MASK)
+
+
+def expected_words(job, revision=REVISION_PLAIN):
+    assert revision in (REVISION_PLAIN, REVISION_COUNTS)
+    with_counts = revision == REVISION_COUNTS
+    return [pack_node(job.nodes[index], counts=job.counts[index] if with_counts else None)
+            for index in sorted(job.nodes)]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -335,6 +335,35 @@ def make_inverted_boxes(rng):
     return make_records(rng, keys, boxes)
 
 
+# Child counts at their limits
+@case("n1_ones", "one record of all ones, the unused half of its beat all ones")
+def make_n1_ones(rng):
+    return [model.Record(model.KEY_MASK, (MAX_COORD,) * 6, model.PRIM_MASK)]
+
+
+# One full-size box alone in its root bin and 2,047 boxes inside a cube of
+# 32. The boundary that isolates the large box costs at most 57 million,
+# and any other at least 100 million, twice the large box's own area.
+def lone_box_records(rng, keys, lone):
+    corner = rng.randrange(MAX_COORD - 32)
+    cube = (corner, corner, corner, corner + 32, corner + 32, corner + 32)
+    boxes = [box_inside(rng, cube) for _ in keys]
+    boxes[lone] = (0, 0, 0, MAX_COORD, MAX_COORD, MAX_COORD)
+    return make_records(rng, keys, boxes)
+
+
+@case("lone_first_2048", "2,048 records: root children of 1 and 2,047 records")
+def make_lone_first(rng):
+    keys = [0] + uniform_keys(rng, 2046, 1 << 26, model.KEY_MASK) + [model.KEY_MASK]
+    return lone_box_records(rng, keys, 0)
+
+
+@case("lone_last_2048", "2,048 records: root children of 2,047 and 1 records")
+def make_lone_last(rng):
+    keys = [0] + uniform_keys(rng, 2046, 0, 15 << 26) + [model.KEY_MASK]
+    return lone_box_records(rng, keys, 2047)
+
+
 # ----------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------
@@ -365,12 +394,23 @@ def check_case(name, job):
         peels = sum(1 for split in job.splits if split.rule == "sah"
                     and min(split.point - split.first, split.last - split.point + 1) <= model.LEAF_MAX)
         assert peels >= 100, "peel case has %d peeling splits" % peels
+    lone_counts = {"lone_first_2048": (1, 2047), "lone_last_2048": (2047, 1)}
+    if name in lone_counts:
+        assert job.counts[0] == lone_counts[name], "%s root counts %s" % (name, job.counts[0])
+
+
+# Cases whose reserved bits and unused beat half are all ones
+PADDED_WITH_ONES = {"n1_ones"}
 
 
-def write_case(directory, name, records):
+def write_case(directory, name, records, revision=model.REVISION_PLAIN):
     rng = random.Random(zlib.crc32(("junk " + name).encode()))
     words = [model.pack_record(record, rng.getrandbits(6)) for record in records]
-    beats = model.words_to_beats(words, rng.getrandbits(model.RECORD_BITS))
+    filler = rng.getrandbits(model.RECORD_BITS)
+    if name in PADDED_WITH_ONES:
+        words = [model.pack_record(record, 0x3F) for record in records]
+        filler = model.RECORD_MASK
+    beats = model.words_to_beats(words, filler)
     job = model.run_job(beats, len(records))
     check_case(name, job)
     estimate = timing.estimate(job)
@@ -379,7 +419,7 @@ def write_case(directory, name, records):
     header = len(records) | int(job.order_error) << 12 | cycles << 16
     lines = [BANNER, "%064x" % header]
     lines += ["%064x" % beat for beat in beats]
-    lines += ["%064x" % word for word in model.expected_words(job)]
+    lines += ["%064x" % word for word in model.expected_words(job, revision)]
     with open(os.path.join(directory, name + ".memh"), "w") as out:
         out.write("\n".join(lines) + "\n")
     return job, estimate, cycles
@@ -388,7 +428,12 @@ def write_case(directory, name, records):
 def main():
     parser = argparse.ArgumentParser(description="Write the bench test cases.")
     parser.add_argument("--out", default=CASE_DIR, help="output directory")
+    parser.add_argument("--revision", type=int, choices=[1, 2], default=1,
+                        help="node format of the expected nodes (2 adds the child counts)")
     args = parser.parse_args()
+    # The bench reads revision 0x01 cases and works out the counts itself
+    if args.revision != model.REVISION_PLAIN and os.path.abspath(args.out) == CASE_DIR:
+        parser.error("revision %d cases go to another directory than %s" % (args.revision, CASE_DIR))
     os.makedirs(args.out, exist_ok=True)
 
     index = ["# generated by model/gen_cases.py; do not edit",
@@ -396,7 +441,7 @@ def main():
     print("%-16s %5s %5s %7s %7s %7s" % ("case", "N", "order", "cycles", "binned", "linear"))
     for name, purpose, make in CASES:
         records = make(case_rng(name))
-        job, estimate, cycles = write_case(args.out, name, records)
+        job, estimate, cycles = write_case(args.out, name, records, args.revision)
         index.append("%-18s %5d  %s" % (name, len(records), purpose))
         print("%-16s %5d %5d %7d %7d %7d" % (name, len(records), int(job.order_error), cycles,
                                              estimate.binned_tasks, estimate.linear_tasks))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,17 +3,20 @@
 # Cross-check of the reference model and the cases
 # ----------------------------------------------------------------------
 
+import filecmp
 import glob
 import itertools
 import math
 import os
 import random
+import subprocess
 import sys
 
 import pytest
 
 import bvh_model as model
 import bvh_timing as timing
+import gen_cases
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_DIR = os.path.join(ROOT, "tests", "cases")
@@ -108,9 +111,10 @@ def other_build(records):
     return nodes, order_error
 
 
-def other_pack(node):
+def other_pack(node, counts=(0, 0)):
     index, left_box, right_box, left_ref, right_ref = node
-    fields = [("0" * 58), "0", format(index, "011b"), format(right_ref, "021b"), format(left_ref, "021b")]
+    fields = [("0" * 36), format(counts[1], "011b"), format(counts[0], "011b"),
+              "0", format(index, "011b"), format(right_ref, "021b"), format(left_ref, "021b")]
     for box in (right_box, left_box):
         fields.append("".join(format(coord, "012b") for coord in reversed(box)))
     text = "".join(fields)
@@ -123,6 +127,24 @@ def as_tuples(nodes):
             for index, node in nodes.items()}
 
 
+# Records under each child, counted from the leaves of the tree alone
+def leaf_counts(nodes, count):
+    if count == 1:
+        return {0: (1, 0)}
+    below = {}
+
+    def records_under(ref):
+        if ref & (1 << 20):
+            return 1
+        index = ref & 0x7FF
+        if index not in below:
+            _, _, _, left_ref, right_ref = nodes[index]
+            below[index] = records_under(left_ref) + records_under(right_ref)
+        return below[index]
+
+    return {index: (records_under(node[3]), records_under(node[4])) for index, node in nodes.items()}
+
+
 # ----------------------------------------------------------------------
 # Random jobs
 # ----------------------------------------------------------------------
@@ -198,6 +220,7 @@ def test_random_jobs_match(seed, count):
     assert job.order_error == order_error
     assert as_tuples(job.nodes) == nodes
     check_structure(job)
+    check_counts(job, nodes)
 
 
 # ----------------------------------------------------------------------
@@ -305,6 +328,76 @@ def test_pack_formats():
     assert other_parse(beats, 9) == [(r.key, r.box, r.prim) for r in records]
 
 
+# ----------------------------------------------------------------------
+# Child counts
+# ----------------------------------------------------------------------
+
+def check_counts(job, nodes):
+    count = len(job.records)
+    assert job.counts == leaf_counts(nodes, count)
+    if count > 1:
+        assert sum(job.counts[0]) == count
+    for index, (left, right) in job.counts.items():
+        assert 1 <= left <= 2047
+        assert (0 if count == 1 else 1) <= right <= 2047
+        assert left + right <= count
+    plain = model.expected_words(job)
+    counted = model.expected_words(job, model.REVISION_COUNTS)
+    for index, (plain_word, word) in enumerate(zip(plain, counted)):
+        assert plain_word >> 198 == 0
+        assert bits(word, 256, 208, 198) == job.counts[index][0]
+        assert bits(word, 256, 219, 209) == job.counts[index][1]
+        assert bits(word, 256, 255, 220) == 0
+        assert word & ~(((1 << 22) - 1) << 198) == plain_word
+        assert word == other_pack(nodes[index], job.counts[index])
+
+
+def test_single_record_counts():
+    job = model.build([model.Record(0x1234, (1, 2, 3, 4, 5, 6), 0xABCDE)])
+    assert job.counts == {0: (1, 0)}
+    word = model.expected_words(job, model.REVISION_COUNTS)[0]
+    assert model.unpack_counts(word) == (1, 0)
+    assert word >> 220 == 0
+    assert model.expected_words(job)[0] >> 198 == 0
+    nodes, _ = other_build([(0x1234, (1, 2, 3, 4, 5, 6), 0xABCDE)])
+    check_counts(job, nodes)
+
+
+# A full-size box alone at one end, 2,047 equal small boxes: the binned
+# root split isolates the full-size box.
+@pytest.mark.parametrize("lone,root", [(0, (1, 2047)), (2047, (2047, 1))])
+def test_largest_counts(lone, root):
+    if lone == 0:
+        keys = [0] + [(1 << 26) + (i << 16) for i in range(2047)]
+    else:
+        keys = [i << 16 for i in range(2047)] + [model.KEY_MASK]
+    boxes = [(100, 100, 100, 110, 110, 110)] * 2048
+    boxes[lone] = (0, 0, 0, 4095, 4095, 4095)
+    records = [model.Record(key, box, 0x100 + i) for i, (key, box) in enumerate(zip(keys, boxes))]
+    job = model.build(records)
+    assert job.splits[0].rule == "sah"
+    assert job.counts[0] == root
+    word = model.expected_words(job, model.REVISION_COUNTS)[0]
+    assert (bits(word, 256, 208, 198), bits(word, 256, 219, 209)) == root
+    nodes, _ = other_build([(r.key, r.box, r.prim) for r in records])
+    check_counts(job, nodes)
+
+
+def test_pack_counts():
+    rng = random.Random(5)
+    for _ in range(200):
+        node = model.Node(rng.randrange(2047), random_box(rng), random_box(rng),
+                          rng.getrandbits(21), rng.getrandbits(21))
+        counts = (rng.randint(1, 2047), rng.randint(0, 2047))
+        word = model.pack_node(node, counts=counts)
+        fields = (node.index, node.left_box, node.right_box, node.left_ref, node.right_ref)
+        assert word == other_pack(fields, counts)
+        assert model.unpack_node(word) == node
+        assert model.unpack_counts(word) == counts
+        assert model.unpack_counts(model.pack_node(node)) == (0, 0)
+        assert model.pack_node(node, last=True, counts=counts) == word | 1 << 197
+
+
 # ----------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------
@@ -347,9 +440,52 @@ def test_case_file(path):
     assert len({prim for _, _, prim in records}) == count
 
     job = model.run_job(beats, count)
+    check_counts(job, nodes)
     assert (header >> 16) & 0xFFFF == min(timing.estimate(job).cycles, 0xFFFF)
 
 
+def test_lone_cases():
+    for name, root in (("lone_first_2048", (1, 2047)), ("lone_last_2048", (2047, 1))):
+        words = read_case(os.path.join(CASE_DIR, name + ".memh"))
+        beats = words[1:1025]
+        nodes, _ = other_build(other_parse(beats, 2048))
+        assert leaf_counts(nodes, 2048)[0] == root
+
+
+def test_padded_single_record():
+    words = read_case(os.path.join(CASE_DIR, "n1_ones.memh"))
+    assert words[0] & 0xFFF == 1
+    assert words[1] == (1 << 256) - 1
+    assert words[2] == other_pack((0, (4095,) * 6, (0,) * 6, (1 << 21) - 1, 0))
+
+
+# The committed cases come from the generator unchanged
+def test_cases_regenerate(tmp_path):
+    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
+                   check=True, stdout=subprocess.DEVNULL)
+    names = sorted(os.path.basename(path) for path in case_files()) + ["index.txt"]
+    match, mismatch, errors = filecmp.cmpfiles(CASE_DIR, str(tmp_path), names, shallow=False)
+    assert mismatch == [] and errors == []
+    assert sorted(match) == sorted(names)
+
+
+# Revision 0x02 files differ from the committed ones in the count fields alone
+@pytest.mark.parametrize("name", ["n1_ones", "n2", "n100", "lone_first_2048", "lone_last_2048"])
+def test_revision_two_case(tmp_path, name):
+    make = next(make for case_name, _, make in gen_cases.CASES if case_name == name)
+    gen_cases.write_case(str(tmp_path), name, make(gen_cases.case_rng(name)), model.REVISION_COUNTS)
+    words = read_case(os.path.join(str(tmp_path), name + ".memh"))
+    plain = read_case(os.path.join(CASE_DIR, name + ".memh"))
+    count = words[0] & 0xFFF
+    beats = words[1:1 + math.ceil(count / 2)]
+    expected = words[1 + len(beats):]
+    assert words[:1 + len(beats)] == plain[:1 + len(beats)]
+    nodes, _ = other_build(other_parse(beats, count))
+    counts = leaf_counts(nodes, count)
+    assert expected == [other_pack(nodes[index], counts[index]) for index in sorted(nodes)]
+    assert [word & ~(((1 << 22) - 1) << 198) for word in expected] == plain[1 + len(beats):]
+
+
 # ----------------------------------------------------------------------
 # Job time estimate
 # ----------------------------------------------------------------------
--- a/tb/kenitra_bvh_tb.sv
+++ b/tb/kenitra_bvh_tb.sv
@@ -36,6 +36,9 @@ module kenitra_bvh_tb;
   localparam int NEVER        = 32'h3FFF_FFFF;
   localparam int FLAG_BIT     = 197;
 
+  // Node format revision 0x02 adds the child counts to every node
+  localparam logic [31:0] ID_BASE = 32'h4B42_0200;
+
   // ====================================================================
   // Ports and design
   // ====================================================================
@@ -182,6 +185,7 @@ module kenitra_bvh_tb;
   logic [255:0] case_word [CASE_WORDS];
   logic [255:0] file_word [CASE_WORDS];
   string        case_name;
+  string        case_dir = "tests/cases";
   int           case_records;
   int           case_beats;
   int           case_nodes;
@@ -194,7 +198,7 @@ module kenitra_bvh_tb;
     string path;
     int    handle;
     int    words;
-    path   = {"tests/cases/", name, ".memh"};
+    path   = {case_dir, "/", name, ".memh"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail({"case file missing: ", path});
@@ -765,6 +769,86 @@ module kenitra_bvh_tb;
     end
   endtask
 
+  // Child counts from the expected tree. A node covers records [f, l], and
+  // an internal left child has index s-1 where the right range starts at s
+  // (Kenitra-BVH interface, section 7), so s follows from the left
+  // reference and the right reference must agree with it.
+  int count_left [MAX_RECORDS];
+  int count_right [MAX_RECORDS];
+  int count_largest [2];
+  int counts_checked;
+
+  task automatic derive_counts();
+    logic [255:0] node;
+    int           first [$];
+    int           last [$];
+    int           index [$];
+    int           f;
+    int           l;
+    int           i;
+    int           s;
+    int           visited;
+    if (case_records == 1) begin
+      count_left[0]  = 1;
+      count_right[0] = 0;
+      return;
+    end
+    first.push_back(0);
+    last.push_back(case_records - 1);
+    index.push_back(0);
+    visited = 0;
+    while (first.size() > 0 && visited < case_nodes) begin
+      f    = first.pop_back();
+      l    = last.pop_back();
+      i    = index.pop_back();
+      node = case_word[1 + case_beats + i];
+      s    = node[164] ? f + 1 : int'(node[154:144]) + 1;
+      if (s <= f || s > l || (node[185] ? s != l : int'(node[175:165]) != s)) begin
+        fail($sformatf("case %s: expected node %0d breaks the index rule for records %0d to %0d", case_name, i, f, l));
+        finish_run();
+      end
+      count_left[i]  = s - f;
+      count_right[i] = l - s + 1;
+      visited++;
+      if (!node[164]) begin
+        first.push_back(f);
+        last.push_back(s - 1);
+        index.push_back(s - 1);
+      end
+      if (!node[185]) begin
+        first.push_back(s);
+        last.push_back(l);
+        index.push_back(s);
+      end
+    end
+    if (visited != case_nodes || first.size() != 0) begin
+      fail($sformatf("case %s: expected tree reaches %0d of %0d nodes", case_name, visited, case_nodes));
+      finish_run();
+    end
+  endtask
+
+  // Counts and zero bits of a revision 0x02 node
+  task automatic check_counts(input logic [255:0] node, input int index);
+    if (node[255:220] != '0) begin
+      fail($sformatf("node bits 255:220 not zero: %h", node[255:220]));
+    end
+    if (index >= case_nodes) begin
+      return;
+    end
+    if (int'(node[208:198]) != count_left[index] || int'(node[219:209]) != count_right[index]) begin
+      fail($sformatf("case %s: node %0d child counts %0d and %0d, expected %0d and %0d",
+                     case_name, index, node[208:198], node[219:209], count_left[index], count_right[index]));
+      return;
+    end
+    counts_checked++;
+    if (count_left[index] > count_largest[0]) begin
+      count_largest[0] = count_left[index];
+    end
+    if (count_right[index] > count_largest[1]) begin
+      count_largest[1] = count_right[index];
+    end
+  endtask
+
   task automatic clear_after_reset();
     clear_job();
     exp_busy       = 1'b0;
@@ -870,13 +954,12 @@ module kenitra_bvh_tb;
     mask            = '1;
     mask[FLAG_BIT]  = 1'b0;
     index           = int'(node[196:186]);
+    mask[219:198]   = '0;
     if (!job_out_open) begin
       fail($sformatf("node sent with no job running: %s", node_text(node)));
       return;
     end
-    if (node[255:198] != '0) begin
-      fail($sformatf("node bits 255:198 not zero: %h", node[255:198]));
-    end
+    check_counts(node, index);
     if (index >= case_nodes) begin
       fail($sformatf("case %s: node index %0d beyond %0d nodes", case_name, index, case_nodes));
     end else if (node_seen[index]) begin
@@ -1076,6 +1159,7 @@ module kenitra_bvh_tb;
   task automatic start_job(input int hold = 0, input bit write_count = 1'b1);
     clear_job();
     owe_leaves();
+    derive_counts();
     if (write_count) begin
       reg_write_value(ADDR_JOB_COUNT, 32'(case_records), hold);
       exp_job_count = 12'(case_records);
@@ -1262,7 +1346,7 @@ module kenitra_bvh_tb;
   task automatic test_workload();
     int cycles;
     begin_test(8000);
-    expect_register(ADDR_ID, 32'h4B42_0100, 32'hFFFF_FF00, "ID");
+    expect_register(ADDR_ID, ID_BASE, 32'hFFFF_FF00, "ID");
     run_case("workload_2048");
     check_job_time(cycles);
     $display("FIGURE job_cycles %0d", cycles);
@@ -1274,6 +1358,7 @@ module kenitra_bvh_tb;
   task automatic test_small();
     begin_test(4000);
     run_cases('{"n1", "n2", "n3_r1", "n20", "n64", "n65", "n100", "n1"});
+    run_case("n1_ones");
     in_gap_percent    = 30;
     out_stall_percent = 20;
     out_stall_longest = 6;
@@ -1308,7 +1393,7 @@ module kenitra_bvh_tb;
     // State after reset
     reg_read_value(ADDR_ID, value);
     lanes = int'(value[7:0]);
-    if (value[31:8] != 24'h4B4201 || lanes < 4 || lanes > 8) begin
+    if (value[31:8] != ID_BASE[31:8] || lanes < 4 || lanes > 8) begin
       fail($sformatf("ID reads %h", value));
     end
     $display("ID %h, LANES %0d", value, lanes);
@@ -1342,7 +1427,7 @@ module kenitra_bvh_tb;
     reg_write_value(ADDR_NODE_COUNT, 32'hFFFF_FFFF);
     reg_write_value(ADDR_MBIST, 32'hFFFF_FFFF);
     reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
-    expect_register(ADDR_ID, {24'h4B4201, 8'(lanes)}, '1, "ID after write");
+    expect_register(ADDR_ID, {ID_BASE[31:8], 8'(lanes)}, '1, "ID after write");
     expect_register(ADDR_JOB_CYCLES, '0, '1, "JOB_CYCLES after write");
     expect_register(ADDR_SPLIT_MAX, '0, '1, "SPLIT_MAX after write");
     expect_register(ADDR_NODE_COUNT, '0, '1, "NODE_COUNT after write");
@@ -1613,7 +1698,7 @@ module kenitra_bvh_tb;
 
     // An access in the first cycle after the reset ends
     apply_reset(1);
-    expect_register(ADDR_ID, 32'h4B42_0100, 32'hFFFF_FF00, "read in the first cycle after a reset");
+    expect_register(ADDR_ID, ID_BASE, 32'hFFFF_FF00, "read in the first cycle after a reset");
     if (last_request_edge != reset_r0 + 2) begin
       fail($sformatf("first access after reset sampled at edge %0d, R2 is %0d", last_request_edge, reset_r0 + 2));
     end
@@ -1800,7 +1885,7 @@ module kenitra_bvh_tb;
     int    depth;
     int    handle;
     int    first;
-    path   = "tests/cases/bist_map.txt";
+    path   = {case_dir, "/bist_map.txt"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail({"map table missing: ", path});
@@ -2411,6 +2496,13 @@ module kenitra_bvh_tb;
     run_case("workload_2048");
     check_job_time(cycles);
     $display("workload_2048 after the generated jobs: %0d cycles", cycles);
+
+    // Root children of 1 and 2,047 records, both ways round
+    run_cases('{"lone_first_2048", "lone_last_2048"});
+    if (count_largest[0] != 2047 || count_largest[1] != 2047) begin
+      fail($sformatf("largest child counts checked %0d and %0d, expected 2047 on both sides",
+                     count_largest[0], count_largest[1]));
+    end
     print_split_figure();
   endtask
 
@@ -2429,6 +2521,9 @@ module kenitra_bvh_tb;
     watchdog_cycles   = 1000;
     seed              = 1;
     void'($value$plusargs("seed=%d", seed));
+
+    // The ECO's copy of the sources holds its own cases
+    void'($value$plusargs("cases=%s", case_dir));
     random_state      = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) begin
       random_state = 1;
@@ -2462,6 +2557,8 @@ module kenitra_bvh_tb;
     out_hold           = 1'b0;
     mbist_allowed      = 1'b0;
     split_worst        = 0;
+    counts_checked     = 0;
+    count_largest      = '{0, 0};
     case_beats         = 0;
     case_nodes         = 0;
     case_records       = 0;
@@ -2496,6 +2593,8 @@ module kenitra_bvh_tb;
 
   task automatic end_test();
     repeat (10) @(negedge clk);
+    $display("child counts checked on %0d nodes, largest %0d left and %0d right",
+             counts_checked, count_largest[0], count_largest[1]);
     $display("test %s finished at cycle %0d", test_name, cycle);
     finish_run();
   endtask
