--- a/tb/dsr_top_tb.sv
+++ b/tb/dsr_top_tb.sv
@@ -11,11 +11,13 @@
     localparam int CoreResetMin = 64;
     localparam int RingResetMin = 4;
     localparam int SymbolsPerSlot = 14;
-    localparam logic [31:0] IdValue = 32'h4453_5201;
+    localparam logic [31:0] IdValue = 32'h4453_5202;
 
     // Bench settings
     // A counter snapshot and the core's copy of CONTROL lag by up to 64 ring cycles, so exact reads wait 66.
     localparam int RingSettle = 66;
+    // A miss reaches its counter 11 core cycles after the strobe, an overrun sooner.
+    localparam int CountDelay = 12;
     // Outputs are judged 0 from the second cycle after a reset pin falls.
     localparam int ResetSettle = 2;
     localparam int ResetEnd = 2;
@@ -49,6 +51,8 @@
     localparam int FlagOverrun = 16;
     localparam int FlagInReset = 32;
     localparam int FlagBurst = 64;
+    localparam int FlagSensing = 128;
+    localparam longint HoldAt = 64'd1 << 60;
 
     // Ports
     logic core_clk = 1'b0;
@@ -485,6 +489,13 @@
     logic [3:0] ring_control = 4'hF;
     bit control_core [Lanes];
     longint control_uncertain_until [Lanes];
+    bit control_frame = 0;
+    logic [3:0] control_frame_value = 4'hF;
+
+    // Strobe times of the MISS_COUNT (0) and OVERRUN_COUNT (1) events since the last core reset
+    // Each event is counted (1), not counted (0) or either (-1), by the sensing state when it was strobed.
+    realtime event_times [2][Lanes][$];
+    int event_counted [2][Lanes][$];
 
     // Times of the ref_miss answers since the last core reset, which bound a MISS_COUNT read
     realtime miss_times [Lanes][$];
@@ -778,6 +789,32 @@
         return start + longint'(re_cycles) * pending + margin_fixed;
     endfunction
 
+    // Sensing state of lane l for an event strobed now: 1 on, 0 off, -1 while the core's copy of CONTROL may change
+    function automatic int sensing_state(int l);
+        if (ring_cyc < control_uncertain_until[l] || (control_frame && control_frame_value[l] != control_core[l]))
+            return -1;
+        return control_core[l] ? 1 : 0;
+    endfunction
+
+    // Log a MISS_COUNT (0) or OVERRUN_COUNT (1) event and return how it is counted, for the progress line
+    function automatic string count_event(int kind, int l, int flags);
+        int state;
+        state = sensing_state(l);
+        event_times[kind][l].push_back($realtime);
+        event_counted[kind][l].push_back(state);
+        if (state == 1 && kind == 0 && exp_miss[l] < 255)
+            exp_miss[l]++;
+        if (state == 1 && kind == 1 && exp_overrun[l] < 255)
+            exp_overrun[l]++;
+        if ((flags & FlagSensing) != 0 && state < 0)
+            report_error($sformatf("lane %0d: strobe of the sensing test came while CONTROL was changing", l));
+        if (state == 0)
+            return ", not counted with sensing off";
+        if (state < 0)
+            return ", counted or not while CONTROL changes";
+        return "";
+    endfunction
+
     // Strobes, once a core cycle
     function automatic void drive_strobes();
         logic [31:0] slots;
@@ -798,7 +835,9 @@
         plan_entry_t entry;
         longint t;
         bit allowed;
+        string note;
         t = cyc;
+        note = "";
         entry = plans[l][0];
         allowed = core_usable();
         if ((entry.flags & FlagInReset) != 0)
@@ -885,16 +924,16 @@
                 lane_busy_until[l] = t + AnswerCycle + 1;
                 if (entry.sym >= 0 && sym_position[entry.sym] > lane_read_pos[l])
                     lane_read_pos[l] = sym_position[entry.sym];
-                if (exp_miss[l] < 255)
-                    exp_miss[l]++;
-                if (show_symbols == 0)
-                    $display("cycle %0d: lane %0d strobe for slot %0d symbol %0d, ref_miss due", t, l, entry.slot, entry.symbol);
+                note = count_event(0, l, entry.flags);
+                if (show_symbols == 0 || (entry.flags & FlagSensing) != 0)
+                    $display("cycle %0d: lane %0d strobe for slot %0d symbol %0d, ref_miss due%0s", t, l, entry.slot,
+                        entry.symbol, note);
             end
             default: begin
-                if ((entry.flags & FlagOverrun) != 0 && exp_overrun[l] < 255)
-                    exp_overrun[l]++;
-                $display("cycle %0d: lane %0d strobe for slot %0d symbol %0d, to be ignored (%0s)", t, l,
-                    entry.slot, entry.symbol, (entry.flags & FlagOverrun) != 0 ? "readout running" : "core in reset");
+                if ((entry.flags & FlagOverrun) != 0)
+                    note = count_event(1, l, entry.flags);
+                $display("cycle %0d: lane %0d strobe for slot %0d symbol %0d, to be ignored (%0s)%0s", t, l,
+                    entry.slot, entry.symbol, (entry.flags & FlagOverrun) != 0 ? "readout running" : "core in reset", note);
             end
         endcase
     endfunction
@@ -1189,6 +1228,8 @@
         ring_busy = 1;
         ring_aborted = 0;
         replace = !write && node == Sector;
+        control_frame = write && node == Sector && address == RegControl;
+        control_frame_value = data[3:0];
         entry.frame = 1;
         entry.force_in_reset = force_in_reset;
         entry.replace = 0;
@@ -1211,6 +1252,12 @@
         last_progress = cyc;
         if (ok && write && node == Sector && address == RegControl)
             control_written(data[3:0]);
+
+        // A cut CONTROL write may have reached the core's copy for a while
+        if (!ok && control_frame)
+            for (int c = 0; c < Lanes; c++)
+                control_uncertain_until[c] = ring_cyc + RingSettle;
+        control_frame = 0;
     endtask
 
     // Follow a CONTROL write into the core's copy
@@ -1259,10 +1306,52 @@
         return value;
     endfunction
 
