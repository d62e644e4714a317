diff --git a/model/coltsfoot_model.py b/model/coltsfoot_model.py
index 9eae837..25efe3c 100644
--- a/model/coltsfoot_model.py
+++ b/model/coltsfoot_model.py
@@ -172,8 +172,8 @@ def hit_beat(dropped, entry, comb, group, window, delay, filtered_code, peak_cod
             | (window << 47) | (delay << 40) | (filtered_code << 16) | peak_code)
 
 
-def summary_beat(occasion, hits, drops, framing=False, reset=False):
-    return ((1 << 63) | (int(reset) << 62) | (int(framing) << 61)
+def summary_beat(occasion, hits, drops, framing=False, reset=False, evicted=False):
+    return ((1 << 63) | (int(reset) << 62) | (int(framing) << 61) | (int(evicted) << 60)
             | ((occasion & 0xFFFF) << 32) | ((hits & 0xFFFF) << 16) | (drops & 0xFFFF))
 
 
@@ -356,7 +356,9 @@ class Engine:
                         drops += (beat >> 62) & 1
 
         self.table.age_entries(searched, age_limit)
-        beats.append(summary_beat(self.occasions, hits, drops, framing=framing))
+
+        # EVICTED from release 1.3.1, any replacement among the occasion's hits
+        beats.append(summary_beat(self.occasions, hits, drops, framing=framing, evicted=bool(self.evictions)))
         return beats
 
     def reset(self):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2080202..2d43b34 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -714,6 +714,54 @@ def filter_rounding():
     if missing:
         sys.exit("filter_rounding: no probe of %s" % missing)
 
+
+# ----------------------------------------------------------------------
+# EVICTED flag of the summary beat, from release 1.3.1
+# ----------------------------------------------------------------------
+
+# Group g's sequence is the constant (SI, SQ) = (level, 0), and every tone
+# of comb offset 0 is (256, 0), which rotates to (8, 0) in bin 0. Each
+# enabled group therefore hits once, in window 0 at delay 0, with the power
+# (960 * level)^2, and the groups enabled in an occasion set its table
+# events. Groups 0 to 14 are searched in pass 0, 15 to 29 in pass 1.
+EVICTED_TONE = 256
+EVICTED_LEVELS = ([40 + 2 * group for group in range(10)] + [60, 62, 64, 94, 90, 66, 68, 70, 80, 81, 82, 83]
+                  + [50] * 6 + [20, 92])
+
+# groups enabled and the table event of each hit, in hit order
+EVICTED_PLAN = [
+    ((0, 1, 2, 3, 4, 5, 6, 7, 8, 9), ["allocate"] * 10),
+    ((10, 11, 12, 15, 16, 17, 18, 19, 20, 21), ["allocate"] * 6 + ["replace"] * 4),
+    ((5, 16, 28), ["match", "match", "drop"]),
+    ((6, 14, 17), ["match", "replace", "match"]),
+    ((7, 18, 29), ["match", "match", "replace"]),
+    ((13, 19), ["replace", "match"]),
+]
+
+
+def evicted():
+    case = Case("evicted")
+    case.add_sequences([model.pack_element(level, 0) for level in EVICTED_LEVELS for _ in range(model.TONES)])
+    for groups, _ in EVICTED_PLAN:
+        set_index = case.add_thresholds([DEFAULT_THRESHOLD if group in groups else 0xFFFF
+                                         for group in range(model.GROUPS)])
+        case.add_occasion(0x1, 0, set_index, symbol({0: [(EVICTED_TONE, 0)] * model.TONES}))
+
+    beats, events = case.write()
+
+    # one hit a group, at delay 0, with the planned table events
+    occasions = split_occasions(beats)
+    seen = [[((beat >> 51) & 0x1F, (beat >> 47) & 0xF, (beat >> 40) & 0x7F) for beat in occasion[:-1]]
+            for occasion in occasions]
+    if seen != [[(group, 0, 0) for group in groups] for groups, _ in EVICTED_PLAN]:
+        sys.exit("evicted: the hits differ from the plan")
+    if [event[0] for event in events] != sum((kinds for _, kinds in EVICTED_PLAN), []):
+        sys.exit("evicted: the table events differ from the plan")
+    flags = [(occasion[-1] >> 60) & 1 for occasion in occasions]
+    if flags != [int("replace" in kinds) for _, kinds in EVICTED_PLAN]:
+        sys.exit("evicted: EVICTED per occasion %s" % flags)
+
+
 BUILDERS = collections.OrderedDict([
     ("workload", workload),
     ("all_hits", all_hits),
@@ -723,13 +771,19 @@ BUILDERS = collections.OrderedDict([
     ("saturation", saturation),
     ("close_powers", close_powers),
     ("filter_rounding", filter_rounding),
+    ("evicted", evicted),
 ])
 
 
 def main():
+    global CASES
     parser = argparse.ArgumentParser()
     parser.add_argument("names", nargs="*", help="cases to write, all when none are given")
+    parser.add_argument("--folder", default=CASES, help="folder of the case folders")
     arguments = parser.parse_args()
+
+    # Case.write places every case below this folder.
+    CASES = arguments.folder
     names = arguments.names or list(BUILDERS)
     for name in names:
         if name not in BUILDERS:
diff --git a/model/test_model.py b/model/test_model.py
index 89a0574..858bdd9 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -203,6 +203,7 @@ check("AGE_LIMIT 0 never frees, age saturates", (table.entries[0].valid, table.e
 check("reset beat", model.reset_beat(), 0xC000_0000_0000_0000)
 check("summary beat", model.summary_beat(3, 360, 291, framing=True), 0xA000_0003_0168_0123)
 check("occasion wraps", model.summary_beat(0x10001, 0, 0), 0x8000_0001_0000_0000)
+check("EVICTED is bit 60", model.summary_beat(2, 1, 0, evicted=True), 0x9000_0002_0001_0000)
 check("hit beat", model.hit_beat(False, 15, 3, 29, 11, 119, 0xFFFF, 0xFFFF), 0x3FED_F700_FFFF_FFFF)
 
 
@@ -222,13 +223,23 @@ expected = [(group, window) for first in (0, 15) for window in range(12) for gro
 check("hit order", order, expected)
 check("delays at window starts", all(((beat >> 40) & 0x7F) == 10 * ((beat >> 47) & 0xF) for beat in beats[:-1]), True)
 tally = [event[0] for event in engine.table.events]
-check("summary counts", beats[-1], model.summary_beat(1, 360, tally.count("drop")))
+check("summary counts", beats[-1], model.summary_beat(1, 360, tally.count("drop"), evicted=True))
 check("every hit handled once", len(tally), 360)
 check("EVICT once per replacement", len(engine.evictions), tally.count("replace"))
 check("EVICT only after the table is full", min(engine.evictions) >= model.ENTRIES, True)
 check("EVICT hits are not dropped", any((beats[index] >> 62) & 1 for index in engine.evictions), False)
 check("profile word", engine.profile_word(0, 0, 0) is not None, True)
 
+# The table is full, so a repeat of the symbol only updates, and a stronger
+# group 0 then replaces the weakest entries.
+beats = engine.run_occasion(tones, 0x2, sequences, [0x0100] * model.GROUPS, 8)
+check("no replacement leaves EVICTED 0", (engine.evictions, (beats[-1] >> 60) & 1), ([], 0))
+stronger = [model.pack_element(100, 3)] * model.TONES + sequences[model.TONES:]
+beats = engine.run_occasion(tones, 0x2, stronger, [0x0100] + [0xFFFF] * (model.GROUPS - 1), 8)
+check("replacements set EVICTED", (len(engine.evictions), (beats[-1] >> 60) & 1), (12, 1))
+engine.reset()
+check("reset clears the replacements", engine.evictions, [])
+
 engine = model.Engine(lanes=6)
 beats = engine.run_occasion(tones, 0x2, sequences, [0x0100] * model.GROUPS, 8)
 order = [((beat >> 51) & 0x1F, (beat >> 47) & 0xF) for beat in beats[:-1]]
