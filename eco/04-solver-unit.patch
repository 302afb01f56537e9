diff --git a/tests/solver/gen_cases.py b/tests/solver/gen_cases.py
index d2f3d41..cee8308 100644
--- a/tests/solver/gen_cases.py
+++ b/tests/solver/gen_cases.py
@@ -49,6 +49,7 @@ def clamp32(value):
 
 def random_case(rng):
     kind = rng.random()
+    narrow = rng.random() < 0.5
     window_m1 = rng.choice([0, 0, 1, 3, 15, 63, 127, rng.randrange(128)])
     if kind < 0.55:
         totals = signal_totals(
@@ -58,6 +59,7 @@ def random_case(rng):
             skew=rng.uniform(-0.6, 0.6),
             carrier=rng.choice([0.0, rng.uniform(-0.4, 0.4)]),
             window_m1=window_m1,
+            bandwidth=rng.choice([0.6, 0.8]),
             noise=rng.random() < 0.8,
         )
     elif kind < 0.8:
@@ -73,7 +75,7 @@ def random_case(rng):
             totals[1] = abs(totals[1]) | 1
             totals[0] = min(totals[0], (1 << 31) - 1)
             totals[1] = min(totals[1], (1 << 31) - 1)
-    return window_m1, totals
+    return window_m1, totals, narrow
 
 
 def corner_cases(rng):
@@ -103,10 +105,51 @@ def corner_cases(rng):
         ("carrier only", 31, signal_totals(rng, 1.0, 0.0, 0.25, 0.3, 31, noise=False)),
         ("phase and carrier", 31, signal_totals(rng, 0.9, math.radians(-10.0), -0.3, -0.2, 31, noise=False)),
     ]
+    cases = [(name, window_m1, totals, False) for name, window_m1, totals in cases]
+
+    # 0.6 set
+    narrow = [
+        ("skew beyond table", 15, linear_skew_totals(1.5, bandwidth=0.6)),
+        ("skew at table edge", 15, linear_skew_totals(0.5, bandwidth=0.6)),
+        ("skew at negative edge", 15, linear_skew_totals(-0.5, bandwidth=0.6)),
+        ("skew held at zero phase", 127, signal_totals(rng, 1.1, 0.0, 0.3, 0.0, 127, bandwidth=0.6)),
+        ("skew held, one block", 0, signal_totals(rng, 1.0, math.radians(2.0), 0.3, 0.0, 0, bandwidth=0.6)),
+        ("skew held, full window", 127, [2048 * 128 * 400, 2048 * 128 * 400, 0, 0, 0, 1 << 20, 0, 0, 0]),
+        ("largest totals", 127, [big, big, big, -big, big, 0, -big, big, -(1 << 31)]),
+        ("largest odd lags", 127, [big, big, big, big, -(1 << 31), 0, big, -(1 << 31), -(1 << 31)]),
+        ("carrier only", 31, signal_totals(rng, 1.0, 0.0, 0.25, 0.3, 31, bandwidth=0.6, noise=False)),
+        ("phase and carrier", 31, signal_totals(rng, 0.9, math.radians(-10.0), -0.3, -0.2, 31, bandwidth=0.6, noise=False)),
+    ]
+    cases += [(name + ", 0.6 set", window_m1, totals, True) for name, window_m1, totals in narrow]
+    return cases
+
+
+def band_cases(rng, count):
+    # 0.6-band signals whose SKEW word depends on the weight set, each solved
+    # with both sets so that a swapped or ignored select fails.
+    cases = []
+    while len(cases) < 2 * count:
+        window_m1 = rng.choice([0, 3, 15, 31, 127])
+        totals = signal_totals(
+            rng,
+            gain=rng.uniform(0.7, 1.4),
+            phase=math.radians(rng.choice([-1, 1]) * rng.uniform(3.0, 15.0)),
+            skew=rng.uniform(-0.45, 0.45),
+            carrier=rng.uniform(-0.3, 0.3),
+            window_m1=window_m1,
+            bandwidth=0.6,
+            noise=rng.random() < 0.5,
+        )
+        nominal = solver.solve(totals, window_m1, None, narrow=False)
+        narrow = solver.solve(totals, window_m1, None, narrow=True)
+        if nominal["set_valid"] and narrow["set_valid"] and nominal["skew"] != narrow["skew"]:
+            cases.append(("0.6 band", window_m1, totals, False))
+            cases.append(("0.6 band, 0.6 set", window_m1, totals, True))
     return cases
 
 
 def encode(control, window_m1, totals, result):
+    # control: bit 0 restart, bit 1 0.6 set, bits 15:8 decoy cycles
     words = [control, window_m1] + [t & MASK for t in totals]
     words += [result["flags"], int(result["set_valid"])]
     words += [c & MASK for c in result["coef"]]