+    // Bounds of a counter read in a frame from start to stop
+    // The snapshot may be 64 ring cycles old, so only counted events strobed before that must be in it,
+    // while every event strobed up to the end that may be counted can be.
+    function automatic void count_range(int kind, int l, realtime start, realtime stop, output int low, output int high);
+        low = 0;
+        high = 0;
+        foreach (event_times[kind][l][i]) begin
+            if (event_counted[kind][l][i] == 1 && event_times[kind][l][i] <= start - 64 * RingPeriod - CountDelay * core_period)
+                low++;
+            if (event_counted[kind][l][i] != 0 && event_times[kind][l][i] <= stop)
+                high++;
+        end
+        if (low > 255)
+            low = 255;
+        if (high > 255)
+            high = 255;
+    endfunction
+
+    // Read MISS_COUNT (0) or OVERRUN_COUNT (1) and hold every lane to its bounds
+    task automatic ring_expect_counts(int kind, string what);
+        realtime start;
+        realtime stop;
+        logic [31:0] value;
+        int low;
+        int high;
+        bit good;
+        start = $realtime;
+        ring_read(kind == 0 ? RegMiss : RegOverrun, value);
+        stop = $realtime;
+        good = 1;
+        for (int l = 0; l < Lanes; l++) begin
+            count_range(kind, l, start, stop, low, high);
+            if (int'(value[8 * l +: 8]) < low || int'(value[8 * l +: 8]) > high) begin
+                report_error($sformatf("ring: %0s reads %0d for lane %0d, expected %0s", what, value[8 * l +: 8], l,
+                    low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
+                good = 0;
+            end
+        end
+        if (good && !quiet)
+            $display("ring cycle %0d: %0s reads %08h", ring_cyc, what, value);
+    endtask
+
     task automatic check_counters(string when);
         settle();
-        ring_expect(RegMiss, packed_counts(exp_miss), {"MISS_COUNT ", when});
-        ring_expect(RegOverrun, packed_counts(exp_overrun), {"OVERRUN_COUNT ", when});
+        ring_expect_counts(0, {"MISS_COUNT ", when});
+        ring_expect_counts(1, {"OVERRUN_COUNT ", when});
         ring_expect(RegDrop, exp_drop[31:0], {"DROP_COUNT ", when});
     endtask
 
@@ -1316,6 +1405,10 @@
             exp_miss[l] = 0;
             exp_overrun[l] = 0;
             miss_times[l].delete();
+            event_times[0][l].delete();
+            event_times[1][l].delete();
+            event_counted[0][l].delete();
+            event_counted[1][l].delete();
             has_descriptor[l] = 0;
             segment_header_cycle[l] = -10;
             weight_header_cycle[l] = -10;
@@ -1489,7 +1582,12 @@
     endtask
 
     task automatic run_overrun();
-        // Strobe every lane once more while it reads out, with the next symbol's tags
+        plan_overruns();
+        wait_quiet();
+    endtask
+
+    // Strobe every lane once more while it reads out, with the next symbol's tags
+    function automatic void plan_overruns();
         plan_all(0);
         for (int l = 0; l < Lanes; l++) begin
             for (int i = 1; i + 1 < plans[l].size(); i++) begin
@@ -1501,7 +1599,183 @@
                 end
             end
         end
-        wait_quiet();
+    endfunction
+
+    // First symbol of lane l still to be read, with no overrun planned in its readout and, if asked, its data sent
+    function automatic int next_readout(int l, bit data_sent);
+        for (int i = 0; i < plans[l].size(); i++) begin
+            if (plans[l][i].kind != KindHit)
+                continue;
+            if (i + 1 < plans[l].size() && (plans[l][i + 1].flags & FlagOverrun) != 0)
+                continue;
+            if (data_sent && ready_cycle(l, plans[l][i]) < 0)
+                continue;
+            return i;
+        end
+        return -1;
+    endfunction
+
+    // Misses for a slot older than every record, ahead of the lane's plan but behind an overrun due in the readout
+    function automatic void plan_sensing_misses(int l, int count);
+        int place;
+        place = plans[l].size() > 0 && (plans[l][0].flags & FlagOverrun) != 0 ? 1 : 0;
+        for (int i = 0; i < count; i++) begin
+            plan_entry_t entry;
+            entry = make_entry(KindMiss, FlagSensing, -1);
+            entry.slot = old_tag(l);
+            entry.symbol = i;
+            plans[l].insert(place + i, entry);
+        end
+    endfunction
+
+    // Ignored strobe in the readout of plan entry index, with the tags of the symbol after it
+    function automatic void plan_sensing_overrun(int l, int index);
+        int tags;
+        tags = index + 1 < plans[l].size() && plans[l][index + 1].kind == KindHit ? index + 1 : index;
+        plans[l].insert(index + 1, make_entry(KindIgnored, FlagOverrun | FlagSensing, plans[l][tags].sym));
+        $display("lane %0d: overrun strobe planned in the readout of slot %0d symbol %0d", l, plans[l][index].slot,
+            plans[l][index].symbol);
+    endfunction
+
+    task automatic wait_sensing_strobes();
+        bit pending;
+        pending = 1;
+        while (pending) begin
+            pending = 0;
+            for (int l = 0; l < Lanes; l++)
+                for (int i = 0; i < plans[l].size(); i++)
+                    if ((plans[l][i].flags & FlagSensing) != 0)
+                        pending = 1;
+            if (pending)
+                core_step(1);
+        end
+        core_step(AnswerCycle + 2);
+    endtask
+
+    // Events of lane l in the given sensing state, from log entry from on
+    function automatic int events_since(int kind, int l, int from, int state);
+        int count;
+        count = 0;
+        for (int i = from; i < event_counted[kind][l].size(); i++)
+            if (event_counted[kind][l][i] == state)
+                count++;
+        return count;
+    endfunction
+
+    // Hold the readout of plan entry index until release_readouts, so that it cannot fall while CONTROL changes
+    function automatic void hold_readout(int l, int index);
+        plans[l][index].at = HoldAt;
+        plan_sensing_overrun(l, index);
+    endfunction
+
+    function automatic void release_readouts(int l);
+        for (int i = 0; i < plans[l].size(); i++)
+            if (plans[l][i].at == HoldAt)
+                plans[l][i].at = 0;
+    endfunction
+
+    // Switch the carriers of off_mask off and on again with CONTROL writes, while the other carriers keep their traffic
+    task automatic sensing_round(logic [3:0] off_mask);
+        int index;
+        int misses_from [Lanes];
+        int overruns_from [Lanes];
+        bit overrun_on [Lanes];
+
+        // Hold a readout with its data sent on each carrier to be switched off
+        for (int c = 0; c < Lanes; c++)
+            if (off_mask[c]) begin
+                index = next_readout(c, 1);
+                while (index < 0) begin
+                    if (next_readout(c, 0) < 0)
+                        abort_run($sformatf("misc: lane %0d has no readout left for the sensing test", c));
+                    core_step(1);
+                    index = next_readout(c, 1);
+                end
+                hold_readout(c, index);
+            end
+
+        // Hold their messages too, which would be discarded while sensing is off
+        for (int c = 0; c < Lanes; c++)
+            if (off_mask[c])
+                carrier_paused[c] = 1;
+        while (current_msg != -1 && off_mask[current_carrier])
+            core_step(1);
+
+        // Switch sensing off and wait until the core's copy follows
+        $display("cycle %0d: sensing switched off for carriers %b in mid-traffic", cyc, off_mask);
+        ring_write(RegControl, {28'd0, ~off_mask});
+        ring_expect(RegControl, {28'd0, ~off_mask}, "CONTROL with carriers off");
+        settle();
+
+        // Misses and an overrun on every carrier, on one that stays on only where it has a readout with its data sent
+        for (int l = 0; l < Lanes; l++) begin
+            misses_from[l] = event_counted[0][l].size();
+            overruns_from[l] = event_counted[1][l].size();
+            overrun_on[l] = 0;
+            release_readouts(l);
+            plan_sensing_misses(l, off_mask[l] ? 3 : 2);
+            index = next_readout(l, 1);
+            if (!off_mask[l] && index >= 0) begin
+                plan_sensing_overrun(l, index);
+                overrun_on[l] = 1;
+            end
+        end
+        wait_sensing_strobes();
+        for (int l = 0; l < Lanes; l++) begin
+            if (off_mask[l] && (events_since(0, l, misses_from[l], 0) != 3 || events_since(1, l, overruns_from[l], 0) < 1))
+                report_error($sformatf("misc: lane %0d had %0d misses and %0d overruns with sensing off, expected 3 and 1", l,
+                    events_since(0, l, misses_from[l], 0), events_since(1, l, overruns_from[l], 0)));
+            if (!off_mask[l] && (events_since(0, l, misses_from[l], 1) != 2 || events_since(1, l, overruns_from[l], 1) < overrun_on[l]))
+                report_error($sformatf("misc: lane %0d had %0d counted misses and %0d counted overruns with sensing on, expected 2 and %0d",
+                    l, events_since(0, l, misses_from[l], 1), events_since(1, l, overruns_from[l], 1), overrun_on[l]));
+        end
+        settle();
+        ring_expect_counts(0, "MISS_COUNT with sensing off");
+        ring_expect_counts(1, "OVERRUN_COUNT with sensing off");
+
+        // Hold a readout with its data sent on each carrier that is off, where one is left
+        for (int c = 0; c < Lanes; c++) begin
+            overrun_on[c] = 0;
+            index = next_readout(c, 1);
+            if (off_mask[c] && index >= 0) begin
+                hold_readout(c, index);
+                overrun_on[c] = 1;
+            end else if (off_mask[c]) begin
+                $display("lane %0d: no readout with its data sent, so no overrun with sensing on again", c);
+            end
+        end
+
+        // Switch sensing on again and send the held messages once the core's copy follows
+        $display("cycle %0d: sensing switched on again", cyc);
+        ring_write(RegControl, 32'h0000_000F);
+        settle();
+        for (int l = 0; l < Lanes; l++) begin
+            misses_from[l] = event_counted[0][l].size();
+            overruns_from[l] = event_counted[1][l].size();
+            if (off_mask[l]) begin
+                carrier_paused[l] = 0;
+                release_readouts(l);
+                plan_sensing_misses(l, 3);
+            end
+        end
+        wait_sensing_strobes();
+        for (int l = 0; l < Lanes; l++)
+            if (off_mask[l] && (events_since(0, l, misses_from[l], 1) != 3 || events_since(1, l, overruns_from[l], 1) < overrun_on[l]))
+                report_error($sformatf("misc: lane %0d had %0d counted misses and %0d counted overruns after sensing was on again", l,
+                    events_since(0, l, misses_from[l], 1), events_since(1, l, overruns_from[l], 1)));
+        settle();
+        ring_expect_counts(0, "MISS_COUNT with sensing on again");
+        ring_expect_counts(1, "OVERRUN_COUNT with sensing on again");
+    endtask
+
+    // Sensing off and on for carriers 1 and 3, then for 0 and 2, after the first readouts
+    task automatic run_sensing();
+        wait_preamble();
+        for (int l = 0; l < Lanes; l++)
+            wait_for(1, l);
+        sensing_round(4'b1010);
+        sensing_round(4'b0101);
+        ring_expect(RegId, IdValue, "ID after the sensing test");
     endtask
 
     // Send the case, then read every lane at the shortest strobe spacing while its writer refills the window
@@ -1546,12 +1820,14 @@
         wait_quiet();
     endtask
 
-    // Answers counted by time t, as the saturating counter holds them
-    function automatic int misses_by(int l, realtime t);
+    // Answers counted by time t, as the saturating counter holds them, with those that may be counted if asked
+    // The answers of a lane come in the order of its miss strobes, so answer i is logged event i.
+    function automatic int misses_by(int l, realtime t, bit either);
         int count;
         count = 0;
         foreach (miss_times[l][i])
-            if (miss_times[l][i] <= t)
+            if (miss_times[l][i] <= t && i < event_counted[0][l].size()
+                && (event_counted[0][l][i] == 1 || (either && event_counted[0][l][i] < 0)))
                 count++;
         return count > 255 ? 255 : count;
     endfunction
@@ -1575,8 +1851,8 @@
             // Accept any count from 64 ring cycles before the frame up to its end
             // The counter takes an answer a cycle after the port shows it, so the lower bound starts two cycles earlier.
             for (int l = 0; l < Lanes; l++) begin
-                low = misses_by(l, start - 64 * RingPeriod - 2 * core_period);
-                high = misses_by(l, stop);
+                low = misses_by(l, start - 64 * RingPeriod - 2 * core_period, 0);
+                high = misses_by(l, stop, 1);
                 if (int'(value[8 * l +: 8]) < low || int'(value[8 * l +: 8]) > high)
                     report_error($sformatf("ring: MISS_COUNT lane %0d reads %0d during the misses, expected %0d to %0d",
                         l, value[8 * l +: 8], low, high));
@@ -2250,7 +2526,9 @@
             "ptrs_dmrs": run_burst();
             "small_alloc": run_skips();
             "misc": begin
-                run_overrun();
+                plan_overruns();
+                run_sensing();
+                wait_quiet();
                 run_saturation();
             end
             default: run_standard();
