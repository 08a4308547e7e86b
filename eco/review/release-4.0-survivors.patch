Better test for release 4.0's top mutant survivors 98 and 103, for review.

The testbench of release 2.1 and the bench part of release 4.0's patch are
locked, so this patch is not applied by make to the release's sources. It
adds to the top-level bench one check of the top's internals and two
cases.

The check: at every read-out start of each partition, the level buffer
takes the first pair from the held odd half (reuse) exactly when the
read-out continues the partition's last read-out by the read-out rule of
the interface notes (section Partition ports). The rule is the counter of
the locked partition cases (readout_rule), fed with each partition's pins
as its input register takes them; the level buffer's decision is read one
edge later. Each run reports the read-outs it judged and the reuses among
them (FIGURE held_readouts_checked, FIGURE held_reuses_checked).

The case held_half makes the bases odd with a one-pair head, then aims
four macroblocks of channel 0, back to back but for the two FULLNESS
words of each aim: candidates 0 and 1 on the first partition, so the second
read-out is at the held pair on the other lane and must read its word
again, and candidate 6 twice on the last partition, so the fourth
continues the third and must take the held half. Every first pair
quantizes differently in the two lanes. The case held_chain gives channels
0 and 1 targets that every candidate holds, so each macroblock takes its
channel's candidate of the smallest quantiser_scale, 0 and 6. After a
one-pair head five macroblocks of channel 0 and five of channel 1 come
back to back, so each read-out of the first and of the last partition
after its first continues the last on lane 0 and takes the held half on
the edge after the final read. Each case fails if a decision or a count
of read-outs misses its plan.

Survivor 98 (held_lane loads 1 at the final read, in u_trial0) makes the
first partition take lane 0's held pair for the read-out on lane 1 in
held_half, so the macroblock's first pair leaves the east port with the
wrong levels. In held_chain it reads every held pair's word again, and
the third extra read overflows lane 0's write buffer, so pairs are lost
and the east port shows it again. Survivor 103 (held_pair loads on every
edge, in u_trial3) moves the held pair to an even address on the idle
edges after the final read, so the continuing read-out of held_half reads
its word again. It puts out the same pairs, so only the check of the
internals sees it, and it passes held_chain, whose read-outs start on the
edge after each final read, where the held pair is still right.

The check names RTL signals inside the top, so the bench no longer builds
on the netlists that sign-off's gate-level runs need, and it stays out of
the release's bench. make sp-review-bench applies the patch to a copy of
release 4.0's sources and judges the unchanged RTL and a copy with each
survivor put in by hand.

--- a/tb/qte_tb.sv
+++ b/tb/qte_tb.sv
@@ -1058,6 +1058,63 @@
     end
   end
 
+  // Held odd half inside the top
+  // At every read-out start of each partition, its level buffer must take
+  // the first pair from the held odd half exactly when the read-out rule of
+  // the interface notes says that the read-out continues the partition's
+  // last one. The rule is the locked cases' own counter, fed with each
+  // partition's pins as its input register takes them; the level buffer's
+  // decision is read one edge later, when the read-out starts in it. While
+  // the counter has lost the write pointer no read-out is judged.
+  qte_trial_sp_cases_pkg::readout_rule held_rule[4];
+  bit held_due[4];
+  bit held_expected[4];
+  int held_base[4];
+  longint held_edge;
+  int unsigned held_readouts_checked;
+  int unsigned held_reuses_checked;
+
+  initial
+    for (int p = 0; p < 4; p++)
+      held_rule[p] = new();
+
+  task automatic held_check(int p, logic reset_n, logic valid, logic mb_start, logic rd_valid, logic rd_lane,
+                            logic [8:0] rd_base, logic read_start, logic reuse);
+    int continuing;
+    bit judged;
+    if (held_due[p]) begin
+      if (read_start !== 1'b1)
+        fail($sformatf("partition %0d: no read-out starts in the level buffer one edge after rd_valid", p));
+      else if (reuse !== held_expected[p])
+        fail($sformatf("partition %0d: the read-out at base %0d takes %s, the read-out rule says it %s the last read-out",
+                       p, held_base[p], reuse === 1'b1 ? "the held half" : "its base word", held_expected[p] ? "continues" : "does not continue"));
+      held_readouts_checked++;
+      held_reuses_checked += held_expected[p];
+    end
+    judged = reset_n === 1'b1 && !held_rule[p].resetting && rd_valid === 1'b1;
+    continuing = held_rule[p].continuing;
+    held_rule[p].sample(held_edge, reset_n, valid, mb_start, rd_valid, rd_lane, rd_base);
+    held_due[p] = judged && held_rule[p].pointer_known;
+    held_expected[p] = held_rule[p].continuing != continuing;
+    held_base[p] = int'(rd_base);
+  endtask
+
+  always @(negedge clk_core) begin
+    held_edge++;
+    held_check(0, dut.u_trial0.rst_core_n, dut.u_trial0.bc_valid, dut.u_trial0.bc_mb_start, dut.u_trial0.rd_valid,
+               dut.u_trial0.rd_lane, dut.u_trial0.rd_base, dut.u_trial0.u_level_buffer.read_start,
+               dut.u_trial0.u_level_buffer.reuse);
+    held_check(1, dut.u_trial1.rst_core_n, dut.u_trial1.bc_valid, dut.u_trial1.bc_mb_start, dut.u_trial1.rd_valid,
+               dut.u_trial1.rd_lane, dut.u_trial1.rd_base, dut.u_trial1.u_level_buffer.read_start,
+               dut.u_trial1.u_level_buffer.reuse);
+    held_check(2, dut.u_trial2.rst_core_n, dut.u_trial2.bc_valid, dut.u_trial2.bc_mb_start, dut.u_trial2.rd_valid,
+               dut.u_trial2.rd_lane, dut.u_trial2.rd_base, dut.u_trial2.u_level_buffer.read_start,
+               dut.u_trial2.u_level_buffer.reuse);
+    held_check(3, dut.u_trial3.rst_core_n, dut.u_trial3.bc_valid, dut.u_trial3.bc_mb_start, dut.u_trial3.rd_valid,
+               dut.u_trial3.rd_lane, dut.u_trial3.rd_base, dut.u_trial3.u_level_buffer.read_start,
+               dut.u_trial3.u_level_buffer.reuse);
+  end
+
   // Run structure
 
 
@@ -1105,6 +1162,8 @@
              model.chosen_histogram[4], model.chosen_histogram[5], model.chosen_histogram[6],
              model.chosen_histogram[7]);
     $display("latency %0d to %0d, status latency up to %0d edges", latency_min, latency_max, status_latency_max);
+    $display("FIGURE held_readouts_checked %0d", held_readouts_checked);
+    $display("FIGURE held_reuses_checked %0d", held_reuses_checked);
     bounds_close();
     $display("FIGURE bounds_checked %0d", bounds_checked);
     $display("bounds: %0d levels checked in %0d macroblocks, %0d misses, %0d macroblocks with a scale code of two quantiser_scales",
@@ -2233,6 +2292,102 @@
     finish_run();
   endtask
 
+  // Held odd half: a one-pair head makes every later base odd. The first
+  // partition then reads macroblock 1 on lane 0 and macroblock 2, whose
+  // first pair is the held one, on lane 1, so it must read that pair's word
+  // again; the last partition reads macroblocks 3 and 4 on lane 0, the two
+  // FULLNESS words of the aim between them, so macroblock 4 continues
+  // macroblock 3 and must take the held half. Every macroblock's first pair
+  // quantizes differently in the two lanes of a partition.
+  task automatic test_held_half();
+    coefs_t coefs;
+    coefs_t head;
+    int plan[4] = '{0, 1, 6, 6};
+    int bits[8];
+    int tries;
+    bit fits;
+    stim.power_up();
+    stim.write_all_matrices();
+    stim.configure(0, 0, 0, 0, 0, 1, sd_codes, 300000, 299300, 64'd1100 <<< 16);
+    stim.idle(8);
+    for (int i = 0; i < 4; i++) begin
+      sync();
+      if (i > 0 && model.last_chosen != plan[i - 1])
+        model.bench_error($sformatf("macroblock %0d chose candidate %0d, the plan %0d", i, model.last_chosen, plan[i - 1]));
+      // Every candidate of a smaller quantiser_scale must need more bits,
+      // so that the aim picks the planned one
+      for (tries = 0; tries < 60; tries++) begin
+        stim.make_coefs(0, 40, 0, coefs);
+        coefs[0] = 1500 - 100 * i;
+        coefs[1] = -1200 + 100 * i;
+        model.nonintra_bits(0, coefs, bits);
+        fits = 1;
+        for (int n = 0; n < 8; n++)
+          if (model.scale_q[0][n] < model.scale_q[0][plan[i]] && bits[n] <= bits[plan[i]])
+            fits = 0;
+        if (fits)
+          break;
+      end
+      if (!fits)
+        model.bench_error($sformatf("no macroblock found for candidate %0d", plan[i]));
+      stim.aim(0, 0, 0, coefs, plan[i]);
+      if (i == 0) begin
+        stim.make_coefs(0, 20, 0, head);
+        stim.send_mb_head(0, 0, 0, 0, 2, head, 1);
+      end
+      stim.send_mb(0, 0, 0, 0, 2, coefs);
+    end
+    sync();
+    if (model.last_chosen != plan[3])
+      model.bench_error($sformatf("macroblock 4 chose candidate %0d, the plan %0d", model.last_chosen, plan[3]));
+    stim.idle(LATENCY + PAIRS);
+    sync();
+    if (held_rule[0].readouts != 2 || held_rule[0].spends != 2 || held_rule[0].continuing != 0)
+      fail($sformatf("the first partition made %0d read-outs, %0d at odd bases that do not continue and %0d that continue, the plan 2, 2 and 0",
+                     held_rule[0].readouts, held_rule[0].spends, held_rule[0].continuing));
+    if (held_rule[3].readouts != 2 || held_rule[3].spends != 1 || held_rule[3].continuing != 1)
+      fail($sformatf("the last partition made %0d read-outs, %0d at odd bases that do not continue and %0d that continue, the plan 2, 1 and 1",
+                     held_rule[3].readouts, held_rule[3].spends, held_rule[3].continuing));
+    for (int p = 0; p < 4; p++)
+      if (held_rule[p].breaks != 0)
+        fail($sformatf("partition %0d: %0d read-outs break the read-out rule", p, held_rule[p].breaks));
+    finish_run();
+  endtask
+
+  // Continuing chains: with targets that every candidate holds, each
+  // macroblock takes its channel's candidate of the smallest
+  // quantiser_scale, candidate 0 for channel 0 and candidate 6 for channel
+  // 1. After a one-pair head, five macroblocks of channel 0 and then five of
+  // channel 1 come back to back, so the first and the last partition each
+  // make five read-outs on lane 0 at odd bases, and each after the first
+  // continues the last and takes the held half on the edge after the final
+  // read.
+  task automatic test_held_chain();
+    coefs_t coefs;
+    coefs_t head;
+    stim.power_up();
+    stim.write_all_matrices();
+    stim.configure(0, 0, 0, 0, 0, 1, sd_codes, 16000000, 0, 64'd1100 <<< 16);
+    stim.configure(1, 0, 0, 0, 0, 1, '{8, 9, 10, 11, 12, 13, 2, 14}, 16000000, 0, 64'd1100 <<< 16);
+    stim.idle(8);
+    stim.make_coefs(0, 20, 0, head);
+    stim.send_mb_head(0, 0, 0, 0, 2, head, 1);
+    for (int i = 0; i < 10; i++) begin
+      stim.make_coefs(0, 40, 0, coefs);
+      stim.send_mb(i / 5, 0, 0, 0, 2, coefs);
+    end
+    stim.idle(LATENCY + PAIRS);
+    sync();
+    if (model.chosen_histogram[0] != 5 || model.chosen_histogram[6] != 5)
+      model.bench_error($sformatf("%0d macroblocks chose candidate 0 and %0d candidate 6, the plan 5 each",
+                                  model.chosen_histogram[0], model.chosen_histogram[6]));
+    for (int p = 0; p < 4; p += 3)
+      if (held_rule[p].readouts != 5 || held_rule[p].spends != 1 || held_rule[p].continuing != 4)
+        fail($sformatf("partition %0d made %0d read-outs, %0d at odd bases that do not continue and %0d that continue, the plan 5, 1 and 4",
+                       p, held_rule[p].readouts, held_rule[p].spends, held_rule[p].continuing));
+    finish_run();
+  endtask
+
   // Start
 
   initial begin
@@ -2384,6 +2539,8 @@
       "misaddressed_resets": test_misaddressed_resets();
       "misaddressed_phase": test_misaddressed_phase();
       "misaddressed_all": test_misaddressed_all();
+      "held_half": test_held_half();
+      "held_chain": test_held_chain();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish(0);