@@ -118,6 +161,7 @@ def encode(control, window_m1, totals, result):
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--count", type=int, default=2400)
+    parser.add_argument("--band", type=int, default=40)
     parser.add_argument("--seed", type=int, default=7)
     parser.add_argument("--out", default=str(HERE / "cases.hex"))
     args = parser.parse_args()
@@ -128,23 +172,28 @@ def main():
     seen_flags = 0
     names = []
 
-    plan = [(name, w, t, False) for name, w, t in corner_cases(rng)]
+    plan = [(name, w, t, n, False) for name, w, t, n in corner_cases(rng) + band_cases(rng, args.band)]
     for _ in range(args.count):
-        window_m1, totals = random_case(rng)
-        plan.append(("random", window_m1, totals, False))
+        window_m1, totals, narrow = random_case(rng)
+        plan.append(("random", window_m1, totals, narrow, False))
 
     # Restart cases: a decoy solve is cut short by the case's own start.
     for index in range(1, len(plan), 97):
-        name, window_m1, totals, _ = plan[index]
-        plan[index] = (name, window_m1, totals, True)
-
-    for name, window_m1, totals, abandon in plan:
-        result = solver.solve(totals, window_m1, state, abandoned=abandon)
+        name, window_m1, totals, narrow, _ = plan[index]
+        plan[index] = (name, window_m1, totals, narrow, True)
+
+    narrow_count = 0
+    differ = 0
+    for name, window_m1, totals, narrow, abandon in plan:
+        result = solver.solve(totals, window_m1, state, abandoned=abandon, narrow=narrow)
+        other = solver.solve(totals, window_m1, state, abandoned=abandon, narrow=not narrow)
         state = result["state"]
         delay = rng.randrange(2, 100) if abandon else 0
-        control = (delay << 8) | int(abandon)
+        control = (delay << 8) | (int(narrow) << 1) | int(abandon)
         words += encode(control, window_m1, totals, result)
         seen_flags |= result["flags"]
+        narrow_count += narrow
+        differ += result["skew"] != other["skew"]
         names.append(name)
 
     with open(args.out, "w") as handle:
@@ -153,11 +202,15 @@ def main():
             handle.write(f"{word:08x}\n")
 
     valid = sum(1 for i in range(len(plan)) if words[i * WORDS_PER_CASE + 12])
-    print(f"{len(plan)} cases, {valid} with a new set, flags seen {seen_flags:#04x}")
+    print(f"{len(plan)} cases, {valid} with a new set, {narrow_count} with the 0.6 set, "
+          f"{differ} with a SKEW word that depends on the set, flags seen {seen_flags:#04x}")
     missing = [bit for bit in range(7) if not seen_flags >> bit & 1]
     if missing:
         print(f"flag bits never raised: {missing}")
         sys.exit(1)
+    if differ == 0:
+        print("no case tells the two weight sets apart")
+        sys.exit(1)
 
 
 if __name__ == "__main__":
diff --git a/tests/solver/solver_tb.sv b/tests/solver/solver_tb.sv
index 165e66f..865ca3e 100644
--- a/tests/solver/solver_tb.sv
+++ b/tests/solver/solver_tb.sv
@@ -12,6 +12,7 @@ module solver_tb;
   logic         start = 1'b0;
   logic [287:0] totals = '0;
   logic [6:0]   window_m1 = '0;
+  logic         narrow_fit = 1'b0;
   logic         busy;
   logic         done;
   logic         set_valid;
@@ -26,6 +27,7 @@ module solver_tb;
   int          errors = 0;
   int          longest = 0;
   int          restarts = 0;
+  int          narrow_solves = 0;
 
   iqc_solver dut (
     .clk       (clk),
@@ -33,6 +35,7 @@ module solver_tb;
     .start     (start),
     .totals    (totals),
     .window_m1 (window_m1),
+    .narrow_fit (narrow_fit),
     .busy      (busy),
     .done      (done),
     .set_valid (set_valid),
@@ -60,10 +63,12 @@ module solver_tb;
     end
   endtask
 
-  task automatic pulse_start(input logic [287:0] words, input logic [6:0] window);
+  // narrow_fit is set with start and held until the next start, so it stays put through the solve.
+  task automatic pulse_start(input logic [287:0] words, input logic [6:0] window, input logic narrow);
     @(negedge clk);
     totals = words;
     window_m1 = window;
+    narrow_fit = narrow;
     start = 1'b1;
     @(negedge clk);
     start = 1'b0;
@@ -74,6 +79,7 @@ module solver_tb;
     int base;
     int cycles;
     logic [287:0] words;
+    logic         narrow;
 
     if (!$value$plusargs("cases=%s", cases_file)) begin
       cases_file = "tests/solver/cases.hex";
@@ -94,9 +100,13 @@ module solver_tb;
         words[32*j +: 32] = vectors[base + 2 + j];
       end
 
+      narrow = vectors[base][1];
+      narrow_solves += narrow;
+
+      // The decoy runs with the other weight set, so the restart must take the case's own.
       if (vectors[base][0]) begin
         restarts++;
-        pulse_start(DECOY, 7'd0);
+        pulse_start(DECOY, 7'd0, !narrow);
         repeat (vectors[base][15:8] - 1) begin
           @(negedge clk);
           if (done) begin
@@ -106,7 +116,7 @@ module solver_tb;
         end
       end
 
-      pulse_start(words, vectors[base + 1][6:0]);
+      pulse_start(words, vectors[base + 1][6:0], narrow);
       cycles = 1;
       while (!done && cycles <= SOLVE_LIMIT + 20) begin
         if (flags !== 8'd0) begin
@@ -140,7 +150,8 @@ module solver_tb;
       end
     end
 
-    $display("RESULT cases %0d restarts %0d longest_solve_cycles %0d errors %0d", cases, restarts, longest, errors);
+    $display("RESULT cases %0d narrow_fit %0d restarts %0d longest_solve_cycles %0d errors %0d",
+             cases, narrow_solves, restarts, longest, errors);
     if (errors != 0) begin
       $fatal(1, "FAIL %0d mismatches", errors);
     end
diff --git a/tests/solver/test_solver_model.py b/tests/solver/test_solver_model.py
index d76d9a9..e1e68a7 100644
--- a/tests/solver/test_solver_model.py
+++ b/tests/solver/test_solver_model.py
@@ -11,6 +11,7 @@ sys.path.insert(0, str(ROOT / "model"))
 import estimator_error  # noqa: E402
 import skew_table  # noqa: E402
 import solver  # noqa: E402
+from skew_table import FIT_SETS, FIT_SHIFT  # noqa: E402
 
 
 def fresh():
@@ -43,6 +44,12 @@ def test_generated_package_is_current():
     assert text == skew_table.package_text()
 
 
+def test_fit_sets_follow_the_bandwidths():
+    assert FIT_SETS[False] == tuple(skew_table.fit_weights(skew_table.NOMINAL_BANDWIDTH))
+    assert FIT_SETS[True] == tuple(skew_table.fit_weights(skew_table.NARROW_BANDWIDTH))
+    assert FIT_SETS[False] != FIT_SETS[True]
+
+
 # NORMAL SOLVES
 def test_unity_input_keeps_reset_set():
     result = solver.solve([1 << 20, 1 << 20, 0, 0, 0, 0, 0, 0, 0], 0, fresh())
@@ -81,6 +88,31 @@ def test_skew_from_carrier_offset_alone():
     assert abs(result["skew"] / 32 - 0.2) <= 0.05
 
 
+def test_weight_set_changes_skew_of_narrow_signal():
+    totals = estimator_error.analytic_totals(1.0, math.radians(8.0), 0.3, 0.1, 15, bandwidth=0.6)
+    skews = {}
+    for narrow in (False, True):
+        result = solver.solve(totals, 15, fresh(), narrow=narrow)
+        assert result["flags"] == 0
+        skews[narrow] = result["skew"]
+
+        # Fit terms by hand from the selected rows
+        t0, t1 = totals[0], totals[1]
+        fit = solver.skew_fit(totals, t0, t1, t0 * t1, 15, narrow)
+        lag = [max(-(1 << 15), min((1 << 15) - 1, t >> fit["shift"])) for t in totals[2:]]
+        even = [lag[3]] + [lag[3 + k] + lag[3 - k] for k in (1, 2, 3)]
+        odd = [0] + [lag[3 + k] - lag[3 - k] for k in (1, 2, 3)]
+        phase, carrier_skew, carrier, phase_skew = FIT_SETS[narrow]
+        assert fit["a"] == sum(w * x for w, x in zip(phase, even)) >> FIT_SHIFT
+        assert fit["q"] == sum(w * x for w, x in zip(carrier_skew, even)) >> FIT_SHIFT
+        assert fit["b"] == sum(w * x for w, x in zip(carrier, odd)) >> FIT_SHIFT
+        assert fit["p"] == sum(w * x for w, x in zip(phase_skew, odd)) >> FIT_SHIFT
+
+    assert skews[False] != skews[True]
+    assert abs(skews[True] / 32 - 0.3) <= 0.05
+    assert abs(skews[False] / 32 - 0.3) > 0.2
+
+
 def test_correction_reduces_error_on_random_signal():
     rx_i, rx_q, ideal, totals = signal(0.9, -8.0, -0.25, 0.0, 3)
     result = solver.solve(totals, 3, fresh())
