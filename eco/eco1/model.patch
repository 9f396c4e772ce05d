--- a/model/ttd_model.py
+++ b/model/ttd_model.py
@@ -44,6 +44,17 @@
 Config.__doc__ = "Lane configuration: D 0..127, F 0..1023, coefficient I and Q, enable."
 ZERO_CONFIG = Config(0, 0, 0, 0, 0)
 
+CaptureResult = namedtuple("CaptureResult", "reference feedback taken invalid timeout end")
+CaptureResult.__doc__ = """Capture outcome.
+
+reference  reference window (512, 2)
+feedback   feedback window (512, 2), or None unless the capture is valid
+taken      the feedback words taken, at window addresses 0 up (n, 2, 2)
+invalid    OBS_STATUS.invalid
+timeout    OBS_STATUS.timeout
+end        the clk_half cycle in which the feedback window closed
+"""
+
 AlignResult = namedtuple("AlignResult", "position adaptive converged window history shift")
 AlignResult.__doc__ = """Aligner outcome.
 
@@ -57,6 +68,7 @@
 
 WINDOW_WORDS = 256
 WINDOW_SAMPLES = 512
+TIMEOUT_CYCLES = 4096
 CORR_LAGS = 32
 CORR_LENGTH = 480
 ALIGN_FIRST = 16
@@ -266,23 +278,42 @@
 
 # observation path
 
-def capture(read_words, fifo_words, offset, start=0):
-    """Reference and feedback windows (512, 2) each.
+def capture(read_words, fifo_words, offset, start=0, cut=None):
+    """Reference and feedback windows of one start.
 
     read_words: the selected lane's rd_data per clk_half cycle.
     fifo_words: list of (cycle, word) popped from the observation FIFO after
     the flush of this start.
-    The reference window takes the 256 words read in cycles start+1 onwards,
-    the feedback window the first 256 words popped in or after cycle
-    start+1+offset.  Returns None for the feedback window if too few words.
+    cut: the cycle in which the read side first sees an overflow or a
+    write-side reset, if any.
+    The reference window takes the 256 words read in cycles start+1 onwards.
+    The feedback window opens in cycle W = start+1+offset and takes the first
+    256 words popped from W on.  If it has not taken its 256th word by cycle
+    T = W+4095, it times out in T.  A cut closes it in its own cycle and marks
+    the capture invalid; a cut in T comes with the time-out.  A closing window
+    takes the word popped in its last cycle.  Returns CaptureResult.
     """
     read_words = np.asarray(read_words, np.int64)
     first = start + 1
     reference = read_words[first:first + WINDOW_WORDS].reshape(-1, 2)
-    taken = [word for cycle, word in fifo_words if cycle >= first + offset][:WINDOW_WORDS]
-    if len(taken) < WINDOW_WORDS:
-        return reference, None
-    return reference, np.asarray(taken, np.int64).reshape(-1, 2)
+    opened = first + offset
+    expiry = opened + TIMEOUT_CYCLES - 1
+    closing = expiry if cut is None or cut < opened else min(cut, expiry)
+    taken = []
+    end = closing
+    for cycle, word in fifo_words:
+        if opened <= cycle <= closing:
+            taken.append(np.asarray(word, np.int64))
+            if len(taken) == WINDOW_WORDS:
+                end = cycle
+                break
+    full = len(taken) == WINDOW_WORDS
+    cut_in_window = cut is not None and opened <= cut <= end
+    timeout = not full and closing == expiry
+    invalid = timeout or cut_in_window
+    taken = np.asarray(taken, np.int64).reshape(-1, 2, 2)
+    feedback = taken.reshape(-1, 2) if full and not invalid else None
+    return CaptureResult(reference, feedback, taken, invalid, timeout, end)
 
 
 def csgn(a):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -164,7 +164,39 @@
     assert not misses, "position off by more than 16/1024 (taps, P, expected): %s" % misses
 
 
