diff --git a/model/coltsfoot_model.py b/model/coltsfoot_model.py
index 1513105..9eae837 100644
--- a/model/coltsfoot_model.py
+++ b/model/coltsfoot_model.py
@@ -209,6 +209,10 @@ class AggressorTable:
         self.entries = [Entry() for _ in range(ENTRIES)]
         self.events = []
 
+        # Set when the last hit replaced a valid entry, the EVICT event of
+        # IRQ_STATUS from release 1.1
+        self.evicted = False
+
     def start_occasion(self):
         for entry in self.entries:
             entry.hit = False
@@ -231,6 +235,7 @@ class AggressorTable:
     def handle_hit(self, comb, group, window, delay, peak_code):
         key = (comb, group, window)
         power = decode(peak_code)
+        self.evicted = False
 
         # match
         index = self.find(key)
@@ -257,6 +262,7 @@ class AggressorTable:
         candidates = [index for index, entry in enumerate(self.entries) if entry.power == smallest]
         if power > smallest:
             self.take(candidates[0], key, delay, power)
+            self.evicted = True
             self.events.append(("replace", candidates[0], len(candidates)))
             return hit_beat(False, candidates[0], comb, group, window, delay, float_code(power), peak_code)
 
@@ -290,6 +296,9 @@ class Engine:
         self.occasions = 0
         self.profile = {}
 
+        # indices, among the occasion's beats, of the hits that set EVICT
+        self.evictions = []
+
     def comb_profile(self, tones, sequences):
         codes = []
         for group in range(GROUPS):
@@ -317,6 +326,7 @@ class Engine:
 
         self.occasions += 1
         self.table.start_occasion()
+        self.evictions = []
         beats = []
         hits = 0
         drops = 0
@@ -339,6 +349,8 @@ class Engine:
                         if not is_hit(peak_code, thresholds[group], sums[group]):
                             continue
                         beat = self.table.handle_hit(comb, group, window, delay, peak_code)
+                        if self.table.evicted:
+                            self.evictions.append(len(beats))
                         beats.append(beat)
                         hits += 1
                         drops += (beat >> 62) & 1
@@ -350,6 +362,7 @@ class Engine:
     def reset(self):
         self.table = AggressorTable()
         self.occasions = 0
+        self.evictions = []
 
     def profile_word(self, macro, row, half):
         """PROFILE[q][r][h] as read over APB, or None where a lane code is unknown."""
diff --git a/model/test_model.py b/model/test_model.py
index 6f3249f..89a0574 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -151,11 +151,16 @@ powers[3] = 520
 powers[7] = 520
 powers[12] = 520
 table = fill(powers)
+check("allocation sets no EVICT", table.evicted, False)
 beat = table.handle_hit(1, 20, 4, 44, peak_for(600))
 check("tie replaces lowest index", (beat >> 58) & 0xF, 3)
 check("replaced entry key", table.entries[3].key(), (1, 20, 4))
+check("replacement sets EVICT", table.evicted, True)
+table.handle_hit(1, 20, 4, 45, peak_for(700))
+check("update sets no EVICT", table.evicted, False)
 beat = table.handle_hit(1, 21, 4, 44, peak_for(520))
 check("x equal to smallest y is dropped", (beat >> 62) & 1, 1)
+check("dropped hit sets no EVICT", table.evicted, False)
 check("dropped beat", beat, model.hit_beat(True, 0, 1, 21, 4, 44, 0, peak_for(520)))
 beat = table.handle_hit(1, 22, 4, 44, peak_for(521))
 check("next tie goes to entry 7", (beat >> 58) & 0xF, 7)
@@ -219,6 +224,9 @@ check("delays at window starts", all(((beat >> 40) & 0x7F) == 10 * ((beat >> 47)
 tally = [event[0] for event in engine.table.events]
 check("summary counts", beats[-1], model.summary_beat(1, 360, tally.count("drop")))
 check("every hit handled once", len(tally), 360)
+check("EVICT once per replacement", len(engine.evictions), tally.count("replace"))
+check("EVICT only after the table is full", min(engine.evictions) >= model.ENTRIES, True)
+check("EVICT hits are not dropped", any((beats[index] >> 62) & 1 for index in engine.evictions), False)
 check("profile word", engine.profile_word(0, 0, 0) is not None, True)
 
 engine = model.Engine(lanes=6)
