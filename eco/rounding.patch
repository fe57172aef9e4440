diff --git a/model/ptr_model.py b/model/ptr_model.py
index 545eaa1..770330d 100644
--- a/model/ptr_model.py
+++ b/model/ptr_model.py
@@ -35,6 +35,18 @@ def rnd_sat(x, sh, w):
     return q
 
 
+def theta_code(theta_acc):
+    return rnd_sat(theta_acc, 8, 12) & 0xFFF
+
+
+def phi_code(phi_acc):
+    return ((phi_acc + 128) >> 8) & 0xFFF
+
+
+def error_decay(err_acc):
+    return (err_acc + 8) >> 4
+
+
 def quarter_sine(u):
     i = min(u >> 4, 63)
     f = u - 16 * i
@@ -179,9 +191,7 @@ class Tile:
         s1 = u0i * u0i + u0q * u0q - v0i * v0i - v0q * v0q
         s2 = 2 * (u0i * v0i + u0q * v0q)
         s3 = 2 * (u0i * v0q - u0q * v0i)
-        error = abs(s1) >> 7
-        if error > 255:
-            error = 255
+        error = min(255, (abs(s1) + 64) >> 7)
         s1r = rnd_sat(s1, 5, 12)
         grad_theta = s1r * rnd_sat(s2 * cp + s3 * sp, 14, 12)
         grad_phi = s1r * rnd_sat(s3 * cbr - s2 * cbi, 14, 12)
@@ -204,15 +214,16 @@ class Tile:
 
         # trig stage 1 reads the angles as they stood before this edge
         trig = self.trig
-        trig.insert(0, ((((theta_acc >> 8) & 0xFFF) << 12) | (phi_acc >> 8), neg))
+        trig.insert(0, ((theta_code(theta_acc) << 12) | phi_code(phi_acc), neg))
         stage4 = trig.pop()
 
         if not self.rst_local:
             self.reset()
         else:
-            self.hist_out = ((self.err_acc >> 4) << 24) | ((phi_acc >> 8) << 12) | ((theta_acc >> 8) & 0xFFF)
+            magnitude = error_decay(self.err_acc)
+            self.hist_out = (magnitude << 24) | (phi_code(phi_acc) << 12) | theta_code(theta_acc)
             self.lock_out = self.lock_q
-            self.lock_q = 1 if (self.err_acc >> 4) <= self.lock_bound() else 0
+            self.lock_q = 1 if magnitude <= self.lock_bound() else 0
 
             # out pin from stage 6
             record = pipe[1]
@@ -225,7 +236,7 @@ class Tile:
             # error filter at stage 9
             record = pipe[3]
             if record is not None:
-                self.err_acc = self.err_acc - (self.err_acc >> 4) + record[1]
+                self.err_acc = self.err_acc - error_decay(self.err_acc) + record[1]
 
             # angle update at stage 12
             if self.valid11:
