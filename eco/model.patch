--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -403,16 +403,24 @@
     tiles_in: int
     pix_last_errors: int
     step_counts: list
+    pix_last_error: bool = False
 
 
-def run_block(beats, table):
-    """Tiles that leave the block for a stream of (data, tag, last) beats."""
+def pix_last_error_next(bit, error, clear):
+    """STATUS.PIX_LAST_ERROR after one step: an error wins over a clear from the ring in the same step."""
+    return error or (bit and not clear)
+
+
+def run_block(beats, table, clears=()):
+    """Tiles that leave the block for a stream of (data, tag, last) beats. A clear of PIX_LAST_ERROR lands
+    in the step of each beat index in clears, and index len(beats) clears after the stream."""
     result = BlockResult([], 0, 0, [0] * len(table))
     current = []
     tag = 0
     dropping = False
+    error_steps = set()
 
-    for data, beat_tag, last in beats:
+    for index, (data, beat_tag, last) in enumerate(beats):
         if dropping:
             dropping = not last
             continue
@@ -429,12 +437,16 @@
                 result.step_counts[tile.step] += 1
             else:
                 result.pix_last_errors += 1
+                error_steps.add(index)
                 dropping = True
             current = []
         elif last:
             result.pix_last_errors += 1
+            error_steps.add(index)
             current = []
 
+    for index in range(len(beats) + 1):
+        result.pix_last_error = pix_last_error_next(result.pix_last_error, index in error_steps, index in clears)
     return result
 
 
--- a/model/test_fbc_model.py
+++ b/model/test_fbc_model.py
@@ -233,6 +233,26 @@
         assert tile.words == fbc.encode_tile(beats, table).words
 
 
+def test_pix_last_error_clear():
+    assert fbc.pix_last_error_next(False, True, True)
+    assert fbc.pix_last_error_next(True, False, False)
+    assert not fbc.pix_last_error_next(True, False, True)
+
+    table = fbc.default_table(5)
+    beats = image_beats(lambda x, y: (x * 16, y * 16, 0, 255))
+    early = [(beats[0], 0x000B01, True)]
+    kept = [(data, 0x000B02 if i == 0 else 0, i == 63) for i, data in enumerate(beats)]
+    stream = early + kept + early
+
+    assert fbc.run_block(stream, table).pix_last_error
+    assert not fbc.run_block(early + kept, table, clears={30}).pix_last_error
+    assert not fbc.run_block(stream, table, clears={len(stream)}).pix_last_error
+    for clears in ({0}, {1}, {65}):
+        result = fbc.run_block(stream, table, clears=clears)
+        assert result.pix_last_error and result.pix_last_errors == 2 and result.tiles_in == 1
+    assert fbc.run_block(early + kept, table, clears={0}).pix_last_error
+
+
 def test_registers():
     assert fbc.COARSEST.register() == 0x00000001
     assert fbc.DEFAULT_PROGRAMMED[0].register() == 0x00032380