-CHECKS = [check_farrow_delay, check_halfband, check_lane, check_correlator, check_aligner]
+def check_capture_timeout():
+    read = np.arange(300 * 4, dtype=np.int64).reshape(300, 2, 2)
+    words = [np.full((2, 2), n, np.int64) for n in range(300)]
+    start, offset = 5, 40
+    opened = start + 1 + offset
+    expiry = opened + 4095
+
+    # three words before W, 255 from W on, and the 256th in T - 1, T or T + 1
+    for late in (-1, 0, 1):
+        popped = [(opened - 3 + n, words[n]) for n in range(258)] + [(expiry + late, words[299])]
+        result = tm.capture(read, popped, offset, start)
+        assert result.timeout == (late > 0) and result.invalid == (late > 0), late
+        assert result.end == (expiry if late > 0 else expiry + late), (late, result.end)
+        assert len(result.taken) == (255 if late > 0 else 256), late
+        assert np.array_equal(result.taken[0], words[3]) and np.array_equal(result.taken[254], words[257])
+        assert (result.feedback is None) == (late > 0)
+        if late <= 0:
+            assert np.array_equal(result.feedback[510:], words[299])
+    assert np.array_equal(result.reference, read[start + 1:start + 257].reshape(-1, 2))
+
+    # no feedback at all, and a cut before T, in T and after T
+    popped = [(opened + n, words[n]) for n in range(100)]
+    result = tm.capture(read, popped, offset, start)
+    assert result.timeout and result.invalid and result.end == expiry and len(result.taken) == 100
+    for cut, timeout, count in ((opened + 50, False, 51), (expiry - 1, False, 100), (expiry, True, 100),
+                                (expiry + 1, True, 100), (opened - 1, True, 100)):
+        result = tm.capture(read, popped, offset, start, cut)
+        assert result.invalid and result.timeout == timeout and len(result.taken) == count, cut
+    result = tm.capture(read, [], offset, start)
+    assert result.timeout and len(result.taken) == 0 and result.end == expiry
+
+
+CHECKS = [check_farrow_delay, check_halfband, check_lane, check_correlator, check_aligner, check_capture_timeout]
 
 
 def main():
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -842,7 +842,56 @@
     return b
 
 
-RUNS = [workload, delays, steps, updates, resets_dac, resets_obs, resets_other, clock_stop, observe]
+TIMEOUT_CONFIGS = [DISABLED, config(9, 900, trim(0.8, -60)), config(37, 300, trim(1.0, 120)), DISABLED,
+                   DISABLED, DISABLED, DISABLED, DISABLED]
+
+
+def timeout():
+    b = Builder("timeout")
+    b.params[P_LOOP_LANE] = 2
+    b.params[P_OBS_SOURCE] = OBS_PATTERN
+    b.params[P_PATH_COS], b.params[P_PATH_SIN] = path_coefficients()
+    b.params[P_LOOP_DELAY] = LOOP_DELAY
+    b.params[P_OBS_CTRL] = obs_ctrl(2, True)
+    b.params[P_OBS_TOL] = OBS_TOL
+    b.params[P_POS_TOL] = position_tolerance(TIMEOUT_CONFIGS[2])
+    b.params[P_RESIDUAL] = 12
+    first = b.epoch(1500, [(0, 1440)], TIMEOUT_CONFIGS)
+    second = b.epoch(4000, [(0, 3940)], TIMEOUT_CONFIGS)
+    b.program_all(TIMEOUT_CONFIGS)
+    b.start(first)
+    b.wait_q(60)
+    b.call(1)
+    b.end()
+    b.call(2)
+    b.start(second)
+    b.wait_q(60)
+    b.call(3)
+    b.end()
+    b.call(4)
+    return b
+
+
+EDGE_CONFIGS = [DISABLED, DISABLED, DISABLED, DISABLED, config(50, 700, trim(0.9, -30)), DISABLED,
+                config(118, 20, trim(1.0, 10)), DISABLED]
+
+
+def timeout_edges():
+    b = Builder("timeout_edges")
+    b.params[P_OBS_SOURCE] = OBS_PATTERN
+    b.params[P_OBS_CTRL] = obs_ctrl(4, False)
+    epoch = b.epoch(9000, [(0, 8940)], EDGE_CONFIGS)
+    b.program_all(EDGE_CONFIGS)
+    b.start(epoch)
+    b.wait_q(60)
+    b.call(1)
+    b.end()
+    b.call(2)
+    return b
+
+
+RUNS = [workload, delays, steps, updates, resets_dac, resets_obs, resets_other, clock_stop, observe,
+        timeout, timeout_edges]
 
 
 def main(argv):