diff --git a/rtl/tile/ptr_lock_detector.sv b/rtl/tile/ptr_lock_detector.sv
index 0ded49c..2c05139 100644
--- a/rtl/tile/ptr_lock_detector.sv
+++ b/rtl/tile/ptr_lock_detector.sv
@@ -14,15 +14,18 @@ module ptr_lock_detector (
 
   logic        filter_clk;
   logic [16:0] magnitude;
+  logic [16:0] magnitude_rounded;
   logic [7:0]  sample_error;
   logic [11:0] error_filter;
+  logic [8:0]  error_decay;
   logic [8:0]  hold_sum;
   logic [7:0]  hold_bound;
   logic [7:0]  lock_bound;
 
   // error magnitude
   assign magnitude = s1[16] ? -s1 : s1;
-  assign sample_error = (magnitude[16:15] != 2'b00) ? 8'd255 : magnitude[14:7];
+  assign magnitude_rounded = magnitude + 17'd64;
+  assign sample_error = (magnitude_rounded[16:15] != 2'b00) ? 8'd255 : magnitude_rounded[14:7];
 
   // leaky average over 16 samples
   ptr_clock_gate u_filter_gate (
@@ -36,11 +39,14 @@ module ptr_lock_detector (
     if (reset) begin
       error_filter <= ERROR_RESET;
     end else begin
-      error_filter <= error_filter - {4'h0, error_filter[11:4]} + {4'h0, sample_error};
+      error_filter <= error_filter - {3'h0, error_decay} + {4'h0, sample_error};
     end
   end
 
-  assign error_level = error_filter[11:4];
+  // decay and level, rounded to nearest
+  // The filter stays at or below 4087, so the decay never exceeds 255.
+  assign error_decay = {1'b0, error_filter[11:4]} + {8'h00, error_filter[3]};
+  assign error_level = error_decay[7:0];
 
   // lock with hysteresis
   assign hold_sum = {1'b0, lock_threshold} + HOLD_MARGIN;
diff --git a/rtl/tile/ptr_tile.sv b/rtl/tile/ptr_tile.sv
index 3bd8792..0b665a6 100644
--- a/rtl/tile/ptr_tile.sv
+++ b/rtl/tile/ptr_tile.sv
@@ -41,6 +41,8 @@ module ptr_tile #(
 
   logic signed [19:0] theta_angle;
   logic [19:0]        phi_angle;
+  logic [11:0]        theta_code;
+  logic [11:0]        phi_code;
   logic               negate;
 
   logic [1:0][9:0]    lane_a;
@@ -115,11 +117,16 @@ module ptr_tile #(
     .phi_write      (phi_write)
   );
 
+  // angle codes, rounded to nearest
+  // A tie rounds away from zero, which for a negative θ keeps the code below.
+  assign theta_code = theta_angle[19:8] + {11'd0, theta_angle[7] & (~theta_angle[19] | (theta_angle[6:0] != 7'd0))};
+  assign phi_code = phi_angle[19:8] + {11'd0, phi_angle[7]};
+
   // coefficients
   ptr_trig u_trig (
     .clk        (clk),
-    .theta_code (theta_angle[19:8]),
-    .phi_code   (phi_angle[19:8]),
+    .theta_code (theta_code),
+    .phi_code   (phi_code),
     .negate     (negate),
     .lane_a     (lane_a),
     .lane_br    (lane_br),
@@ -272,7 +279,7 @@ module ptr_tile #(
       hist_data <= '0;
     end else begin
       lock <= lock_state;
-      hist_data <= {error_level, phi_angle[19:8], theta_angle[19:8]};
+      hist_data <= {error_level, phi_code, theta_code};
     end
   end
 
diff --git a/tb/ptr_top_tb.sv b/tb/ptr_top_tb.sv
index 7d80820..d9a2958 100644
--- a/tb/ptr_top_tb.sv
+++ b/tb/ptr_top_tb.sv
@@ -435,7 +435,11 @@ module ptr_top_tb;
        - $signed(lane[23:16]) * $signed(lane[23:16]) - $signed(lane[31:24]) * $signed(lane[31:24]);
     if (s1 < 0)
       s1 = -s1;
-    return (s1 >> 7 > 255) ? 255 : s1 >> 7;
+    return ((s1 + 64) >> 7 > 255) ? 255 : (s1 + 64) >> 7;
+  endfunction
+
+  function automatic int error_decay(input int filter);
+    return (filter + 8) >> 4;
   endfunction
 
   task automatic record_lock(input int index);
@@ -621,7 +625,7 @@ module ptr_top_tb;
         // the decision
         next = UNKNOWN;
         if (state != UNKNOWN && filter != UNKNOWN && !untracked) begin
-          magnitude = filter >> 4;
+          magnitude = error_decay(filter);
           can_set = 0;
           can_clear = 0;
           for (int candidate = 0; candidate < choices; candidate++) begin
@@ -694,7 +698,7 @@ module ptr_top_tb;
         if (lane_error[slot][z] == UNKNOWN)
           filter = UNKNOWN;
         else if (lane_error[slot][z] != NO_SAMPLE && filter != UNKNOWN)
-          filter = filter - (filter >> 4) + lane_error[slot][z];
+          filter = filter - error_decay(filter) + lane_error[slot][z];
       end
     end
     $display("lock rule: %0d decisions checked, %0d not judged", lock_decisions, lock_unknown);
diff --git a/tests/README.rst b/tests/README.rst
index 1ffd821..1aca72f 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -105,6 +105,23 @@ review, R1 to R11 for the first review and 1 to 5 for the second).
        threshold, held past the old bound after a higher one, set and cleared while frozen,
        reset while set), and every tile is locked at the end
      - the lock hysteresis of release 1.3
+   * - ``rounding``
+     - tiles 0 to 2 with adaptation off and both angles at 0, fed X = 91 + 0j and Y = 0 on
+       both lanes for 300 samples from reset (error 65, filter held at 1047), then levels at
+       and beside the rounding ties of the error sample and past its saturation (S1 of 8255,
+       8256, 32583, 32704 and -32768), so that the filter also settles on decay ties.
+       Tiles 3 to 7 are moved by single gradient steps from a THETA or PHI write onto θ
+       accumulators at half-code ties of both signs and one unit either side, also next to
+       ±262144, and onto φ accumulators at a half-code tie and across the wrap at 4095.5
+       codes, each held for 30 samples that show its code in their rotation. Every logged
+       history row is then read back. Last, tile 4 takes one φ step at shift 0 from a lane-0
+       sum S3·c·b_r - S2·c·b_i that lies less than 8 above a rounding boundary of T_φ, or on
+       it, with bits 3 and 4 of S3·c·b_r set, and four observer slots show the stepped φ in
+       their rotation.
+     - none beyond the common ones
+     - rounding to nearest with ties away from zero of the θ and φ codes, the error sample,
+       the error filter's decay and the error magnitude, saturation of the error sample, and
+       the rounding of T_φ next to its boundary
 
 The common checks of every run, from the fourth edge on, are:
 
@@ -137,9 +154,12 @@ whenever that default, the model or a scenario changes::
 The generator also checks that the model shows what each run is built for (for example a
 loop latency of 12, overflow at a skew of 62 and not at 61, one refused write with eight
 pending, the queue order around entry 5, a step beyond 20 bits in every tile, the angles
-back at their written values before each shift of the rounding sweep), and stops with an
-error when it does not. Where a scenario must meet a state of the model, such as the pending
-queue or the angles, the generator steps the model along with the stimulus as it writes it.
+back at their written values before each shift of the rounding sweep, the error filter at
+1047 after 300 samples of error 65, every angle target of the ``rounding`` run held for at
+least 16 edges, and its last φ step landing where the boundary sum puts it), and stops with
+an error when it does not. Where a scenario must meet a state of the model, such as the
+pending queue or the angles, the generator steps the model along with the stimulus as it
+writes it.
 The slots of the rounding sweep are found by a seeded search over the model's arithmetic,
 which takes about 15 seconds. With ``GRAD_LANES`` at 1 a single lane cannot reach every
 tie, and the generator leaves those out and counts them. History rows are only
@@ -166,7 +186,7 @@ contents.
 
 ``out_type``, ``out_valid`` and ``cr_lock`` are compared at every edge from edge 4 on.
 ``out_data`` is compared in the slots whose ``out_valid`` bit is set, and whole in a response
-word. Every case begins with ``rst_n`` low for at least 2 edges. The eleven runs hold 19,058
+word. Every case begins with ``rst_n`` low for at least 2 edges. The twelve runs hold 20,128
 edges together.
 
 Running
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 6650862..950e422 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -9,7 +9,7 @@ from pathlib import Path
 ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
-from ptr_model import ERROR_RESET, Top, butterfly, coefficients, rnd_sat, stokes
+from ptr_model import ERROR_RESET, Top, butterfly, coefficients, error_decay, rnd_sat, stokes
 
 CASES = ROOT / "tests" / "cases"
 TILE_RTL = ROOT / "rtl" / "tile" / "ptr_tile.sv"
@@ -1288,6 +1288,15 @@ def case_steps(lanes):
         tables = {codes: gradient_table(rng, *codes, which) for codes in ((512, 0), lower)}
         observers = [ConstantSource(slot) for slot in observer_slots(rng, (512, 0), lower)]
 
+        # the angle starts half a code below the written one, still code 512 or 0, so that a step of one
+        # unit of 2^-8 code crosses the rounding boundary of its code
+        write_all(STEP, [step_value(31, 0) if which else step_value(0, 31)] * SLOTS)
+        half_code = slot_for(rng, tables[(512, 0)], -128, lanes)
+        expect(half_code is not None, f"no slot with gradient -128 for {'phase' if which else 'rotation'}")
+        stimulus.samples([ConstantSource(half_code)] * SLOTS, 1)
+        stimulus.samples(zero, 16)
+        base = (512 << 8, (1 << 20) - 128) if which else ((512 << 8) - 128, 0)
+
         # a step of one unit of 2^-8 code moves the angle across a code boundary, and the observers show
         # that in their rotated samples; the positive tie and the slot after it are rotated one unit lower
         def emit(slot, observe):
@@ -1300,7 +1309,7 @@ def case_steps(lanes):
         for shift in shifts:
             write_all(STEP, [step_value(31, shift) if which else step_value(shift, 31)] * SLOTS)
             tile = probe.state().tiles[0]
-            expect((tile.theta_acc, tile.phi_acc) == (512 << 8, 0), f"angles moved at shift {shift}")
+            expect((tile.theta_acc, tile.phi_acc) == base, f"angles moved at shift {shift}")
             # one lane alone reaches few exact products of larger powers of two, so a tie and its
             # positive partner are left out together when either is missing
             half = 1 << (shift - 1)
@@ -1344,12 +1353,13 @@ def hold_bound(threshold):
 
 
 def error_lanes():
-    # lanes with one polarization at zero give S2 = S3 = 0, so no gradient turns the tile; the odd errors
-    # from 235 to 253 have no such lane, and the filter reaches those magnitudes by alternating neighbours
+    # lanes with one polarization at zero give S2 = S3 = 0, so no gradient turns the tile; the errors 232
+    # and the odd ones from 243 to 253 have no such lane, and the filter reaches those magnitudes by
+    # alternating neighbours
     found = {}
     for i in range(-128, 128):
         for q in range(-128, 128):
-            found.setdefault(min(255, (i * i + q * q) >> 7), []).append((i, q))
+            found.setdefault(min(255, (i * i + q * q + 64) >> 7), []).append((i, q))
     return found
 
 
@@ -1377,13 +1387,13 @@ class ErrorSource:
 
     def error_for(self, target):
         # the error that brings the filter closest to the middle of the target magnitude
-        wanted = 16 * target + 8 - self.filter + (self.filter >> 4)
+        wanted = 16 * target - self.filter + error_decay(self.filter)
         return min(self.LANES, key=lambda error: (abs(error - wanted), error))
 
     def slot(self, edge):
         target = self.targets[min(self.position, len(self.targets) - 1)]
         error = self.error_for(target)
-        self.filter = self.filter - (self.filter >> 4) + error
+        self.filter = self.filter - error_decay(self.filter) + error
         self.position += 1
         i, q = self.rng.choice(self.LANES[error])
         other = complex(self.rng.randrange(-90, 91), self.rng.randrange(-90, 91))
@@ -1419,7 +1429,7 @@ def lock_decisions(stimulus, lanes):
     previous = [None] * SLOTS
     raised_from = [None] * SLOTS
     for rst_n, in_type, valid, freeze, data in stimulus.rows:
-        before = [(tile.rst_local, tile.err_acc >> 4, tile.lock_threshold, tile.lock_q, tile.freeze_pin)
+        before = [(tile.rst_local, error_decay(tile.err_acc), tile.lock_threshold, tile.lock_q, tile.freeze_pin)
                   for tile in top.tiles]
         top.step(rst_n, in_type, valid, data, freeze)
         for k, tile in enumerate(top.tiles):
@@ -1548,6 +1558,316 @@ def case_hysteresis(lanes):
     return stimulus, outputs, f"{sum(len(found) for found in kinds)} kinds of lock decision over the tiles"
 
 
+# angle codes and error filter rounding
+
+ROUNDING_HOLD = 30
+ROUNDING_SHIFT = 10
+KICK_SETTLE = 12
+
+
+def rounded_codes(theta_acc, phi_acc):
+    return rnd_sat(theta_acc, 8, 12) & 0xFFF, (phi_acc + 128) >> 8 & 0xFFF
+
+
+def truncated_codes(theta_acc, phi_acc):
+    return theta_acc >> 8 & 0xFFF, phi_acc >> 8 & 0xFFF
+
+
+def level_slot(xi, xq, yi, yq):
+    lane = pack_lane(complex(xi, xq), complex(yi, yq))
+    return lane | lane << 32
+
+
+class PlanSource:
+    """One planned slot a sample, and the last one again once the plan ends."""
+
+    def __init__(self, slots):
+        self.slots = slots
+        self.position = 0
+
+    def slot(self, edge):
+        value = self.slots[min(self.position, len(self.slots) - 1)]
+        self.position += 1
+        return value
+
+
+# Tiles 0 to 2 hold their angles at 0 with adaptation off, so the butterfly passes the levels unchanged
+# and lane 0 sets S1. Tiles 0 and 1 start with X = 91 + 0j, S1 = 8281 and error 65.
+ROUNDING_LEVELS = [
+    [((91, 0, 0, 0), 300), ((-128, -128, 0, 8), 150), ((91, 0, 0, 0), 150)],
+    [((91, 0, 0, 0), 300), ((-128, -128, 13, 4), 150), ((0, 0, -128, -128), 150)],
+    [((0, 0, 0, 0), 60), ((0, 0, 91, 0), 240), ((91, 0, 3, 4), 150), ((91, 0, 1, 5), 150)],
+]
+
+# Tiles 3 to 7 step their angle from a written code onto each target in turn. None stands for a
+# THETA write of -1024.
+ROUNDING_THETA = {
+    3: (300, [76927, 76928, 76929, 77000, 77056]),
+    4: (-300, [-76927, -76928, -76929, -76801]),
+    5: (1024, [262143, 262016, 262015, None, -262017, -262016, -262015]),
+}
+ROUNDING_PHI = {
+    6: (1001, [256383, 256384, 256385, 256456]),
+    7: (4095, [1048447, 1048448, 1048575, 0, 128]),
+}
+ROUNDING_PHI_THETA = 512
+
+# Tile 4 at last takes one phase step at shift 0 from a lane-0 sum S3*c*b_r - S2*c*b_i that lies
+# less than 8 above a rounding boundary of T_phi, or on it, with bits 3 and 4 of S3*c*b_r set.
+BOUNDARY_TILE = 4
+BOUNDARY_THETA = -300
+BOUNDARY_PHI = 700
+BOUNDARY_SHIFT = 0
+
+
+def kick_slot(rng, codes, which, step):
+    # lane 0 alone gives a gradient that rounds to exactly this step, and lane 1 is silent
+    for _ in range(200000):
+        lane = [rng.randrange(-128, 128) for _ in range(4)]
+        if rnd_sat(lane_gradients(lane, *codes)[which], ROUNDING_SHIFT, 20) == step:
+            return lane_word(lane)
+    raise CaseError(f"no slot steps by {step} at codes {codes}")
+
+
+def other_codes(theta_acc, phi_acc, which):
+    # the codes that a wrong rounding would give, or failing that a neighbour with other coefficients
+    right = rounded_codes(theta_acc, phi_acc)
+    candidates = [truncated_codes(theta_acc, phi_acc)]
+    for offset in (1, -1, 2, -2):
+        if which == 0:
+            candidates.append(((right[0] + offset) & 0xFFF, right[1]))
+        else:
+            candidates.append((right[0], (right[1] + offset) & 0xFFF))
+    for codes in candidates:
+        if coefficients(*codes)[:3] != coefficients(*right)[:3]:
+            return codes
+    raise CaseError(f"no codes near {right} rotate differently")
+
+
+def quiet_slots(rng, right, wrong, which):
+    # slots whose step at the right codes rounds to 0 and whose rotation differs at the wrong ones
+    lanes_found = []
+    while len(lanes_found) < 8:
+        lane = [rng.randrange(-128, 128) for _ in range(4)]
+        if abs(lane_gradients(lane, *right)[which]) < 1 << (ROUNDING_SHIFT - 2):
+            if butterfly(lane, *coefficients(*right)[:3]) != butterfly(lane, *coefficients(*wrong)[:3]):
+                lanes_found.append(lane_word(lane))
+    return [lanes_found[n] | lanes_found[n + 1] << 32 for n in range(0, 8, 2)]
+
+
+def angle_plan(rng, which, written, targets):
+    """Slots that step one angle onto each target and hold it there, and the writes within them."""
+    if which == 0:
+        theta, phi = written * 256, 0
+    else:
+        theta, phi = ROUNDING_PHI_THETA * 256, written * 256
+    slots = []
+    writes = {}
+    zero = [0] * KICK_SETTLE
+
+    def hold():
+        observers = quiet_slots(rng, rounded_codes(theta, phi), other_codes(theta, phi, which), which)
+        slots.extend(observers[n % len(observers)] for n in range(ROUNDING_HOLD - len(slots) % ROUNDING_HOLD))
+
+    slots.extend(zero)
+    hold()
+    for target in targets:
+        if target is None:
+            writes[len(slots)] = (THETA, -1024 & 0xFFF)
+            theta = -1024 * 256
+        else:
+            codes = rounded_codes(theta, phi)
+            if which == 0:
+                slots.append(kick_slot(rng, codes, 0, target - theta))
+                theta = target
+            else:
+                slots.append(kick_slot(rng, codes, 1, (target - phi) % (1 << 20)))
+                phi = target
+        slots.extend(zero)
+        hold()
+    return slots, writes
+
+
+def unpack_lane_values(word):
+    x, y = unpack_lane(word & 0xFFFFFFFF)
+    return [int(x.real), int(x.imag), int(y.real), int(y.imag)]
+
+
+def rotated_slot(slot, codes):
+    a, br, bi = coefficients(*codes)[:3]
+    return sum(lane_word(butterfly(unpack_lane_values(slot >> (32 * n)), a, br, bi)) << (32 * n) for n in range(2))
+
+
+def boundary_lane(rng, theta_acc, phi_acc):
+    """A lane whose phase step changes when bit 3 or bit 4 of S3*c*b_r is dropped from its sum, and the
+    phase codes that the steps reach, which must rotate differently."""
+    a, br, bi, cp, sp, cbr, cbi = coefficients(*rounded_codes(theta_acc, phi_acc))
+    for _ in range(200000):
+        lane = [rng.randrange(-128, 128) for _ in range(4)]
+        s1, s2, s3 = stokes(*butterfly(lane, a, br, bi))
+        s1r = rnd_sat(s1, 5, 12)
+        total = s3 * cbr - s2 * cbi
+        if (s3 * cbr & 24) != 24:
+            continue
+        steps = [rnd_sat(s1r * rnd_sat(value, 14, 12), BOUNDARY_SHIFT, 20) for value in (total, total - 8, total - 16)]
+        if steps[0] in steps[1:] or max(abs(step) for step in steps) >= 1 << 19:
+            continue
+        reached = [rounded_codes(theta_acc, (phi_acc + step) % (1 << 20)) for step in steps]
+        if all(coefficients(*reached[0])[:3] != coefficients(*other)[:3] for other in reached[1:]):
+            return lane, total, s1r, steps[:2], reached[:2]
+    raise CaseError(f"no lane puts the phase sum at a rounding boundary at angles {theta_acc}, {phi_acc}")
+
+
+def traced_model(stimulus, lanes):
+    """The model run once more with each history word carrying the accumulators that it shows."""
+
+    class Traced(int):
+        pass
+
+    top = Top(lanes)
+    for tile in top.tiles:
+        def edge(*pins, tile=tile, original=tile.edge):
+            state = (tile.theta_acc, tile.phi_acc, tile.err_acc)
+            out_data, out_valid, lock, hist = original(*pins)
+            hist = Traced(hist)
+            hist.state = state
+            return out_data, out_valid, lock, hist
+        tile.edge = edge
+    held = [[] for _ in range(SLOTS)]
+    for rst_n, in_type, valid, freeze, data in stimulus.rows:
+        top.step(rst_n, in_type, valid, data, freeze)
+        for k, tile in enumerate(top.tiles):
+            held[k].append((tile.theta_acc, tile.phi_acc, tile.err_acc))
+    return top, held
+
+
+def longest_run(values, wanted):
+    best = run = 0
+    for value in values:
+        run = run + 1 if value == wanted else 0
+        best = max(best, run)
+    return best
+
+
+def case_rounding(lanes):
+    stimulus = Stimulus(114)
+    rng = stimulus.rng
+    start(stimulus)
+    stimulus.config(TOP, THRESHOLD, 8)
+    stimulus.config(TOP, HISTORY, 0x108)
+
+    plans = [None] * SLOTS
+    writes = [{} for _ in range(SLOTS)]
+    for k, levels in enumerate(ROUNDING_LEVELS):
+        stimulus.config(k, CONTROL, 0)
+        plans[k] = [level_slot(*lane) for lane, count in levels for _ in range(count)]
+    for k, (written, targets) in ROUNDING_THETA.items():
+        stimulus.config(k, STEP, step_value(ROUNDING_SHIFT, 31))
+        stimulus.config(k, THETA, written & 0xFFF)
+        plans[k], writes[k] = angle_plan(rng, 0, written, targets)
+    for k, (written, targets) in ROUNDING_PHI.items():
+        stimulus.config(k, STEP, step_value(31, ROUNDING_SHIFT))
+        stimulus.config(k, THETA, ROUNDING_PHI_THETA)
+        stimulus.config(k, PHI, written)
+        plans[k], writes[k] = angle_plan(rng, 1, written, targets)
+    stimulus.idle(4)
+
+    # every tile runs its plan from the marker on, and the angle tiles hold a silent slot after theirs
+    sources = [PlanSource(plan + ([0] if k >= len(ROUNDING_LEVELS) else [])) for k, plan in enumerate(plans)]
+    length = max(len(plan) for plan in plans)
+    stimulus.marker()
+    for position in range(length):
+        for k in range(SLOTS):
+            if position in writes[k]:
+                stimulus.config(k, *writes[k][position])
+        stimulus.samples(sources, 1)
+    stimulus.samples(sources, 20)
+
+    # every logged row of both memories read back
+    rows = Probe(stimulus, lanes).state().log_ptr
+    expect(0 < rows < 256, f"{rows} rows logged")
+    for row in range(rows):
+        for memory in range(2):
+            stimulus.request(row, memory)
+            stimulus.idle(1)
+    stimulus.idle(RESPONSE_LATENCY + 2)
+
+    # a phase step from a sum at a rounding boundary of T_phi, which one bit less of S3*c*b_r would
+    # change by S1r, and observers that rotate differently at the two angles it could reach
+    theta_acc = BOUNDARY_THETA * 256
+    phi_acc = BOUNDARY_PHI * 256
+    lane, total, s1r, steps, (right, wrong) = boundary_lane(rng, theta_acc, phi_acc)
+    observers = observer_slots(rng, right, wrong)
+    stimulus.config(BOUNDARY_TILE, STEP, step_value(31, BOUNDARY_SHIFT))
+    stimulus.config(BOUNDARY_TILE, THETA, BOUNDARY_THETA & 0xFFF)
+    stimulus.config(BOUNDARY_TILE, PHI, BOUNDARY_PHI)
+    zero = [ConstantSource(0)] * SLOTS
+    stimulus.samples(zero, 16)
+    probe = Probe(stimulus, lanes)
+    tile = probe.state().tiles[BOUNDARY_TILE]
+    expect((tile.theta_acc, tile.phi_acc, tile.neg) == (theta_acc, phi_acc, 0), f"tile {BOUNDARY_TILE} not at its written angles")
+
+    def boundary_samples(slot):
+        sources = zero.copy()
+        sources[BOUNDARY_TILE] = ConstantSource(slot)
+        stimulus.samples(sources, 1)
+
+    boundary_samples(lane_word(lane))
+    stimulus.samples(zero, KICK_SETTLE)
+    for observer in observers:
+        boundary_samples(observer)
+    stimulus.samples(zero, 4)
+    stimulus.idle(12)
+    tile = probe.state().tiles[BOUNDARY_TILE]
+    expect(tile.phi_acc == (phi_acc + steps[0]) % (1 << 20), f"tile {BOUNDARY_TILE} phase at {tile.phi_acc}, not {phi_acc + steps[0]}")
+
+    expect(len(stimulus.rows) < 8 * 256, "the log pointer wraps")
+    outputs = simulate(stimulus, lanes)
+    top, held = traced_model(stimulus, lanes)
+
+    # the observers leave in a row, rotated by the stepped phase
+    seen = [slot_of(data, BOUNDARY_TILE) for out_type, valid, _, data in outputs if out_type == 0 and valid >> BOUNDARY_TILE & 1]
+    shown = [rotated_slot(observer, right) for observer in observers]
+    expect(any(seen[n:n + len(shown)] == shown for n in range(len(seen))), "observers not rotated by the stepped phase")
+
+    # the error filter of the request's case, the decay ties and the saturated error sample
+    for k in (0, 1):
+        expect(longest_run([state[2] for state in held[k]], 1047) >= 150, f"tile {k} error filter not held at 1047")
+    expect(any(longest_run([state[2] for state in held[k]], tie) >= 20 for k in range(3) for tie in (1032, 4072)),
+           "no error filter held on a decay tie")
+    saturated = [lane for levels in ROUNDING_LEVELS for lane, _ in levels if (abs(stokes(*lane)[0]) + 64) >> 7 > 255]
+    expect(len(saturated) >= 2, "no error sample saturates")
+    expect(all(state[:2] == (0, 0) for k in range(3) for state in held[k]), "an error tile's angles moved")
+
+    # every target held long enough for a log strobe
+    for k, (written, targets) in ROUNDING_THETA.items():
+        for target in [written * 256] + [-1024 * 256 if t is None else t for t in targets]:
+            expect(longest_run([state[0] for state in held[k]], target) >= 16, f"tile {k} theta_acc never held at {target}")
+    for k, (written, targets) in ROUNDING_PHI.items():
+        for target in [written * 256] + targets:
+            expect(longest_run([state[1] for state in held[k]], target) >= 16, f"tile {k} phi_acc never held at {target}")
+
+    # history words read back whose fields truncation of the same accumulators would change
+    changed = [0, 0, 0]
+    read = 0
+    for out_type, _, _, data in outputs:
+        if out_type != HISTORY_WORD:
+            continue
+        row, memory = data >> 128 & 0xFF, data >> 136 & 1
+        for word in top.history[memory][row]:
+            theta_acc, phi_acc, err_acc = word.state
+            read += 1
+            codes = truncated_codes(theta_acc, phi_acc)
+            changed[0] += word & 0xFFF != codes[0]
+            changed[1] += word >> 12 & 0xFFF != codes[1]
+            changed[2] += word >> 24 != err_acc >> 4
+    expect(all(changed), f"history words changed by rounding {changed}")
+    return stimulus, outputs, (f"error filter at 1047 (magnitude 65) on tiles 0 and 1, {read} history words read, "
+                               f"{changed[0]} theta, {changed[1]} phi and {changed[2]} error fields that truncation would change, "
+                               f"tile {BOUNDARY_TILE} phase sum {total} with S1r {s1r} steps phi by {steps[0]} at shift "
+                               f"{BOUNDARY_SHIFT} ({steps[1]} without bit 3 or bit 4 of S3*c*b_r)")
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "exact": case_exact,
@@ -1560,6 +1880,7 @@ CASE_BUILDERS = {
     "config": case_config,
     "steps": case_steps,
     "hysteresis": case_hysteresis,
+    "rounding": case_rounding,
 }
 
 
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index ec76f30..58898d7 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -216,7 +216,7 @@ def test_sample_matches_reference():
                 expected += rotated
                 s1, s2, s3 = model.stokes(*rotated)
                 if lane == 0:
-                    assert error == min(255, abs(s1) >> 7)
+                    assert error == min(255, (abs(s1) + 64) >> 7)
                 if lane < lanes:
                     s1r = rnd_sat(s1, 5, 12)
                     theta_sum += s1r * rnd_sat(s2 * cp + s3 * sp, 14, 12)
@@ -608,6 +608,157 @@ def test_lock_path():
     assert locks.index(4) == 10 and set(locks[10:]) == {4}
 
 
+# rounding of the angle codes and the error filter
+
+def magnitude(err_acc):
+    return (err_acc + 8) >> 4
+
+
+def lane_word(xi, xq, yi, yq):
+    return pack([(complex(xi, xq), complex(yi, yq)), (0, 0)])
+
+
+def still_tile():
+    tile = Tile()
+    reset_tile(tile)
+    write(tile, model.CONTROL, 0)
+    return tile
+
+
+def hold_angles(tile, theta_acc, phi_acc):
+    tile.theta_acc, tile.phi_acc = theta_acc, phi_acc
+    return idle(tile)["hist_data"]
+
+
+def test_error_case_settles_at_65():
+    tile = still_tile()
+    word = pack([(91, 0), (91, 0)])
+    filters = []
+    for _ in range(300):
+        tile.step(1, word, 1, 0, 0, 0, 0)
+        filters.append(tile.err_acc)
+    hist = idle(tile, 8)["hist_data"]
+
+    # S1 = 8281 gives e = 65, and the first sample takes the filter from 4080 to 4080 - 255 + 65
+    first = next(value for value in filters if value != model.ERROR_RESET)
+    assert first == 3890
+    assert tile.err_acc == 1047
+    assert hist >> 24 == 65
+    assert hist & 0xFFFFFF == 0
+
+
+# theta_acc and its code, ties away from zero on both signs
+THETA_CODES = [
+    (0, 0), (127, 0), (128, 1), (129, 1), (-127, 0), (-128, -1), (-129, -1),
+    (76927, 300), (76928, 301), (76929, 301), (77000, 301), (77056, 301),
+    (-76801, -300), (-76927, -300), (-76928, -301), (-76929, -301),
+    (262144, 1024), (262143, 1024), (262016, 1024), (262015, 1023),
+    (-262144, -1024), (-262143, -1024), (-262016, -1024), (-262015, -1023),
+]
+
+
+@pytest.mark.parametrize("theta_acc, expected", THETA_CODES)
+def test_theta_code_rounds(theta_acc, expected):
+    tile = still_tile()
+    hist = hold_angles(tile, theta_acc, 0)
+    assert hist & 0xFFF == expected & 0xFFF
+    assert tile.trig[0] == ((expected & 0xFFF) << 12, 0)
+
+
+# phi_acc and its code, ties up, and 4095.5 codes or more wrap to 0
+PHI_CODES = [
+    (0, 0), (127, 0), (128, 1), (256000, 1000), (256127, 1000), (256128, 1001), (256129, 1001),
+    (256200, 1001), (524160, 2048), (1048320, 4095), (1048447, 4095), (1048448, 0), (1048575, 0),
+]
+
+
+@pytest.mark.parametrize("phi_acc, expected", PHI_CODES)
+def test_phi_code_rounds_and_wraps(phi_acc, expected):
+    tile = still_tile()
+    hist = hold_angles(tile, 0, phi_acc)
+    assert (hist >> 12) & 0xFFF == expected
+    assert tile.trig[0] == (expected, 0)
+
+
+@pytest.mark.parametrize("theta_acc, phi_acc, codes, truncated, lane", [
+    (76928, 0, (301, 0), (300, 0), (-7, -62, 61, 114)),
+    (131072, 1048448, (512, 0), (512, 4095), (112, 13, 97, 86)),
+])
+def test_codes_reach_the_rotation(theta_acc, phi_acc, codes, truncated, lane):
+    tile = still_tile()
+    tile.theta_acc, tile.phi_acc = theta_acc, phi_acc
+    expected = model.butterfly(lane, *model.coefficients(*codes)[:3])
+    assert expected != model.butterfly(lane, *model.coefficients(*truncated)[:3])
+    idle(tile, 6)
+    outputs = [tile.step(1, lane_word(*lane), 1, 0, 0, 0, 0)] + [idle(tile) for _ in range(4)]
+    assert outputs[4]["out_valid"] == 1
+    assert list(model.unpack_slot(outputs[4]["out_data"].to_bytes(8, "little"))[:4]) == expected
+
+
+# lanes at angle 0 with the S1 that they give and the error sample of that S1
+ERROR_SAMPLES = [
+    ((0, 0, 0, 0), 0, 0),
+    ((8, 0, 1, 0), 63, 0),
+    ((8, 0, 0, 0), 64, 1),
+    ((0, 0, 8, 0), -64, 1),
+    ((14, 0, 1, 2), 191, 1),
+    ((14, 0, 2, 0), 192, 2),
+    ((91, 0, 1, 5), 8255, 64),
+    ((91, 0, 3, 4), 8256, 65),
+    ((91, 0, 0, 0), 8281, 65),
+    ((0, 0, 91, 0), -8281, 65),
+    ((-128, -128, 12, 7), 32575, 254),
+    ((-128, -128, 13, 4), 32583, 255),
+    ((-128, -128, 1, 8), 32703, 255),
+    ((-128, -128, 0, 8), 32704, 255),
+    ((-128, -128, 0, 0), 32768, 255),
+    ((0, 0, -128, -128), -32768, 255),
+]
+
+
+@pytest.mark.parametrize("lane, s1, expected", ERROR_SAMPLES)
+def test_error_sample_rounds_and_saturates(lane, s1, expected):
+    assert model.stokes(*lane)[0] == s1
+    _, error, _, _, _ = Tile().sample(lane_word(*lane), (0, 0))
+    assert error == expected
+
+
+def test_error_sample_enters_filter():
+    tile = still_tile()
+    tile.step(1, lane_word(-128, -128, 13, 4), 1, 0, 0, 0, 0)
+    idle(tile, 8)
+    assert tile.err_acc == 4080 - 255 + 255
+
+
+# err_acc, its decay and error magnitude d, and the filter after one sample of error 0 and one of 65
+DECAYS = [
+    (0, 0, 0, 65), (7, 0, 7, 72), (8, 1, 7, 72), (23, 1, 22, 87), (24, 2, 22, 87),
+    (1031, 64, 967, 1032), (1032, 65, 967, 1032), (1047, 65, 982, 1047), (1048, 66, 982, 1047),
+    (4071, 254, 3817, 3882), (4072, 255, 3817, 3882), (4080, 255, 3825, 3890), (4087, 255, 3832, 3897),
+]
+
+
+@pytest.mark.parametrize("err_acc, decay, after_zero, after_65", DECAYS)
+def test_error_decay_rounds(err_acc, decay, after_zero, after_65):
+    tile = still_tile()
+    tile.err_acc = err_acc
+    assert idle(tile)["hist_data"] >> 24 == decay
+    for lane, expected in (((0, 0, 0, 0), after_zero), ((91, 0, 0, 0), after_65)):
+        tile.err_acc = err_acc
+        tile.step(1, lane_word(*lane), 1, 0, 0, 0, 0)
+        idle(tile, 8)
+        assert tile.err_acc == expected
+
+
+def test_lock_reads_rounded_magnitude():
+    tile = still_tile()
+    for err_acc, lock in ((519, 1), (520, 0), (511, 1), (504, 1)):
+        tile.lock_q = 0
+        tile.err_acc = err_acc
+        idle(tile)
+        assert tile.lock_q == lock, err_acc
+
+
 # lock hysteresis
 
 def lock_rule(magnitude, threshold, locked):
@@ -620,7 +771,7 @@ def error_word(error):
     # X alone on lane 0, so that S2 and S3 are zero and no gradient moves the angles
     for i in range(129):
         for q in range(i + 1):
-            if min(255, (i * i + q * q) >> 7) == error:
+            if min(255, (i * i + q * q + 64) >> 7) == error:
                 return pack([(complex(-i, -q), 0), (0, 0)])
     raise ValueError(error)
 
@@ -628,7 +779,7 @@ def error_word(error):
 def settle(tile, error, samples=160, freeze=0):
     word = error_word(error)
     locks = [tile.step(1, word, 1, 0, 0, 0, freeze)["lock"] for _ in range(samples)]
-    assert tile.err_acc >> 4 == error
+    assert magnitude(tile.err_acc) == error
     return locks
 
 
@@ -645,22 +796,21 @@ def test_lock_rule_every_value():
     tile = Tile()
     reset_tile(tile)
     for threshold in range(256):
-        for magnitude in range(256):
+        for level in range(256):
             for locked in (0, 1):
                 tile.lock_threshold = threshold
-                tile.err_acc = 16 * magnitude + (threshold & 15)
+                tile.err_acc = 16 * level - 8 + (threshold & 15) if level else threshold & 7
                 tile.lock_q = locked
                 idle(tile)
-                assert tile.lock_q == lock_rule(magnitude, threshold, locked), (threshold, magnitude, locked)
+                assert tile.lock_q == lock_rule(level, threshold, locked), (threshold, level, locked)
                 assert tile.lock_out == locked
 
 
-# an error of 239 has no lane with one polarization at zero, so that threshold is met from 238
 @pytest.mark.parametrize("threshold, met, inside, above", [
     (32, 32, 48, 49),
     (0, 0, 16, 17),
     (100, 100, 116, 117),
-    (239, 238, 255, None),
+    (239, 239, 255, None),
     (240, 240, 255, None),
 ])
 def test_lock_hysteresis(threshold, met, inside, above):
@@ -694,14 +844,14 @@ def test_lock_chatter_at_threshold():
     for _ in range(200):
         for word in (ones, zeros):
             locks.append(tile.step(1, word, 1, 0, 0, 0, 0)["lock"])
-        assert 31 <= tile.err_acc >> 4 <= 33
+        assert 31 <= magnitude(tile.err_acc) <= 33
     assert set(locks) == {1}
 
 
 def test_lock_threshold_255_sets_at_once():
     tile = Tile()
     reset_tile(tile)
-    assert tile.err_acc >> 4 == 255
+    assert magnitude(tile.err_acc) == 255
     tile.step(1, 0, 0, 1, model.LOCK, 255, 0)
     locks = [idle(tile)["lock"] for _ in range(3)]
     assert locks == [0, 0, 1]
