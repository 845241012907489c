diff -ru a/model/bpe_model.py b/model/bpe_model.py
--- a/model/bpe_model.py
+++ b/model/bpe_model.py
@@ -14,6 +14,10 @@
 ANGLE_BITS = 20
 CORDIC_BITS = 22
 CORDIC_STEPS = 14
+APP_TIMEOUT_INDEX = 0x0E
+APP_TIMEOUT_RESET = 31
+APP_TIMEOUT_MASK = 0x1F
+WATCHDOG_STEP = 128
 
 QUADRANT_POINTS = ((1, 1), (-1, 1), (-1, -1), (1, -1))
 
@@ -292,6 +296,51 @@
             for word in llr_beats_in]
 
 
+# APP watchdog
+def app_timeout_written(wdata):
+    """Value that APP_TIMEOUT keeps from a register write, bits 4:0."""
+    if not 0 <= wdata < 1 << 32:
+        raise ValueError("a register write is a 32-bit word")
+    return wdata & APP_TIMEOUT_MASK
+
+
+def watchdog_limit(timeout=APP_TIMEOUT_RESET):
+    """Cycles without a matching APP beat after which an open pass is abandoned."""
+    if not 0 <= timeout <= APP_TIMEOUT_MASK:
+        raise ValueError(f"APP_TIMEOUT {timeout} is outside 0 to {APP_TIMEOUT_MASK}")
+    return WATCHDOG_STEP * (timeout + 1)
+
+
+def watchdog_abandon(start, matches=(), writes=(), timeout=APP_TIMEOUT_RESET, close=None):
+    """Edge on which the watchdog abandons a pass that starts on edge start, or None.
+
+    matches are the edges on which matching APP beats are accepted and taken at
+    once, and each restarts the count two edges later. writes are (edge, wdata) pairs of
+    APP_TIMEOUT writes, the register holding the new value from that edge, and
+    timeout is its value before them. close is the edge of the pass's TLAST beat,
+    after which the pass is closed and None is returned.
+    """
+    accepted = {edge for edge in matches if edge >= start}
+    if close is not None:
+        accepted.add(close)
+    pending = sorted(writes)
+    last_event = max([start, *accepted, *(edge for edge, _ in pending)])
+    value = timeout
+    restart = start
+
+    # cycle k lies between edges k and k + 1
+    for k in range(start, last_event + watchdog_limit(APP_TIMEOUT_MASK) + 2):
+        while pending and pending[0][0] <= k:
+            value = app_timeout_written(pending.pop(0)[1])
+        if close is not None and k > close:
+            return None
+        if k - 1 in accepted:
+            restart = k + 1
+        elif k - restart >= watchdog_limit(value) - 1:
+            return k + 1
+    return None
+
+
 # whole burst
 @dataclass
 class BurstResult:
