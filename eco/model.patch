diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -50,8 +50,8 @@
     return valid
 
 
-def run_lane(words, valid):
-    lane = LaneModel(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2))
+def run_lane(words, valid, bypass=0):
+    lane = LaneModel(DIFF_TAPS, Config(mu_shift=MU_SHIFT, epoch_log2=EPOCH_LOG2, bypass=bypass))
     outputs = []
     epochs = []
     last = 0
@@ -83,17 +83,21 @@
     assert size < 2_000_000, f"{path} is {size} bytes"
 
 
-def generate(name, case, seed, folder, command):
+def lane_input(name, case, seed, lane):
     clocks = case["clocks"]
     pattern = valid_gaps if name == "gaps" else valid_workload
+    chirp = Chirp(amplitude=float(case["amplitude"][lane]), phase=0.7 * lane)
+    converter = Converter(case["skew_ps"][lane], case["jitter_fs"][lane], chirp, seed=seed + lane)
+    valid = pattern(lane, clocks, seed)
+    return converter.words(clocks) * valid[:, None], valid
+
+
+def generate(name, case, seed, folder, command):
+    clocks = case["clocks"]
     all_words = []
     all_valid = []
     for lane in range(4):
-        chirp = Chirp(amplitude=float(case["amplitude"][lane]), phase=0.7 * lane)
-        converter = Converter(case["skew_ps"][lane], case["jitter_fs"][lane], chirp, seed=seed + lane)
-        words = converter.words(clocks)
-        valid = pattern(lane, clocks, seed)
-        words = words * valid[:, None]
+        words, valid = lane_input(name, case, seed, lane)
         all_words.append(words)
         all_valid.append(valid)
         outputs, epochs = run_lane(words, valid)
@@ -120,12 +124,32 @@
     write(os.path.join(folder, f"{name}_in.hex"), lines, command)
 
 
+# The bench compares a run with bypass set against the epoch files of the same case, so the model must
+# leave every epoch as it is with bypass clear.
+def generate_bypass(name, case, seed, folder, command):
+    for lane in range(4):
+        words, valid = lane_input(name, case, seed, lane)
+        outputs, epochs = run_lane(words, valid)
+        raw_outputs, raw_epochs = run_lane(words, valid, bypass=1)
+        assert raw_epochs == epochs, f"{name} lane {lane}: bypass changes the epochs"
+        taken = [[int(x) for x in words[clock]] for clock in range(len(valid)) if valid[clock]]
+        assert raw_outputs == taken, f"{name} lane {lane}: bypass outputs differ from the inputs"
+        changed = sum(1 for a, b in zip(outputs, raw_outputs) if a != b)
+        write(os.path.join(folder, f"{name}_bypass_out_lane{lane}.hex"),
+              [f"{pack(o, 12):012x}" for o in raw_outputs], command)
+        print(f"{name} lane {lane} with bypass: {len(raw_outputs)} outputs, {changed} differ from the corrected")
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the vectors of tests/cases from the lane model.")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
     parser.add_argument("--seed", type=int, default=11)
+    parser.add_argument("--bypass", action="store_true", help="write only the gaps case's outputs with bypass set")
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
+    if args.bypass:
+        generate_bypass("gaps", GAPS, args.seed + 100, args.out, "python3 model/gen_cases.py --bypass")
+        return 0
     command = "python3 model/gen_cases.py"
     generate("workload", WORKLOAD, args.seed, args.out, command)
     generate("gaps", GAPS, args.seed + 100, args.out, command)
diff -ruN a/model/lane_model.py b/model/lane_model.py
--- a/model/lane_model.py
+++ b/model/lane_model.py
@@ -97,8 +97,9 @@
 
 
 class Config:
-    def __init__(self, freeze=0, mu_shift=10, epoch_log2=10):
+    def __init__(self, freeze=0, mu_shift=10, epoch_log2=10, bypass=0):
         self.freeze = freeze
+        self.bypass = bypass
         self.mu_shift = mu_shift
         self.epoch_log2 = epoch_log2
 
@@ -216,6 +217,7 @@
             yjnew.append(sat((t + (1 << 11)) >> 12, 16))
         y = [ynew] + self.y[:2]
         yj = [yjnew] + self.yj[:4]
+        sample_late = list(self.xcorr)
 
         # LOOP ERROR
         ym1, y0, yp1 = self.y[2], self.y[1], self.y[0]
@@ -332,7 +334,7 @@
         self.update = update
         self.update_permit = update_permit
         self.skew_acc = skew_acc
-        self.out_data = list(self.y[0])
+        self.out_data = sample_late if cfg.bypass else list(self.y[0])
         self.out_valid = self.valids[EDGE_OUT - 1]
         self.epoch_index = epoch_index
         self.log2_count = log2_count
