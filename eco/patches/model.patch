--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -387,6 +387,21 @@
     return [16 * ni + 8 * coset for ni in n]
 
 
+# counters
+
+COUNT_MAX = 0xFFFFFFFF
+
+
+def count_wrapping(count, events=1):
+    """TILES_IN, TILES_OUT, the stall counters and STEP_COUNT after events: they wrap at 2^32."""
+    return (count + events) & COUNT_MAX
+
+
+def count_saturating(count, events=1):
+    """PIX_ERRORS and LOCKED_WRITES after events: from release 1.3.1 they stop at 0xFFFFFFFF."""
+    return min(count + events, COUNT_MAX)
+
+
 # block level
 
 @dataclass
@@ -411,10 +426,13 @@
     return error or (bit and not clear)
 
 
-def run_block(beats, table, clears=()):
+def run_block(beats, table, clears=(), start=None):
     """Tiles that leave the block for a stream of (data, tag, last) beats. A clear of PIX_LAST_ERROR lands
-    in the step of each beat index in clears, and index len(beats) clears after the stream."""
+    in the step of each beat index in clears, and index len(beats) clears after the stream. The counters and
+    PIX_LAST_ERROR go on from start, a BlockResult such as a preload leaves, or from zero as after a core reset."""
     result = BlockResult([], 0, 0, [0] * len(table))
+    if start is not None:
+        result = BlockResult([], start.tiles_in, start.pix_last_errors, list(start.step_counts), start.pix_last_error)
     current = []
     tag = 0
     dropping = False
@@ -433,15 +451,15 @@
             if last:
                 tile = encode_tile(current, table)
                 result.tiles.append(OutputTile(tag, tile.step, tile.length, tile.words))
-                result.tiles_in += 1
-                result.step_counts[tile.step] += 1
+                result.tiles_in = count_wrapping(result.tiles_in)
+                result.step_counts[tile.step] = count_wrapping(result.step_counts[tile.step])
             else:
-                result.pix_last_errors += 1
+                result.pix_last_errors = count_saturating(result.pix_last_errors)
                 error_steps.add(index)
                 dropping = True
             current = []
         elif last:
-            result.pix_last_errors += 1
+            result.pix_last_errors = count_saturating(result.pix_last_errors)
             error_steps.add(index)
             current = []
 
@@ -450,6 +468,32 @@
     return result
 
 
+# ring side
+
+STATUS_OK = 0x01
+STATUS_LOCKED = 0x03
+
+
+@dataclass
+class RingRegisters:
+    """The step table and LOCKED_WRITES, which only a ring reset restores."""
+    programmed: list = field(default_factory=lambda: list(DEFAULT_PROGRAMMED))
+    locked_writes: int = 0
+
+    def write_step(self, index, value, locked):
+        """Status of a write to STEP[index]. While the table is locked (ENABLE set, or the core not idle) the write
+        is dropped and counted in LOCKED_WRITES."""
+        if locked:
+            self.locked_writes = count_saturating(self.locked_writes)
+            return STATUS_LOCKED
+        self.programmed[index] = Step.from_register(value)
+        return STATUS_OK
+
+    def ring_reset(self):
+        self.programmed = list(DEFAULT_PROGRAMMED[:len(self.programmed)])
+        self.locked_writes = 0
+
+
 # bound checks
 
 def coordinate_candidates(y):
--- a/model/test_fbc_model.py
+++ b/model/test_fbc_model.py
@@ -253,6 +253,64 @@
     assert fbc.run_block(early + kept, table, clears={0}).pix_last_error
 
 
+def test_counter_limits():
+    assert fbc.count_wrapping(0x7FFFFFFF) == 0x80000000
+    assert fbc.count_wrapping(fbc.COUNT_MAX) == 0
+    assert fbc.count_saturating(0x7FFFFFFF) == 0x80000000
+    assert fbc.count_saturating(0xFFFFFFFE) == fbc.COUNT_MAX
+    assert fbc.count_saturating(fbc.COUNT_MAX) == fbc.COUNT_MAX
+    assert fbc.count_saturating(0xFFFFFFFE, 3) == fbc.COUNT_MAX
+
+
+def test_pix_errors_saturate():
+    table = fbc.default_table(5)
+    beats = image_beats(lambda x, y: (x * 16, y * 16, 0, 255))
+    early = [(beats[0], 0x000C01, True)]
+    kept = [(data, 0x000C02 if i == 0 else 0, i == 63) for i, data in enumerate(beats)]
+    step = fbc.encode_tile(beats, table).step
+
+    # across bit 31, every counter alike
+    preload = fbc.BlockResult([], 0x7FFFFFFF, 0x7FFFFFFF, [0x7FFFFFFF] * len(table))
+    result = fbc.run_block(early + kept, table, start=preload)
+    assert result.tiles_in == 0x80000000 and result.pix_last_errors == 0x80000000
+    assert result.step_counts[step] == 0x80000000
+
+    # PIX_ERRORS stops at its maximum while TILES_IN and STEP_COUNT wrap
+    preload = fbc.BlockResult([], fbc.COUNT_MAX, 0xFFFFFFFE, [fbc.COUNT_MAX] * len(table))
+    first = fbc.run_block(early + kept, table, start=preload)
+    assert first.pix_last_errors == fbc.COUNT_MAX and first.pix_last_error
+    assert first.tiles_in == 0 and first.step_counts[step] == 0
+    assert [tile.tag for tile in first.tiles] == [0x000C02]
+
+    # a clear leaves the count, and another error sets PIX_LAST_ERROR and is discarded as before
+    cleared = fbc.run_block([], table, clears={0}, start=first)
+    assert not cleared.pix_last_error and cleared.pix_last_errors == fbc.COUNT_MAX
+    second = fbc.run_block(early, table, start=cleared)
+    assert second.pix_last_errors == fbc.COUNT_MAX and second.pix_last_error
+    assert second.tiles == [] and second.tiles_in == 0
+
+    # a core reset starts from zero
+    assert fbc.run_block(early, table).pix_last_errors == 1
+
+
+def test_locked_writes_saturate():
+    value = fbc.Step(16, 1, 1, 1).register()
+    ring = fbc.RingRegisters(locked_writes=0x7FFFFFFF)
+    assert ring.write_step(0, value, locked=True) == fbc.STATUS_LOCKED
+    assert ring.locked_writes == 0x80000000
+
+    ring.locked_writes = 0xFFFFFFFE
+    for _ in range(2):
+        assert ring.write_step(0, value, locked=True) == fbc.STATUS_LOCKED
+        assert ring.locked_writes == fbc.COUNT_MAX
+    assert ring.programmed == list(fbc.DEFAULT_PROGRAMMED)
+
+    ring.ring_reset()
+    assert ring.locked_writes == 0
+    assert ring.write_step(0, value, locked=False) == fbc.STATUS_OK
+    assert ring.programmed[0] == fbc.Step(16, 1, 1, 1) and ring.locked_writes == 0
+
+
 def test_registers():
     assert fbc.COARSEST.register() == 0x00000001
     assert fbc.DEFAULT_PROGRAMMED[0].register() == 0x00032380
