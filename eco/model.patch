diff -ru a/model/pensford_model.py b/model/pensford_model.py
--- a/model/pensford_model.py
+++ b/model/pensford_model.py
@@ -122,6 +122,10 @@
     return energy >> 25
 
 
+def clips(sum_value):
+    return not -(1 << 15) <= rnd(sum_value, 12) < 1 << 15
+
+
 class ForwardPath:
     def __init__(self, num_branches):
         self.num_branches = num_branches
@@ -130,10 +134,13 @@
     def reset(self):
         self.samples = [(0, 0)] * DELAY_DEPTH
         self.bins = [0] * DELAY_DEPTH
+        self.clipped = False
 
+    # clipped tells whether the last beat was saturated, which sets OUT_CLIP
     def step(self, sample, tables, taps, delays, page, bypass):
         self.samples = [sample] + self.samples[:-1]
         self.bins = [envelope_bin(envelope(sample))] + self.bins[:-1]
+        self.clipped = False
         if bypass:
             return sample
 
@@ -146,6 +153,7 @@
             sum_re += xi * gi - xq * gq
             sum_im += xi * gq + xq * gi
 
+        self.clipped = clips(sum_re) or clips(sum_im)
         return (sat(rnd(sum_re, 12), 16), sat(rnd(sum_im, 12), 16))
 
 
@@ -158,6 +166,61 @@
 
 
 # --------------------------------------------------------------------------
+#  Identification and status flags
+# --------------------------------------------------------------------------
+
+ID_BASE             = 0x50440200
+STATUS_DIAG_LOW     = 5
+STATUS_LOG_OVERFLOW = 6
+STATUS_OUT_CLIP     = 7
+FORWARD_LATENCY     = 16
+CLIP_SET_DELAY      = 12
+
+
+def id_value(num_branches):
+    return ID_BASE + num_branches
+
+
+class StickyFlag:
+    def __init__(self, bit):
+        self.bit = bit
+        self.value = 0
+
+    # One clk edge. A set in the cycle of the clearing write wins.
+    def edge(self, set_event=False, write_data=None):
+        if write_data is not None and write_data >> self.bit & 1:
+            self.value = 0
+        if set_event:
+            self.value = 1
+
+    def core_reset(self):
+        self.value = 0
+
+    def apb_reset(self):
+        pass
+
+
+def out_clip_trace(edges, clip_beats, status_writes=None, core_resets=(), apb_resets=()):
+    # Flag after each clk edge 0 .. edges - 1. clip_beats holds the edges that
+    # sample a clipping input beat, status_writes maps the edge at which a
+    # STATUS write lands to its data, and core_resets the edges at which the
+    # synchronous core reset is active.
+    status_writes = status_writes or {}
+    set_edges = {beat + CLIP_SET_DELAY for beat in clip_beats}
+    flag = StickyFlag(STATUS_OUT_CLIP)
+    trace = []
+    for edge in range(edges):
+        if edge in core_resets:
+            flag.core_reset()
+        else:
+            flag.edge(edge in set_edges, status_writes.get(edge))
+        if edge in apb_resets:
+            flag.apb_reset()
+        trace.append(flag.value)
+    return trace
+
+
+# --------------------------------------------------------------------------
 #  Regressor
 # --------------------------------------------------------------------------
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -332,6 +332,80 @@
 
 
 # --------------------------------------------------------------------------
+#  Output clip flag and ID
+# --------------------------------------------------------------------------
+
+def one_beat_clips(sample, gain, bypass=0):
+    tables = [[model.pack_gain(gain)] * 64] + [[0] * 64 for _ in range(3)]
+    path = model.ForwardPath(4)
+    out = path.step(sample, tables, (0,) * 4, (0,) * 4, 0, bypass)
+    return path.clipped, out
+
+
+def test_id_reads_revision_2():
+    assert model.id_value(4) == 0x50440204
+    assert [model.id_value(k) >> 8 & 0xFF for k in (4, 5, 6)] == [2, 2, 2]
+
+
+def test_clip_edges_of_each_component():
+    # the rounding constant alone carries 16386 x 8191 over 32767
+    assert one_beat_clips((16386, 0), (8191, 0)) == (True, (32767, 0))
+    assert one_beat_clips((16385, 0), (8191, 0)) == (False, (32766, 0))
+    assert one_beat_clips((0, -16387), (8191, 0)) == (True, (0, -32768))
+    assert one_beat_clips((0, -16386), (8191, 0)) == (False, (0, -32768))
+    assert one_beat_clips((-16387, 0), (0, 8191))[0]
+    assert one_beat_clips((32767, -32768), (8191, 8191))[0]
+    assert one_beat_clips((0, 0), (8191, 8191)) == (False, (0, 0))
+
+
+def test_bypass_never_clips():
+    for sample in ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)):
+        assert one_beat_clips(sample, (8191, 8191), bypass=1) == (False, sample)
+
+
+def test_clip_is_bits_33_to_27_of_the_sum():
+    rng = random.Random(31)
+    edges = [k << 27 for k in (-2, -1, 1)] + [(k << 27) - 2048 for k in (-1, 1)]
+    sums = [e + d for e in edges for d in range(-3, 4)]
+    sums += [rng.randint(-(1 << 32), (1 << 32) - 2049) for _ in range(3000)]
+    for total in sums:
+        top = (total + 2048) >> 27 & 0x7F
+        assert model.clips(total) == (top not in (0, 0x7F)), total
+
+
+def test_out_clip_sets_four_edges_before_the_output():
+    beat = 20
+    trace = model.out_clip_trace(60, [beat])
+    first = trace.index(1)
+    assert first == beat + 12
+    assert first == beat + model.FORWARD_LATENCY - 4
+    assert trace[first:] == [1] * (60 - first)
+
+
+@pytest.mark.parametrize("offset, kept", [(-1, 1), (0, 1), (1, 0)])
+def test_out_clip_clear_against_set(offset, kept):
+    beat = 10
+    landing = beat + model.CLIP_SET_DELAY + offset
+    trace = model.out_clip_trace(50, [beat], {landing: 0x80})
+    assert trace[-1] == kept
+
+
+def test_out_clip_is_write_one_to_clear():
+    trace = model.out_clip_trace(40, [0], {20: 0x00, 22: 0x60, 24: 0xFF7F})
+    assert trace[-1] == 1
+    trace = model.out_clip_trace(40, [0], {20: 0x80})
+    assert trace[19:22] == [1, 0, 0]
+
+
+def test_out_clip_resets():
+    assert model.out_clip_trace(40, [0], apb_resets=range(20, 26))[-1] == 1
+    trace = model.out_clip_trace(40, [0], core_resets=range(20, 26))
+    assert trace[19] == 1 and trace[20:] == [0] * 20
+    assert model.out_clip_trace(40, [10], core_resets=range(20, 26))[-1] == 0
+    assert model.out_clip_trace(40, [15], core_resets=range(20, 26))[-1] == 1
+
+
+# --------------------------------------------------------------------------
 #  Regressor and replay
 # --------------------------------------------------------------------------
 
