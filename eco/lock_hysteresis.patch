--- a/model/ptr_model.py
+++ b/model/ptr_model.py
@@ -7,6 +7,7 @@
 THETA_LIMIT = 262144
 PHI_WRAP = 1 << 20
 ERROR_RESET = 4080
+LOCK_HOLD = 16
 
 STEP, LOCK, THETA, PHI, CONTROL = range(5)
 
@@ -211,7 +212,7 @@
         else:
             self.hist_out = ((self.err_acc >> 4) << 24) | ((phi_acc >> 8) << 12) | ((theta_acc >> 8) & 0xFFF)
             self.lock_out = self.lock_q
-            self.lock_q = 1 if (self.err_acc >> 4) <= self.lock_threshold else 0
+            self.lock_q = 1 if (self.err_acc >> 4) <= self.lock_bound() else 0
 
             # out pin from stage 6
             record = pipe[1]
@@ -277,6 +278,11 @@
 
         return self.out_data, self.out_valid, self.lock_out, self.hist_out
 
+    def lock_bound(self):
+        if self.lock_q:
+            return min(self.lock_threshold + LOCK_HOLD, 255)
+        return self.lock_threshold
+
     def write(self, address, data, phi_acc, neg, theta_acc):
         # a forced angle replaces the whole update of this edge
         if address == STEP:
--- a/rtl/tile/ptr_lock_detector.sv
+++ b/rtl/tile/ptr_lock_detector.sv
@@ -10,11 +10,15 @@
 );
 
   localparam logic [11:0] ERROR_RESET = 12'd4080;
+  localparam logic [8:0]  HOLD_MARGIN = 9'd16;
 
   logic        filter_clk;
   logic [16:0] magnitude;
   logic [7:0]  sample_error;
   logic [11:0] error_filter;
+  logic [8:0]  hold_sum;
+  logic [7:0]  hold_bound;
+  logic [7:0]  lock_bound;
 
   // error magnitude
   assign magnitude = s1[16] ? -s1 : s1;
@@ -38,11 +42,16 @@
 
   assign error_level = error_filter[11:4];
 
+  // lock with hysteresis
+  assign hold_sum = {1'b0, lock_threshold} + HOLD_MARGIN;
+  assign hold_bound = hold_sum[8] ? 8'd255 : hold_sum[7:0];
+  assign lock_bound = lock ? hold_bound : lock_threshold;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       lock <= 1'b0;
     end else begin
-      lock <= (error_level <= lock_threshold);
+      lock <= (error_level <= lock_bound);
     end
   end
 
--- a/tb/ptr_top_tb.sv
+++ b/tb/ptr_top_tb.sv
@@ -12,6 +12,8 @@
   // butterflies at most 4 samples later
   localparam int WRITE_LAG = 4;
   localparam logic [7:0] THETA_ADDRESS = 8'h02;
+  localparam logic [7:0] LOCK_ADDRESS = 8'h01;
+  localparam logic [3:0] TOP_TARGET = 4'd8;
 
   localparam logic [1:0] SAMPLE = 2'd0;
   localparam logic [1:0] CONFIG = 2'd1;
@@ -57,6 +59,7 @@
   logic [31:0] length_word [0:0];
 
   string test_name;
+  string case_folder;
   string case_path;
   real period_ns;
   real high_ns;
@@ -385,8 +388,360 @@
     end
   endtask
 
+  // lock rule
+  // Every lock decision that cr_lock shows is checked against the rule, with an error filter and a
+  // threshold that the bench keeps for each tile. The filter takes lane 0 of each rotated sample at the
+  // output, because a sample leaves the top at the edge where it enters the tile's filter. The decision
+  // at edge z reads the filter after edge z-1 and shows on cr_lock after edge z+3. A LOCK write is used
+  // from the first decision whose edge z has the sample of its tag out by edge z+4, and never before the
+  // sample ahead of it is out by edge z+4. Between the two either threshold is accepted.
+  localparam int LOCK_HOLD = 16;
+  localparam int THRESHOLD_RESET = 32;
+  localparam int ERROR_RESET = 4080;
+  localparam int NO_SAMPLE = -1;
+  localparam int UNKNOWN = -2;
+
+  localparam int SET_AT_THRESHOLD = 0;
+  localparam int CLEAR_IN_BAND = 1;
+  localparam int HOLD_IN_BAND = 2;
+  localparam int HOLD_AT_BOUND = 3;
+  localparam int DROP_PAST_BOUND = 4;
+  localparam int HOLD_CAPPED = 5;
+  localparam int RESET_WHILE_SET = 6;
+  localparam int FROZEN_HOLD_IN_BAND = 7;
+  localparam int FROZEN_HOLD_AT_BOUND = 8;
+  localparam int FROZEN_DROP = 9;
+  localparam int FROZEN_CLEAR_IN_BAND = 10;
+  localparam int FROZEN_SET = 11;
+  localparam int LOWERED_HELD = 12;
+  localparam int LOWERED_DROPPED = 13;
+  localparam int HELD_PAST_OLD_BOUND = 14;
+  localparam int KINDS = 15;
+
+  logic [7:0] lock_seen [MAX_EDGES];
+  int lane_error [SLOTS][MAX_EDGES];
+  bit config_refused [MAX_EDGES];
+  bit lock_kind [SLOTS][KINDS][256];
+  int lock_decisions;
+  int lock_unknown;
+
+  function automatic int hold_bound(input int threshold);
+    return (threshold + LOCK_HOLD > 255) ? 255 : threshold + LOCK_HOLD;
+  endfunction
+
+  function automatic int sample_error(input logic [31:0] lane);
+    int s1;
+    s1 = $signed(lane[7:0]) * $signed(lane[7:0]) + $signed(lane[15:8]) * $signed(lane[15:8])
+       - $signed(lane[23:16]) * $signed(lane[23:16]) - $signed(lane[31:24]) * $signed(lane[31:24]);
+    if (s1 < 0)
+      s1 = -s1;
+    return (s1 >> 7 > 255) ? 255 : s1 >> 7;
+  endfunction
+
+  task automatic record_lock(input int index);
+    lock_seen[index] = cr_lock;
+    config_refused[index] = 0;
+    if (index >= RESPONSE_LATENCY && out_type === STATUS && out_data[11:10] === 2'b11)
+      config_refused[index - RESPONSE_LATENCY] = 1;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (out_type !== SAMPLE || out_valid[slot] !== 1'b1)
+        lane_error[slot][index] = NO_SAMPLE;
+      else if ($isunknown(out_data[64*slot +: 32]))
+        lane_error[slot][index] = UNKNOWN;
+      else
+        lane_error[slot][index] = sample_error(out_data[64*slot +: 32]);
+    end
+  endtask
+
+  // LOCK writes, by the position of their tag in the subcarrier's samples since its reset
+  int write_slot [MAX_EDGES];
+  int write_position [MAX_EDGES];
+  int write_value [MAX_EDGES];
+  int write_epoch [MAX_EDGES];
+  int write_count;
+  int row_epoch [MAX_EDGES];
+  int tracked_until [MAX_EDGES];
+
+  // A top control write may disable a subcarrier or restart the buffers, after which the tags are not
+  // followed, so the rule is checked only up to it in that reset's span.
+  task automatic collect_lock_writes();
+    logic [511:0] word;
+    logic [7:0] valid;
+    int position [SLOTS];
+    bit marked [SLOTS];
+    int epoch;
+    bit resetting;
+    epoch = 0;
+    resetting = 0;
+    write_count = 0;
+    tracked_until[0] = MAX_EDGES;
+    for (int index = 0; index < edges; index++) begin
+      if (!stim_rst_n(index)) begin
+        if (!resetting) begin
+          epoch++;
+          tracked_until[epoch] = MAX_EDGES;
+          for (int slot = 0; slot < SLOTS; slot++) begin
+            position[slot] = 0;
+            marked[slot] = 0;
+          end
+        end
+        resetting = 1;
+      end
+      else
+        resetting = 0;
+      row_epoch[index] = epoch;
+      if (!reset_free(index - 3, index))
+        continue;
+      word = stim_data(index);
+      valid = stim_valid(index);
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (valid[slot]) begin
+          if (stim_type(index) == MARKER)
+            marked[slot] = 1;
+          else if (stim_type(index) == SAMPLE && marked[slot])
+            position[slot]++;
+        end
+      end
+      if (stim_type(index) != CONFIG || config_refused[index])
+        continue;
+      if (word[43:40] == TOP_TARGET && word[39:32] == 8'h00 && tracked_until[epoch] == MAX_EDGES)
+        tracked_until[epoch] = index;
+      if (word[43:40] < 4'd8 && word[39:32] == LOCK_ADDRESS) begin
+        write_slot[write_count] = int'(word[42:40]);
+        write_position[write_count] = position[word[42:40]];
+        write_value[write_count] = int'(word[7:0]);
+        write_epoch[write_count] = epoch;
+        write_count++;
+      end
+    end
+  endtask
+
+  task automatic note_kind(input int slot, input int kind, input int threshold, input bit frozen);
+    lock_kind[slot][kind][threshold] = 1;
+    if (frozen && kind == HOLD_IN_BAND)
+      lock_kind[slot][FROZEN_HOLD_IN_BAND][threshold] = 1;
+    if (frozen && kind == HOLD_AT_BOUND)
+      lock_kind[slot][FROZEN_HOLD_AT_BOUND][threshold] = 1;
+    if (frozen && kind == CLEAR_IN_BAND)
+      lock_kind[slot][FROZEN_CLEAR_IN_BAND][threshold] = 1;
+  endtask
+
+  task automatic lock_fail(input string text);
+    errors++;
+    if (reported < REPORT_LIMIT)
+      $display("lock rule: %s", text);
+    reported++;
+  endtask
+
+  task automatic check_lock_rule();
+    int shown [MAX_EDGES];
+    int candidates [4];
+    int count;
+    int base;
+    int filter;
+    int state;
+    int next;
+    int magnitude;
+    int epoch;
+    int previous_threshold;
+    int raised_from;
+    int threshold;
+    bit observable;
+    bit frozen;
+    logic [7:0] freeze;
+    int choices;
+    bit can_set;
+    bit can_clear;
+    bit untracked;
+    bit was;
+    bit now;
+    string pending;
+    collect_lock_writes();
+    lock_decisions = 0;
+    lock_unknown = 0;
+    for (int slot = 0; slot < SLOTS; slot++)
+      for (int kind = 0; kind < KINDS; kind++)
+        for (int value = 0; value < 256; value++)
+          lock_kind[slot][kind][value] = 0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+
+      // samples of this tile at the output
+      count = 0;
+      for (int z = 0; z < edges; z++) begin
+        if (lane_error[slot][z] != NO_SAMPLE)
+          count++;
+        shown[z] = count;
+      end
+      base = 0;
+
+      state = UNKNOWN;
+      filter = UNKNOWN;
+      previous_threshold = UNKNOWN;
+      raised_from = UNKNOWN;
+      for (int z = RESET_DEPTH; z + RESET_DEPTH < edges; z++) begin
+        observable = stim_rst_n(z - 3) && stim_rst_n(z - 1);
+        freeze = stim_freeze(z - 3);
+        frozen = freeze[slot];
+
+        // reset of the tile
+        if (!stim_rst_n(z - RESET_DEPTH)) begin
+          if (state == 1)
+            lock_kind[slot][RESET_WHILE_SET][THRESHOLD_RESET] = 1;
+          if (observable)
+            assert (lock_seen[z + 3][slot] === 1'b0)
+            else lock_fail($sformatf("tile %0d lock set by the decision at edge %0d, a reset edge", slot, z));
+          state = 0;
+          filter = ERROR_RESET;
+          base = shown[z];
+          previous_threshold = UNKNOWN;
+          raised_from = UNKNOWN;
+          continue;
+        end
+
+        // thresholds that may stand at this decision
+        epoch = row_epoch[z - RESET_DEPTH];
+        candidates[0] = THRESHOLD_RESET;
+        choices = 1;
+        untracked = z >= tracked_until[epoch];
+        for (int entry = 0; entry < write_count; entry++) begin
+          if (write_slot[entry] != slot || write_epoch[entry] != epoch)
+            continue;
+          if (shown[z + 4] - base >= write_position[entry] + 1)
+            candidates[0] = write_value[entry];
+          else if (write_position[entry] >= 1 && shown[z + 3] - base <= write_position[entry] - 1)
+            break;
+          else if (choices < 4) begin
+            candidates[choices] = write_value[entry];
+            choices++;
+          end
+          else
+            untracked = 1;
+        end
+
+        // the decision
+        next = UNKNOWN;
+        if (state != UNKNOWN && filter != UNKNOWN && !untracked) begin
+          magnitude = filter >> 4;
+          can_set = 0;
+          can_clear = 0;
+          for (int candidate = 0; candidate < choices; candidate++) begin
+            if (magnitude <= ((state == 1) ? hold_bound(candidates[candidate]) : candidates[candidate]))
+              can_set = 1;
+            else
+              can_clear = 1;
+          end
+          if (observable) begin
+            lock_decisions++;
+            pending = "";
+            if (choices > 1)
+              pending = " or a pending one";
+            assert ((lock_seen[z + 3][slot] === 1'b1 && can_set) || (lock_seen[z + 3][slot] === 1'b0 && can_clear))
+            else lock_fail($sformatf("tile %0d lock %b after the decision at edge %0d, error magnitude %0d, lock %0d before, threshold %0d%s",
+                                slot, lock_seen[z + 3][slot], z, magnitude, state, candidates[0], pending));
+            next = (lock_seen[z + 3][slot] === 1'b1) ? 1 : 0;
+          end
+          else if (can_set != can_clear)
+            next = can_set ? 1 : 0;
+
+          // what the decision showed
+          if (choices == 1 && next != UNKNOWN) begin
+            threshold = candidates[0];
+            was = (state == 1);
+            now = (next == 1);
+            if (!was && now && magnitude == threshold)
+              note_kind(slot, SET_AT_THRESHOLD, threshold, frozen);
+            if (!was && !now && magnitude > threshold && magnitude <= hold_bound(threshold))
+              note_kind(slot, CLEAR_IN_BAND, threshold, frozen);
+            if (was && now && magnitude > threshold && magnitude <= hold_bound(threshold))
+              note_kind(slot, HOLD_IN_BAND, threshold, frozen);
+            if (was && now && magnitude == hold_bound(threshold))
+              note_kind(slot, HOLD_AT_BOUND, threshold, frozen);
+            if (was && !now && magnitude == hold_bound(threshold) + 1)
+              note_kind(slot, DROP_PAST_BOUND, threshold, frozen);
+            if (was && now && threshold + LOCK_HOLD > 255 && magnitude == 255)
+              note_kind(slot, HOLD_CAPPED, threshold, frozen);
+            if (frozen && was && !now)
+              note_kind(slot, FROZEN_DROP, threshold, frozen);
+            if (frozen && !was && now)
+              note_kind(slot, FROZEN_SET, threshold, frozen);
+            if (was && previous_threshold != UNKNOWN && threshold < previous_threshold) begin
+              if (now && magnitude > threshold)
+                note_kind(slot, LOWERED_HELD, threshold, frozen);
+              if (!now && magnitude <= hold_bound(previous_threshold))
+                note_kind(slot, LOWERED_DROPPED, threshold, frozen);
+            end
+            if (was && previous_threshold != UNKNOWN && threshold > previous_threshold)
+              raised_from = previous_threshold;
+            if (!now)
+              raised_from = UNKNOWN;
+            if (raised_from != UNKNOWN && was && now && magnitude > hold_bound(raised_from))
+              note_kind(slot, HELD_PAST_OLD_BOUND, threshold, frozen);
+            previous_threshold = threshold;
+          end
+          else
+            previous_threshold = UNKNOWN;
+        end
+        else begin
+          lock_unknown++;
+          previous_threshold = UNKNOWN;
+          raised_from = UNKNOWN;
+          if (observable && !$isunknown(lock_seen[z + 3][slot]))
+            next = (lock_seen[z + 3][slot] === 1'b1) ? 1 : 0;
+        end
+        state = next;
+
+        // the filter takes the sample that leaves the top at this edge
+        if (lane_error[slot][z] == UNKNOWN)
+          filter = UNKNOWN;
+        else if (lane_error[slot][z] != NO_SAMPLE && filter != UNKNOWN)
+          filter = filter - (filter >> 4) + lane_error[slot][z];
+      end
+    end
+    $display("lock rule: %0d decisions checked, %0d not judged", lock_decisions, lock_unknown);
+    if (lock_decisions == 0)
+      fail("no lock decision checked");
+  endtask
+
+  task automatic require_kind(input int slot, input int kind, input int threshold, input string text);
+    if (!lock_kind[slot][kind][threshold])
+      fail($sformatf("tile %0d: no lock decision %s at threshold %0d", slot, text, threshold));
+  endtask
+
+  // what each tile of the hysteresis run is built to show
+  task automatic check_hysteresis();
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      require_kind(slot, RESET_WHILE_SET, THRESHOLD_RESET, "reset while set");
+      require_kind(slot, SET_AT_THRESHOLD, THRESHOLD_RESET, "set at the threshold");
+      require_kind(slot, CLEAR_IN_BAND, THRESHOLD_RESET, "kept clear above the threshold");
+      require_kind(slot, HOLD_IN_BAND, THRESHOLD_RESET, "held above the threshold");
+      require_kind(slot, HOLD_AT_BOUND, THRESHOLD_RESET, "held at the hold bound");
+      require_kind(slot, DROP_PAST_BOUND, THRESHOLD_RESET, "cleared one above the hold bound");
+    end
+    require_kind(1, SET_AT_THRESHOLD, 0, "set at the threshold");
+    require_kind(1, HOLD_AT_BOUND, 0, "held at the hold bound");
+    require_kind(1, DROP_PAST_BOUND, 0, "cleared one above the hold bound");
+    require_kind(1, CLEAR_IN_BAND, 0, "kept clear above the threshold");
+    require_kind(2, CLEAR_IN_BAND, 239, "kept clear above the threshold");
+    require_kind(2, SET_AT_THRESHOLD, 239, "set at the threshold");
+    require_kind(2, HOLD_AT_BOUND, 239, "held at the hold bound");
+    require_kind(3, CLEAR_IN_BAND, 240, "kept clear above the threshold");
+    require_kind(3, SET_AT_THRESHOLD, 240, "set at the threshold");
+    require_kind(3, HOLD_CAPPED, 240, "held at 255 with the bound capped");
+    require_kind(4, SET_AT_THRESHOLD, 255, "set at the threshold");
+    require_kind(5, LOWERED_HELD, 80, "held through a lower threshold");
+    require_kind(5, LOWERED_DROPPED, 70, "cleared by a lower threshold");
+    require_kind(6, HELD_PAST_OLD_BOUND, 60, "held past the bound of the threshold before a raise");
+    require_kind(6, DROP_PAST_BOUND, 60, "cleared one above the raised hold bound");
+    require_kind(7, FROZEN_HOLD_IN_BAND, THRESHOLD_RESET, "held above the threshold while frozen");
+    require_kind(7, FROZEN_HOLD_AT_BOUND, THRESHOLD_RESET, "held at the hold bound while frozen");
+    require_kind(7, FROZEN_DROP, THRESHOLD_RESET, "cleared while frozen");
+    require_kind(7, FROZEN_CLEAR_IN_BAND, THRESHOLD_RESET, "kept clear above the threshold while frozen");
+    require_kind(7, FROZEN_SET, THRESHOLD_RESET, "set while frozen");
+  endtask
+
   // one edge
   task automatic check_edge(input int index);
+    record_lock(index);
     count_input(index);
     track_requests(index);
     if (test_name == "config")
@@ -414,6 +769,7 @@
   task automatic final_checks();
     int latency;
     real rate;
+    check_lock_rule();
     case (test_name)
       "workload": begin
         if (window_start < 0 || full_words < 1000)
@@ -455,6 +811,11 @@
             fail($sformatf("slot %0d: lock did not change during freeze", slot));
         end
       end
+      "hysteresis": begin
+        check_hysteresis();
+        if (cr_lock !== 8'hFF)
+          fail($sformatf("cr_lock %h at the end, all locked expected", cr_lock));
+      end
       "converge": begin
         if (cr_lock !== 8'hFF)
           fail($sformatf("cr_lock %h at the end, all locked expected", cr_lock));
@@ -523,7 +884,9 @@
       $display("no +test=NAME given");
       return 0;
     end
-    case_path = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    case_path = {case_folder, "/", test_name};
     if (!file_exists({case_path, ".len"}) || !file_exists({case_path, ".stim"}) || !file_exists({case_path, ".exp"})) begin
       $display("case files %s.len, .stim, .exp not found", case_path);
       return 0;
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -5,9 +5,10 @@
 compares its outputs after every edge with those of the reference model,
 ``model/ptr_model.py``. It also makes checks of its own, written from the Chimango-PTR
 interface specification, that do not depend on the model. Each run is chosen by a plusarg
-(``+test=NAME``) and reads ``tests/cases/NAME.*``. The clock period comes from
-``+period_ns`` (0.941 ns when it is missing). The last line of a run is ``BENCH PASS`` or
-``BENCH FAIL``, and a watchdog ends a run that stops advancing.
+(``+test=NAME``) and reads ``NAME.*`` from ``tests/cases``, or from the folder that
+``+cases=FOLDER`` names. The clock period comes from ``+period_ns`` (0.941 ns when it is
+missing). The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a
+run that stops advancing.
 
 Runs
 ----
@@ -50,7 +51,7 @@
      - none beyond the common ones
      - R1, and the minimum reset length in mid-traffic
    * - ``freeze``
-     - tiles set onto their channels, then a 25 degree transient over 400 cycles, with
+     - tiles set onto their channels, then a 50 degree transient over 400 cycles, with
        subcarriers 0 to 3 frozen from its 100th to its 340th cycle, and history and status
        requests meanwhile
      - ``cr_lock`` of subcarriers 0 to 3 changes while they are frozen
@@ -89,6 +90,21 @@
        samples whether the angle crossed a code boundary; then QPSK at ordinary shifts
      - none beyond the common ones
      - bit-exact rounding and saturation of the angle steps
+   * - ``hysteresis``
+     - samples with one polarization at zero, whose lane-0 error steers each tile's error
+       filter along a plan: tile 0 chatters at both edges of the hold band at the reset
+       threshold of 32 and tile 1 at threshold 0, tiles 2 to 4 are set at thresholds 239,
+       240 and 255 and held up to an error of 255, tile 5 has its threshold lowered while
+       locked (once within the new band, once past it), tile 6 raised while locked, and
+       tile 7 is frozen while its error crosses the band; then a reset of 2 edges with
+       every tile locked and a LOCK write still queued, and the plan of tile 0 on every
+       tile
+     - each tile's lock decisions include those its plan is built for (set at the
+       threshold, kept clear and held inside the band, held at the bound, cleared one
+       above it, held at 255 with the bound capped, held and cleared after a lower
+       threshold, held past the old bound after a higher one, set and cleared while frozen,
+       reset while set), and every tile is locked at the end
+     - the lock hysteresis of release 1.3
 
 The common checks of every run, from the fourth edge on, are:
 
@@ -98,6 +114,13 @@
 * Every REQUEST word with ``rst_n`` high from 3 edges before it to 8 edges after it gets
   exactly one response 12 edges later, of the kind that its word and the refusal rule call
   for, and every response word follows a REQUEST or CONFIG word by 12 edges.
+* Every lock decision that ``cr_lock`` shows follows the lock rule of the specification. The
+  bench keeps an error filter for each tile, fed with lane 0 of the tile's rotated samples at
+  the output, and the tile's threshold from the LOCK words, each applied from the sample of
+  its tag. A decision made while a write may or may not have landed may follow either
+  threshold. After a CONTROL write to the top, which may disable a subcarrier or restart the
+  buffers, the rule is not judged until the next reset. The run prints how many decisions
+  it checked.
 
 Cases
 -----
@@ -143,7 +166,7 @@
 
 ``out_type``, ``out_valid`` and ``cr_lock`` are compared at every edge from edge 4 on.
 ``out_data`` is compared in the slots whose ``out_valid`` bit is set, and whole in a response
-word. Every case begins with ``rst_n`` low for at least 2 edges. The ten runs hold 18,602
+word. Every case begins with ``rst_n`` low for at least 2 edges. The eleven runs hold 19,058
 edges together.
 
 Running
@@ -224,3 +247,10 @@
        ``GRAD_LANES`` at 1
      - One lane gives a phase gradient below 406,300, under the 524,288 at which a step
        saturates at shift 0. With two lanes the ``steps`` run reaches it.
+   * - the reset of the lock state lost (``ptr_lock_detector.sv``, the reset branch of
+       ``lock`` never taken)
+     - The first edge of a reset sets the error filter to magnitude 255, the threshold to 32
+       and the tile's ``lock`` port register to 0. At the second edge the lock state is
+       decided from a magnitude of 255 against a bound of at most 48, so it is 0 as with its
+       reset, and the state left by the first edge never reaches the port. Only a reset of a
+       single edge, shorter than the minimum, would show the mutant.
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -9,7 +9,7 @@
 ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
-from ptr_model import Top, butterfly, coefficients, rnd_sat, stokes
+from ptr_model import ERROR_RESET, Top, butterfly, coefficients, rnd_sat, stokes
 
 CASES = ROOT / "tests" / "cases"
 TILE_RTL = ROOT / "rtl" / "tile" / "ptr_tile.sv"
@@ -643,14 +643,15 @@
     for k, (theta, phi) in enumerate(channels):
         preset(stimulus, k, theta, phi)
 
-    # the transient turns every channel by 25 degrees over 400 edges
+    # the transient turns every channel by 50 degrees over 400 edges, so that the frozen tiles pass the
+    # hold bound of their lock
     transient_start = stimulus.edge + 250
     transient_length = 400
 
     def channel(edge, k):
         theta, phi = channels[k]
         progress = min(1.0, max(0.0, (edge - transient_start) / transient_length))
-        return jones(theta + math.radians(25) * progress, phi)
+        return jones(theta + math.radians(50) * progress, phi)
 
     sources = [Source(rng, "qpsk", lambda edge, k=k: channel(edge, k)) for k in range(SLOTS)]
     stimulus.marker()
@@ -1176,6 +1177,220 @@
     return stimulus, outputs, f"saturating steps, phase {saturated[0]}, rotation {saturated[1]}, {ties - len(missed)} of {ties} rounding ties"
 
 
+# lock hysteresis
+
+LOCK_HOLD = 16
+
+
+def hold_bound(threshold):
+    return min(threshold + LOCK_HOLD, 255)
+
+
+def error_lanes():
+    # lanes with one polarization at zero give S2 = S3 = 0, so no gradient turns the tile; the odd errors
+    # from 235 to 253 have no such lane, and the filter reaches those magnitudes by alternating neighbours
+    found = {}
+    for i in range(-128, 128):
+        for q in range(-128, 128):
+            found.setdefault(min(255, (i * i + q * q) >> 7), []).append((i, q))
+    return found
+
+
+class ErrorSource:
+    """Slots whose lane-0 error is steered, sample by sample, so that the tile's error filter follows a plan."""
+
+    LANES = error_lanes()
+
+    def __init__(self, rng, plan):
+        self.rng = rng
+        self.restart(plan)
+
+    def restart(self, plan):
+        # a plan holds (magnitude, samples) steps and ("lock", threshold) writes before the next sample
+        self.targets = []
+        self.writes = {}
+        for step in plan:
+            if step[0] == "lock":
+                self.writes[len(self.targets)] = step[1]
+            else:
+                target, count = step
+                self.targets += [target] * count
+        self.filter = ERROR_RESET
+        self.position = 0
+
+    def error_for(self, target):
+        # the error that brings the filter closest to the middle of the target magnitude
+        wanted = 16 * target + 8 - self.filter + (self.filter >> 4)
+        return min(self.LANES, key=lambda error: (abs(error - wanted), error))
+
+    def slot(self, edge):
+        target = self.targets[min(self.position, len(self.targets) - 1)]
+        error = self.error_for(target)
+        self.filter = self.filter - (self.filter >> 4) + error
+        self.position += 1
+        i, q = self.rng.choice(self.LANES[error])
+        other = complex(self.rng.randrange(-90, 91), self.rng.randrange(-90, 91))
+        if self.rng.random() < 0.5:
+            lane0 = pack_lane(complex(i, q), 0)
+            lane1 = pack_lane(other, 0)
+        else:
+            lane0 = pack_lane(0, complex(i, q))
+            lane1 = pack_lane(0, other)
+        return lane0 | lane1 << 32
+
+
+def run_plans(stimulus, sources, freeze_from=None, freeze_to=None, freeze_mask=0):
+    length = max(len(source.targets) for source in sources)
+    for position in range(length):
+        for k, source in enumerate(sources):
+            if position in source.writes:
+                stimulus.config(k, LOCK, source.writes[position])
+        if freeze_from is not None:
+            stimulus.freeze = freeze_mask if freeze_from <= position < freeze_to else 0
+        stimulus.samples(sources, 1)
+    stimulus.freeze = 0
+
+
+def chatter(first, second, pairs):
+    return [(first, 1), (second, 1)] * pairs
+
+
+def lock_decisions(stimulus, lanes):
+    """What each tile's lock decided at every edge, as (kind, threshold) pairs, from the model."""
+    top = Top(lanes)
+    kinds = [set() for _ in range(SLOTS)]
+    previous = [None] * SLOTS
+    raised_from = [None] * SLOTS
+    for rst_n, in_type, valid, freeze, data in stimulus.rows:
+        before = [(tile.rst_local, tile.err_acc >> 4, tile.lock_threshold, tile.lock_q, tile.freeze_pin)
+                  for tile in top.tiles]
+        top.step(rst_n, in_type, valid, data, freeze)
+        for k, tile in enumerate(top.tiles):
+            running, magnitude, threshold, was, frozen = before[k]
+            now = tile.lock_q
+            found = kinds[k]
+            if not running:
+                if was:
+                    found.add(("reset while set", 32))
+                previous[k] = None
+                raised_from[k] = None
+                continue
+            bound = hold_bound(threshold) if was else threshold
+            expect(now == (magnitude <= bound), f"tile {k} lock against its own rule")
+            band = threshold < magnitude <= hold_bound(threshold)
+            decided = []
+            if not was and now and magnitude == threshold:
+                decided.append("set at threshold")
+            if not was and not now and band:
+                decided.append("clear in band")
+            if was and now and band:
+                decided.append("hold in band")
+            if was and now and magnitude == hold_bound(threshold):
+                decided.append("hold at bound")
+            if was and not now and magnitude == hold_bound(threshold) + 1:
+                decided.append("drop past bound")
+            if was and now and threshold + LOCK_HOLD > 255 and magnitude == 255:
+                decided.append("hold capped")
+            if frozen:
+                decided += [f"frozen {kind}" for kind in decided]
+                if was and not now:
+                    decided.append("frozen drop")
+                if not was and now:
+                    decided.append("frozen set")
+            old = previous[k]
+            if old is not None and threshold != old and was:
+                if threshold < old and now and magnitude > threshold:
+                    decided.append("lowered, held")
+                if threshold < old and not now and magnitude <= hold_bound(old):
+                    decided.append("lowered, dropped")
+                if threshold > old:
+                    raised_from[k] = old
+            if not now:
+                raised_from[k] = None
+            if raised_from[k] is not None and was and now and magnitude > hold_bound(raised_from[k]):
+                decided.append("held past the old bound")
+            previous[k] = threshold
+            found.update((kind, threshold) for kind in decided)
+    return kinds
+
+
+# The scenario of each tile, and what its lock must show. Every tile then holds its lock into a reset of
+# the shortest length and repeats the plan of tile 0 at the reset threshold of 32.
+HYSTERESIS_PLANS = [
+    # threshold 32, chatter at both edges of the band
+    [(40, 30), (48, 4), (33, 4)] + chatter(48, 33, 3) + [(32, 4)] + chatter(33, 32, 4)
+    + [(48, 4)] + chatter(47, 48, 4) + [(49, 4)] + chatter(48, 49, 3) + [(33, 4), (32, 3), (31, 3)]
+    + chatter(32, 33, 4) + [(20, 10)],
+    # threshold 0
+    [("lock", 0), (8, 60), (16, 4), (1, 40), (0, 40), (1, 6), (16, 4)] + chatter(15, 16, 3)
+    + [(17, 4), (16, 4), (0, 70)],
+    # threshold 239, whose bound is 255 exactly
+    [("lock", 239), (247, 10), (240, 6), (239, 6), (255, 70), (200, 20), (255, 60)],
+    # threshold 240, whose bound is capped at 255
+    [("lock", 240), (248, 10), (241, 6), (240, 6), (255, 70), (250, 10), (255, 60)],
+    # threshold 255, written after 20 samples, which sets the lock at once
+    [(255, 20), ("lock", 255), (255, 20), (0, 120), (255, 100)],
+    # threshold lowered while set, once within the new band and once past it
+    [("lock", 100), (90, 60), ("lock", 80), (90, 20), ("lock", 70), (90, 10), (86, 6), (70, 30)],
+    # threshold raised while set, then while clear
+    [("lock", 20), (30, 80), (20, 6), (36, 12), ("lock", 60), (50, 6), (76, 10), (77, 6), (70, 6),
+     ("lock", 80), (70, 10)],
+    # threshold 32 with the tile frozen from the end of its first hold
+    [(30, 60), (40, 10), (48, 4), (49, 6), (40, 6), (32, 6), (45, 20), (20, 20)],
+]
+
+HYSTERESIS_FREEZE = (60, 150)
+
+HYSTERESIS_KINDS = [
+    [("set at threshold", 32), ("clear in band", 32), ("hold in band", 32), ("hold at bound", 32),
+     ("drop past bound", 32)],
+    [("set at threshold", 0), ("clear in band", 0), ("hold in band", 0), ("hold at bound", 0),
+     ("drop past bound", 0)],
+    [("clear in band", 239), ("set at threshold", 239), ("hold at bound", 239), ("hold in band", 239)],
+    [("clear in band", 240), ("set at threshold", 240), ("hold capped", 240)],
+    [("set at threshold", 255)],
+    [("lowered, held", 80), ("lowered, dropped", 70), ("clear in band", 70), ("set at threshold", 70)],
+    [("set at threshold", 20), ("hold at bound", 20), ("held past the old bound", 60), ("hold at bound", 60),
+     ("drop past bound", 60), ("clear in band", 60)],
+    [("frozen hold in band", 32), ("frozen hold at bound", 32), ("frozen drop", 32), ("frozen clear in band", 32),
+     ("frozen set", 32)],
+]
+
+HYSTERESIS_AFTER_RESET = [("reset while set", 32), ("set at threshold", 32), ("clear in band", 32),
+                          ("hold in band", 32), ("hold at bound", 32), ("drop past bound", 32)]
+
+
+def case_hysteresis(lanes):
+    stimulus = Stimulus(111)
+    rng = stimulus.rng
+    start(stimulus)
+    stimulus.config(TOP, THRESHOLD, 8)
+    sources = [ErrorSource(rng, plan) for plan in HYSTERESIS_PLANS]
+    stimulus.marker()
+    run_plans(stimulus, sources, *HYSTERESIS_FREEZE, freeze_mask=0x80)
+
+    # a write still queued at the reset is lost with it
+    stimulus.config(0, LOCK, 200)
+    stimulus.samples(sources, 4)
+    stimulus.reset(2)
+    stimulus.config(TOP, THRESHOLD, 8)
+    for source in sources:
+        source.restart(HYSTERESIS_PLANS[0])
+    stimulus.marker()
+    run_plans(stimulus, sources)
+    stimulus.idle(40)
+    stimulus.request(status=1)
+    stimulus.idle(RESPONSE_LATENCY + 2)
+
+    outputs = simulate(stimulus, lanes)
+    kinds = lock_decisions(stimulus, lanes)
+    for k in range(SLOTS):
+        missing = [kind for kind in HYSTERESIS_KINDS[k] + HYSTERESIS_AFTER_RESET if kind not in kinds[k]]
+        expect(not missing, f"tile {k} lock never showed {missing}")
+    expect(outputs[-1][2] == ALL, f"final lock {outputs[-1][2]:02x}")
+    return stimulus, outputs, f"{sum(len(found) for found in kinds)} kinds of lock decision over the tiles"
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "exact": case_exact,
@@ -1187,6 +1402,7 @@
     "converge": case_converge,
     "config": case_config,
     "steps": case_steps,
+    "hysteresis": case_hysteresis,
 }
 
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -606,3 +606,163 @@
     bench.idle(12)
     locks = [out["cr_lock"] for out in bench.outputs[e:]]
     assert locks.index(4) == 10 and set(locks[10:]) == {4}
+
+
+# lock hysteresis
+
+def lock_rule(magnitude, threshold, locked):
+    if locked:
+        return magnitude <= min(threshold + 16, 255)
+    return magnitude <= threshold
+
+
+def error_word(error):
+    # X alone on lane 0, so that S2 and S3 are zero and no gradient moves the angles
+    for i in range(129):
+        for q in range(i + 1):
+            if min(255, (i * i + q * q) >> 7) == error:
+                return pack([(complex(-i, -q), 0), (0, 0)])
+    raise ValueError(error)
+
+
+def settle(tile, error, samples=160, freeze=0):
+    word = error_word(error)
+    locks = [tile.step(1, word, 1, 0, 0, 0, freeze)["lock"] for _ in range(samples)]
+    assert tile.err_acc >> 4 == error
+    return locks
+
+
+def locked_tile(threshold, error):
+    tile = Tile()
+    reset_tile(tile)
+    write(tile, model.LOCK, threshold)
+    settle(tile, threshold)
+    settle(tile, error)
+    return tile
+
+
+def test_lock_rule_every_value():
+    tile = Tile()
+    reset_tile(tile)
+    for threshold in range(256):
+        for magnitude in range(256):
+            for locked in (0, 1):
+                tile.lock_threshold = threshold
+                tile.err_acc = 16 * magnitude + (threshold & 15)
+                tile.lock_q = locked
+                idle(tile)
+                assert tile.lock_q == lock_rule(magnitude, threshold, locked), (threshold, magnitude, locked)
+                assert tile.lock_out == locked
+
+
+# an error of 239 has no lane with one polarization at zero, so that threshold is met from 238
+@pytest.mark.parametrize("threshold, met, inside, above", [
+    (32, 32, 48, 49),
+    (0, 0, 16, 17),
+    (100, 100, 116, 117),
+    (239, 238, 255, None),
+    (240, 240, 255, None),
+])
+def test_lock_hysteresis(threshold, met, inside, above):
+    tile = Tile()
+    reset_tile(tile)
+    write(tile, model.LOCK, threshold)
+    assert set(settle(tile, inside)) == {0}
+    assert settle(tile, met)[-1] == 1
+    assert set(settle(tile, inside)) == {1}
+    if above is None:
+        # the hold bound is 255, so only a reset clears the lock
+        assert set(settle(tile, 0) + settle(tile, 255)) == {1}
+        reset_tile(tile)
+        assert tile.lock_q == 0 and tile.lock_threshold == 32
+        return
+    locks = settle(tile, above)
+    assert locks[-1] == 0
+    assert set(settle(tile, inside)) == {0}
+    assert settle(tile, met)[-1] == 1
+
+
+def test_lock_chatter_at_threshold():
+    tile = Tile()
+    reset_tile(tile)
+    settle(tile, 33)
+    assert tile.lock_q == 0
+    settle(tile, 32, samples=40)
+    ones = error_word(32 + 16)
+    zeros = error_word(16)
+    locks = []
+    for _ in range(200):
+        for word in (ones, zeros):
+            locks.append(tile.step(1, word, 1, 0, 0, 0, 0)["lock"])
+        assert 31 <= tile.err_acc >> 4 <= 33
+    assert set(locks) == {1}
+
+
+def test_lock_threshold_255_sets_at_once():
+    tile = Tile()
+    reset_tile(tile)
+    assert tile.err_acc >> 4 == 255
+    tile.step(1, 0, 0, 1, model.LOCK, 255, 0)
+    locks = [idle(tile)["lock"] for _ in range(3)]
+    assert locks == [0, 0, 1]
+
+
+def test_lock_threshold_lowered_while_locked():
+    tile = locked_tile(100, 90)
+    assert tile.lock_q == 1
+    write(tile, model.LOCK, 80)
+    idle(tile, 5)
+    assert tile.lock_q == 1
+    tile.step(1, 0, 0, 1, model.LOCK, 70, 0)
+    locks = [idle(tile)["lock"] for _ in range(4)]
+    assert locks == [1, 1, 0, 0]
+    assert tile.lock_q == 0
+
+
+def test_lock_threshold_raised_while_locked():
+    tile = locked_tile(20, 36)
+    assert tile.lock_q == 1
+    write(tile, model.LOCK, 60)
+    assert settle(tile, 76)[-1] == 1
+    assert settle(tile, 77)[-1] == 0
+    write(tile, model.LOCK, 80)
+    idle(tile, 2)
+    assert tile.lock_q == 1
+
+
+def test_lock_reset_while_locked():
+    tile = locked_tile(250, 100)
+    settle(tile, 255)
+    assert tile.lock_q == 1
+    tile.step(0, 0, 0, 0, 0, 0, 0)
+    results = [tile.step(0, 0, 0, 0, 0, 0, 0) for _ in range(3)]
+    assert [result["lock"] for result in results] == [1, 0, 0]
+    assert (tile.lock_q, tile.lock_threshold, tile.err_acc) == (0, 32, model.ERROR_RESET)
+    idle(tile, 3)
+    assert tile.lock_q == 0
+
+
+def test_lock_follows_error_while_frozen():
+    tile = locked_tile(32, 30)
+    assert tile.lock_q == 1
+    theta, phi = tile.theta_acc, tile.phi_acc
+    assert set(settle(tile, 48, freeze=1)) == {1}
+    assert settle(tile, 49, freeze=1)[-1] == 0
+    assert set(settle(tile, 40, freeze=1)) == {0}
+    assert settle(tile, 32, freeze=1)[-1] == 1
+    assert (tile.theta_acc, tile.phi_acc) == (theta, phi)
+
+
+def test_top_lock_hysteresis_path():
+    bench = TopBench(freeze=0)
+    bench.edge(CONFIG, data=config_word(8, 1, 8))
+    bench.edge(MARKER, 0xFF)
+    word = sum(error_word(40) << (64 * k) for k in range(8))
+    for _ in range(200):
+        bench.edge(SAMPLE, 0xFF, word)
+    assert bench.outputs[-1]["cr_lock"] == 0
+    for error, lock in ((32, 0xFF), (48, 0xFF), (49, 0x00), (48, 0x00), (32, 0xFF)):
+        word = sum(error_word(error) << (64 * k) for k in range(8))
+        for _ in range(160):
+            bench.edge(SAMPLE, 0xFF, word)
+        assert bench.outputs[-1]["cr_lock"] == lock, error
