--- a/model/fps_model.py
+++ b/model/fps_model.py
@@ -18,11 +18,12 @@
 HEADER = 4
 POINT  = 5
 END    = 6
+STOP   = 8
 
 SAMPLE = 1
 STATUS = 2
 
-CONFIG_KINDS = (ORIGIN, PITCH, RUN)
+CONFIG_KINDS = (ORIGIN, PITCH, RUN, STOP)
 
 # ----------------------------------------------------------------------------
 # Status flags
@@ -68,6 +69,7 @@
 RESET_PITCH        = (4096, 8192, 32768)
 RESET_SAMPLE_COUNT = 1024
 RESET_SEED         = 0
+RESET_STOP         = 0
 
 
 # ----------------------------------------------------------------------------
@@ -126,6 +128,10 @@
     return END << 60
 
 
+def stop_word(stop_distance):
+    return STOP << 60 | (stop_distance & 0xFFFF_FFFF)
+
+
 # ----------------------------------------------------------------------------
 # Output packets
 # ----------------------------------------------------------------------------
@@ -206,8 +212,9 @@
 # Sampling
 # ----------------------------------------------------------------------------
 
-def farthest_point_samples(points, seed, count):
-    """Exact sampling over all points. Returns (sample IDs, early stop)."""
+def farthest_point_samples(points, seed, count, stop=RESET_STOP):
+    """Exact sampling over all points. A winner at or below the stop
+    distance ends sampling. Returns (sample IDs, early stop)."""
     if count == 0:
         return [], False
 
@@ -222,7 +229,7 @@
             if best is None or beats((new, point_id), best):
                 best = (new, point_id)
 
-        if best[0] == 0:
+        if best[0] <= stop:
             return samples, True
         samples.append(best[1])
 
@@ -241,7 +248,7 @@
         return len(self.buckets)
 
 
-def bucketed_samples(points, bases, origin, pitch, prune, seed, count):
+def bucketed_samples(points, bases, origin, pitch, prune, seed, count, stop=RESET_STOP):
     """Sampling with the bound test and the bucket table, as the block
     iterates. Returns (sample IDs, early stop, iterations)."""
     if count == 0:
@@ -287,7 +294,7 @@
         iterations.append(Iteration(occupied, dispatched_buckets, from_untouched, winner))
         first = False
 
-        if winner[0] == 0:
+        if winner[0] <= stop:
             return samples, True, iterations
         samples.append(winner[1])
 
@@ -304,6 +311,7 @@
     pitch: tuple
     seed: int
     sample_count: int
+    stop: int = RESET_STOP
     points: list = field(default_factory=list)
     buckets: list = field(default_factory=list)
     bases: list = field(default_factory=list)
@@ -320,6 +328,7 @@
         self.pitch = RESET_PITCH
         self.sample_count = RESET_SAMPLE_COUNT
         self.seed = RESET_SEED
+        self.stop = RESET_STOP
         self.output = []
         self.clouds = []
         self.pending = 0
@@ -356,14 +365,16 @@
             self.origin = unpack_xyz(word)
         elif kind == PITCH:
             self.pitch = unpack_xyz(word, signed=False)
-        else:
+        elif kind == RUN:
             self.sample_count = bits(word, 0, 11)
             self.seed = bits(word, 16, 12)
+        else:
+            self.stop = bits(word, 0, 32)
         self.emit_status(0, 0, 0, kind)
 
     def open_cloud(self):
         if self.cloud is None:
-            self.cloud = Cloud(self.origin, self.pitch, self.seed, self.sample_count)
+            self.cloud = Cloud(self.origin, self.pitch, self.seed, self.sample_count, self.stop)
             self.bucket = None
 
     def close_bucket(self):
@@ -431,11 +442,12 @@
         if cloud.sample_count > count:
             cloud.flags |= COUNT_CLAMPED
 
-        samples, early = farthest_point_samples(cloud.points, cloud.seed, count)
+        samples, early = farthest_point_samples(cloud.points, cloud.seed, count, cloud.stop)
         if self.trace:
             prune = not cloud.flags & BOX_ERROR
             traced, traced_early, cloud.iterations = bucketed_samples(
-                cloud.points, cloud.bases, cloud.origin, cloud.pitch, prune, cloud.seed, count)
+                cloud.points, cloud.bases, cloud.origin, cloud.pitch, prune, cloud.seed, count,
+                cloud.stop)
             if (traced, traced_early) != (samples, early):
                 raise AssertionError("bound test changed the samples")
         if early:
