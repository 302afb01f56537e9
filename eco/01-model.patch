diff --git a/model/estimator_error.py b/model/estimator_error.py
index 79a8cd2..f2bcf37 100644
--- a/model/estimator_error.py
+++ b/model/estimator_error.py
@@ -66,18 +66,19 @@ def analytic_totals(gain, phase, skew, carrier, window_m1, bandwidth=NOMINAL_BAN
     return [int(round(t)) for t in totals]
 
 
-def estimate(totals, window_m1):
-    result = solver.solve(totals, window_m1, solver.initial_state())
+def estimate(totals, window_m1, narrow=False):
+    result = solver.solve(totals, window_m1, solver.initial_state(), narrow=narrow)
     return result
 
 
 # REPORT
-def grid_report(bandwidth, window_m1=15):
+def grid_report(bandwidth, window_m1=15, narrow=False):
     gains = (0.8, 1.0, 1.25)
     phases = (0.0, 3.0, 10.0)
     carriers = (0.0, 0.05, 0.15, 0.3)
     skews = (-0.4, -0.2, 0.0, 0.2, 0.4)
-    print(f"\nAnalytic moments, signal bandwidth {bandwidth} of the sample rate, L = {window_m1 + 1}")
+    weights = "0.6 weights, CTRL[2] set" if narrow else "nominal weights, CTRL[2] clear"
+    print(f"\nAnalytic moments, signal bandwidth {bandwidth} of the sample rate, {weights}, L = {window_m1 + 1}")
     print("Worst skew error in samples over the gains, \"held\" when skew was not significant and")
     print("\"range\" when the estimate fell beyond the table.")
     print("phase deg  carrier rad/sample  gain err %  tan err   skew -0.4   -0.2    0.0   +0.2   +0.4   held")
@@ -90,7 +91,7 @@ def grid_report(bandwidth, window_m1=15):
             for gain in gains:
                 for skew in skews:
                     totals = analytic_totals(gain, math.radians(phase_deg), skew, carrier, window_m1, bandwidth)
-                    result = estimate(totals, window_m1)
+                    result = estimate(totals, window_m1, narrow)
                     if result["set_valid"]:
                         gain_error = max(gain_error, abs(result["gain"] / 4096 - gain) / gain * 100)
                         tangent_error = max(tangent_error, abs(result["phase"] / 16384 - math.tan(math.radians(phase_deg))))
@@ -144,8 +145,9 @@ def error_power(outputs, reference):
 
 
 def main():
-    grid_report(NOMINAL_BANDWIDTH)
-    grid_report(0.6)
+    for narrow in (False, True):
+        grid_report(NOMINAL_BANDWIDTH, narrow=narrow)
+        grid_report(0.6, narrow=narrow)
     simulated_report()
 
 
diff --git a/model/iqc_model.py b/model/iqc_model.py
index c56d721..6650b75 100644
--- a/model/iqc_model.py
+++ b/model/iqc_model.py
@@ -42,7 +42,7 @@ PHASE = 0x31
 SKEW = 0x32
 MOMENT = 0x40
 
-CTRL_MASK = 0x00007F03
+CTRL_MASK = 0x00007F07
 
 
 def wrap(value, bits):
@@ -297,10 +297,10 @@ class Carpo:
         totals = [int(x) for x in wrap(window.sum(axis=0), TOTAL_W)]
         self.moment = totals
         self.window_full_seen = 1
-        self._solve(totals, self.window.length - 1, block)
+        self._solve(totals, self.window.length - 1, block, narrow=bool((self.ctrl >> 2) & 1))
 
-    def _solve(self, totals, window_m1, block):
-        result = self.solver(list(totals), window_m1, self.solver_state)
+    def _solve(self, totals, window_m1, block, narrow=False):
+        result = self.solver(list(totals), window_m1, self.solver_state, narrow=narrow)
         self.solver_state = result["state"]
         self.solver_runs += 1
         self.events.append(("solve", self.vectors - 1))
diff --git a/model/skew_table.py b/model/skew_table.py
index ab5ec00..bb2f4de 100644
--- a/model/skew_table.py
+++ b/model/skew_table.py
@@ -11,6 +11,7 @@ STEP = Fraction(1, 64)
 HALF_RANGE = 16
 
 NOMINAL_BANDWIDTH = 0.8
+NARROW_BANDWIDTH = 0.6
 FIT_SHIFT = 7
 MAX_LAG = 3
 
@@ -71,9 +72,26 @@ def fit_weights(bandwidth=NOMINAL_BANDWIDTH):
 
 
 FIT_PHASE, FIT_CARRIER_SKEW, FIT_CARRIER, FIT_PHASE_SKEW = fit_weights()
+FIT_NARROW_PHASE, FIT_NARROW_CARRIER_SKEW, FIT_NARROW_CARRIER, FIT_NARROW_PHASE_SKEW = fit_weights(NARROW_BANDWIDTH)
+
+# Weight rows by the setting of CTRL[2]
+FIT_SETS = {
+    False: (FIT_PHASE, FIT_CARRIER_SKEW, FIT_CARRIER, FIT_PHASE_SKEW),
+    True: (FIT_NARROW_PHASE, FIT_NARROW_CARRIER_SKEW, FIT_NARROW_CARRIER, FIT_NARROW_PHASE_SKEW),
+}
 
 # The fit sums in the RTL are sized for 8-bit signed weights.
-assert all(abs(w) < 128 for row in fit_weights() for w in row)
+assert all(abs(w) < 128 for rows in FIT_SETS.values() for row in rows for w in row)
+
+
+def noise_variance(weights):
+    """Noise variance of one fit term in units of one lag total's variance.
+
+    Lag totals of independent I and Q are uncorrelated with equal variance,
+    and a pair weight applies to two of them.
+    """
+    scale = 1 << FIT_SHIFT
+    return (weights[0] ** 2 + 2 * sum(w * w for w in weights[1:])) / scale ** 2
 
 
 def package_text():
@@ -106,6 +124,11 @@ def package_text():
                           ("FIT_CARRIER", FIT_CARRIER), ("FIT_PHASE_SKEW", FIT_PHASE_SKEW)):
         lines.append(f"  localparam int {name} [4] = '{{{', '.join(str(w) for w in weights)}}};")
     lines.append("")
+    lines.append(f"  // The same for a flat spectrum over {NARROW_BANDWIDTH} of the sample rate, selected by CTRL[2].")
+    for name, weights in (("FIT_NARROW_PHASE", FIT_NARROW_PHASE), ("FIT_NARROW_CARRIER_SKEW", FIT_NARROW_CARRIER_SKEW),
+                          ("FIT_NARROW_CARRIER", FIT_NARROW_CARRIER), ("FIT_NARROW_PHASE_SKEW", FIT_NARROW_PHASE_SKEW)):
+        lines.append(f"  localparam int {name} [4] = '{{{', '.join(str(w) for w in weights)}}};")
+    lines.append("")
     lines.append("endpackage")
     return "\n".join(lines) + "\n"
 
diff --git a/model/solver.py b/model/solver.py
index 13eb676..92c487c 100644
--- a/model/solver.py
+++ b/model/solver.py
@@ -1,9 +1,7 @@
 try:
-    from .skew_table import (FIT_CARRIER, FIT_CARRIER_SKEW, FIT_PHASE, FIT_PHASE_SKEW, FIT_SHIFT,
-                             HALF_RANGE, TABLE)
+    from .skew_table import FIT_SETS, FIT_SHIFT, HALF_RANGE, TABLE
 except ImportError:
-    from skew_table import (FIT_CARRIER, FIT_CARRIER_SKEW, FIT_PHASE, FIT_PHASE_SKEW, FIT_SHIFT,
-                            HALF_RANGE, TABLE)
+    from skew_table import FIT_SETS, FIT_SHIFT, HALF_RANGE, TABLE
 
 COEF_MIN = -2048
 COEF_MAX = 2047
@@ -76,17 +74,18 @@ def clamp(value, low, high):
     return max(low, min(high, value))
 
 
-def skew_fit(totals, t0, t1, product, window_m1):
+def skew_fit(totals, t0, t1, product, window_m1, narrow=False):
+    fit_phase, fit_carrier_skew, fit_carrier, fit_phase_skew = FIT_SETS[bool(narrow)]
     shift = moment_shift(t0, t1)
     lag = [clamp(totals[2 + j] >> shift, -(1 << 15), (1 << 15) - 1) for j in range(7)]
     even = [lag[3]] + [lag[3 + k] + lag[3 - k] for k in (1, 2, 3)]
     odd = [0] + [lag[3 + k] - lag[3 - k] for k in (1, 2, 3)]
 
     # Index 0 is lag 0 and index k the pair of lags +k and -k.
-    a = sum(w * e for w, e in zip(FIT_PHASE, even)) >> FIT_SHIFT
-    q = sum(w * e for w, e in zip(FIT_CARRIER_SKEW, even)) >> FIT_SHIFT
-    b = sum(w * o for w, o in zip(FIT_CARRIER, odd)) >> FIT_SHIFT
-    p = sum(w * o for w, o in zip(FIT_PHASE_SKEW, odd)) >> FIT_SHIFT
+    a = sum(w * e for w, e in zip(fit_phase, even)) >> FIT_SHIFT
+    q = sum(w * e for w, e in zip(fit_carrier_skew, even)) >> FIT_SHIFT
+    b = sum(w * o for w, o in zip(fit_carrier, odd)) >> FIT_SHIFT
+    p = sum(w * o for w, o in zip(fit_phase_skew, odd)) >> FIT_SHIFT
 
     numerator = p * a + q * b
     denominator = a * a + b * b
@@ -110,7 +109,7 @@ def skew_index(numerator, denominator):
     return -index if numerator < 0 else index
 
 
-def solve(totals, window_m1, state, abandoned=False):
+def solve(totals, window_m1, state, abandoned=False, narrow=False):
     totals = [to_signed(t, 32) for t in totals]
     state = dict(state) if state else initial_state()
     flags = FLAG_ABANDONED if abandoned else 0
@@ -151,7 +150,7 @@ def solve(totals, window_m1, state, abandoned=False):
     phase = tangent if x0 >= 0 else -tangent
 
     # SKEW
-    fit = skew_fit(totals, t0, t1, product, window_m1)
+    fit = skew_fit(totals, t0, t1, product, window_m1, narrow)
     if fit["significant"]:
         skew = skew_index(fit["numerator"], fit["denominator"])
         if skew is None:
