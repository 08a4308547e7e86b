diff --git a/rtl/ihp/qte_sram_1p_256x48.sv b/rtl/ihp/qte_sram_1p_256x48.sv
new file mode 100644
index 0000000..8591b9c
--- /dev/null
+++ b/rtl/ihp/qte_sram_1p_256x48.sv
@@ -0,0 +1,42 @@
+// Single-port 256x48 SRAM, IHP SG13G2 macro, read data registered at the pins
+module qte_sram_1p_256x48 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write_enable,
+  input  logic [7:0]  address,
+  input  logic [47:0] write_data,
+  input  logic [1:0]  write_half_mask,
+  output logic [47:0] read_data
+);
+
+  logic [47:0] bit_mask;
+  logic [47:0] macro_data;
+
+  assign bit_mask = {{24{write_half_mask[1]}}, {24{write_half_mask[0]}}};
+
+  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
+    .A_CLK      (clk),
+    .A_MEN      (enable),
+    .A_WEN      (write_enable),
+    .A_REN      (!write_enable),
+    .A_ADDR     (address),
+    .A_DIN      (write_data),
+    .A_DLY      (1'b1),
+    .A_DOUT     (macro_data),
+    .A_BM       (bit_mask),
+    .A_BIST_CLK (1'b0),
+    .A_BIST_EN  (1'b0),
+    .A_BIST_MEN (1'b0),
+    .A_BIST_WEN (1'b0),
+    .A_BIST_REN (1'b0),
+    .A_BIST_ADDR(8'd0),
+    .A_BIST_DIN (48'd0),
+    .A_BIST_BM  (48'd0)
+  );
+
+  // Loads on every edge with nothing before it, so the read path from the
+  // macro pins stays one register
+  always_ff @(posedge clk)
+    read_data <= macro_data;
+
+endmodule
diff --git a/rtl/qte_level_buffer.sv b/rtl/qte_level_buffer.sv
index c7d252c..3d0ef41 100644
--- a/rtl/qte_level_buffer.sv
+++ b/rtl/qte_level_buffer.sv
@@ -1,12 +1,16 @@
-// Level buffers of the lanes, one two-port SRAM each, used as a ring. Every
-// pair is written to all lanes at the write pointer, and the pointer at a
-// macroblock's first pair is kept as its base. A read-out takes 192 words
-// from the named lane, starting at the given base.
+// Level buffers of the lanes, one single-port SRAM each, used as a ring of
+// 512 pairs with two pairs a word. Every pair is written to all lanes at the
+// write pointer, an even pair waiting in the join register for its odd
+// partner, and a write that finds its lane's port taken by a read waits in
+// that lane's write buffer. A read-out takes 192 pairs from the named lane
+// on consecutive edges, reading a word at its base and at each even pair,
+// and takes pairs that still wait from the join register or the buffer.
 module qte_level_buffer
   import qte_pkg::*;
 (
   input  logic                                    clk,
   input  logic                                    rst_n,
+  input  logic                                    scan_en,
 
   input  logic                                    write_valid,
   input  logic                                    write_first,
@@ -21,6 +25,18 @@ module qte_level_buffer
   output logic [TRIAL_LANES-1:0][2*LEVEL_W-1:0]   read_pair
 );
 
+  localparam int PAIR_W = 2 * LEVEL_W;
+  localparam int WORD_ADDR_W = LEVEL_ADDR_W - 1;
+  localparam int DEPTH = 2;
+
+  logic check_enable;
+
+  qte_check_enable u_check_enable (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .enable(check_enable)
+  );
+
   // Write pointer and base
   logic [LEVEL_ADDR_W-1:0] write_address;
 
@@ -61,51 +77,421 @@ module qte_level_buffer
       lane_q <= read_lane;
   end
 
-  // SRAMs
-  logic [TRIAL_LANES-1:0]       read_enable;
-  logic [TRIAL_LANES-1:0]       read_sampled;
-  logic [TRIAL_LANES-1:0][31:0] read_word;
+  // Held odd half
+  // After a read-out at an odd base the odd half register keeps the pair
+  // after its last one. A read-out may start from it only on the same lane
+  // and only if no write of that pair has come since the word was read:
+  // the address alone would also match a pair written 512 pairs later.
+  logic                    held_valid;
+  logic                    held_lane;
+  logic [LEVEL_ADDR_W-1:0] held_pair;
+  logic                    held_written;
+  logic                    reuse;
+  logic                    final_read;
+
+  assign held_written = write_valid && write_address == held_pair;
+  assign reuse = read_start && read_base[0] && held_valid && !held_written
+                 && held_lane == read_lane && held_pair == read_base;
+  assign final_read = read_busy && !read_start && reads_left == 8'd1 && !read_address[0];
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      held_valid <= 1'b0;
+    else if (final_read)
+      held_valid <= 1'b1;
+    else if (read_start || held_written)
+      held_valid <= 1'b0;
+
+  always_ff @(posedge clk)
+    if (final_read) begin
+      held_lane <= lane_q;
+      held_pair <= read_address + 1'b1;
+    end
+
+  // Reads
+  logic                   read_word;
+  logic [WORD_ADDR_W-1:0] read_word_address;
+
+  assign read_word = read_busy && (read_start ? !reuse : !read_address[0]);
+  assign read_word_address = read_address[LEVEL_ADDR_W-1:1];
+
+  // Read pipeline, one and two edges after the read
+  logic                   read_q1, read_q2;
+  logic                   odd_q1, odd_q2;
+  logic                   lane_q1;
+  logic [WORD_ADDR_W-1:0] word_q1;
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) begin
+      read_q1 <= 1'b0;
+      read_q2 <= 1'b0;
+    end else begin
+      read_q1 <= read_word;
+      read_q2 <= read_q1;
+    end
+
+  always_ff @(posedge clk) begin
+    odd_q1 <= read_address[0];
+    odd_q2 <= odd_q1;
+    lane_q1 <= read_lane_now;
+    word_q1 <= read_word_address;
+  end
+
+  // Join register
+  // An even pair waits here for its odd partner. Each lane that has not
+  // written it alone yet keeps its pending bit.
+  logic                   even_arrives;
+  logic                   odd_arrives;
+  logic [TRIAL_LANES-1:0] join_pending;
+  logic [TRIAL_LANES-1:0] join_written;
+  logic [WORD_ADDR_W-1:0] join_word;
+  logic [TRIAL_LANES-1:0][PAIR_W-1:0] join_pair;
+  logic                   join_clk;
+
+  assign even_arrives = write_valid && !write_address[0];
+  assign odd_arrives = write_valid && write_address[0];
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      join_pending <= '0;
+    else if (even_arrives)
+      join_pending <= '1;
+    else if (odd_arrives)
+      join_pending <= '0;
+    else
+      join_pending <= join_pending & ~join_written;
+
+  qte_clock_gate u_join_gate (
+    .clk        (clk),
+    .enable     (even_arrives),
+    .test_enable(scan_en),
+    .gated_clk  (join_clk)
+  );
+
+  always_ff @(posedge join_clk) begin
+    join_word <= write_address[LEVEL_ADDR_W-1:1];
+    join_pair <= write_pair;
+  end
+
+  // Lanes
+  logic [TRIAL_LANES-1:0][2*PAIR_W-1:0] captured;
+
+  // Forwarded halves of the word read, taken on the edge after the read
+  logic [1:0]              forward_valid;
+  logic [2*PAIR_W-1:0]     forward_word;
+  logic [TRIAL_LANES-1:0][1:0]          lane_forward_valid;
+  logic [TRIAL_LANES-1:0][2*PAIR_W-1:0] lane_forward_word;
+  logic [TRIAL_LANES-1:0][$clog2(DEPTH+1)-1:0] occupancy;
 
   for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_lane
-    assign read_enable[lane] = read_busy && read_lane_now == 1'(lane);
+    logic                         reading;
+    logic                         writing;
+    logic                         request;
+    logic [1:0]                   request_halves;
+    logic [2*PAIR_W-1:0]          request_word;
+    logic [$clog2(DEPTH+1)-1:0]   count;
+    logic                         push;
+    logic                         pop;
+    logic                         lone_even;
+    logic [DEPTH-1:0][WORD_ADDR_W-1:0] entry_word;
+    logic [DEPTH-1:0][1:0]             entry_halves;
+    logic [DEPTH-1:0][2*PAIR_W-1:0]    entry_data;
+    logic [DEPTH-1:0]             entry_load;
+    logic [DEPTH-1:0]             entry_clk;
+    logic [WORD_ADDR_W-1:0]       address;
+    logic [WORD_ADDR_W-1:0]       write_word;
+    logic [2*PAIR_W-1:0]          write_data;
+    logic [1:0]                   write_halves;
+
+    // Port: a read, else the oldest buffered write, else this edge's
+    // request, else a lone even pair from the join register
+    assign reading = read_word && read_lane_now == 1'(lane);
+    assign request = odd_arrives;
+    assign request_halves = {1'b1, join_pending[lane]};
+    assign request_word = {write_pair[lane], join_pair[lane]};
+    assign pop = !reading && count != '0;
+    assign push = request && (reading || count != '0);
+    assign lone_even = !reading && count == '0 && !request && join_pending[lane] && !even_arrives;
+    assign writing = pop || (request && !push) || lone_even;
+    assign join_written[lane] = lone_even;
+
+    always_comb begin
+      if (pop) begin
+        write_word = entry_word[0];
+        write_halves = entry_halves[0];
+        write_data = entry_data[0];
+      end else if (request) begin
+        write_word = write_address[LEVEL_ADDR_W-1:1];
+        write_halves = request_halves;
+        write_data = request_word;
+      end else begin
+        write_word = join_word;
+        write_halves = 2'b01;
+        write_data = {write_pair[lane], join_pair[lane]};
+      end
+    end
+
+    // Write buffer, oldest entry first
+    always_ff @(posedge clk or negedge rst_n)
+      if (!rst_n)
+        count <= '0;
+      else if (push && !pop)
+        count <= count + 1'b1;
+      else if (pop && !push)
+        count <= count - 1'b1;
+
+    assign occupancy[lane] = count;
+
+    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
+      logic                   from_request;
+      logic                   from_next;
+      logic [WORD_ADDR_W-1:0] word;
+      logic [1:0]             halves;
+      logic [2*PAIR_W-1:0]    data;
+
+      // A slot takes the request where the queue ends after this edge's
+      // pop, or the next slot's entry as the queue moves up.
+      assign from_request = push && 32'(count) - 32'(pop) == slot;
+      assign from_next = slot < DEPTH - 1 && pop && 32'(count) > slot + 1;
+      assign entry_load[slot] = from_request || from_next;
+
+      qte_clock_gate u_entry_gate (
+        .clk        (clk),
+        .enable     (entry_load[slot]),
+        .test_enable(scan_en),
+        .gated_clk  (entry_clk[slot])
+      );
 
-    qte_sram_2p_512x32 u_sram (
+      always_ff @(posedge entry_clk[slot])
+        if (from_request) begin
+          word <= write_address[LEVEL_ADDR_W-1:1];
+          halves <= request_halves;
+          data <= request_word;
+        end else begin
+          word <= entry_word[(slot + 1) % DEPTH];
+          halves <= entry_halves[(slot + 1) % DEPTH];
+          data <= entry_data[(slot + 1) % DEPTH];
+        end
+
+      assign entry_word[slot] = word;
+      assign entry_halves[slot] = halves;
+      assign entry_data[slot] = data;
+    end
+
+    // Halves of the word just read that still wait, the newest first
+    always_comb begin
+      lane_forward_valid[lane] = '0;
+      lane_forward_word[lane] = '0;
+      for (int slot = 0; slot < DEPTH; slot++)
+        if (slot < count && entry_word[slot] == word_q1)
+          for (int half = 0; half < 2; half++)
+            if (entry_halves[slot][half]) begin
+              lane_forward_valid[lane][half] = 1'b1;
+              lane_forward_word[lane][half*PAIR_W +: PAIR_W] = entry_data[slot][half*PAIR_W +: PAIR_W];
+            end
+      if (join_pending[lane] && join_word == word_q1) begin
+        lane_forward_valid[lane][0] = 1'b1;
+        lane_forward_word[lane][PAIR_W-1:0] = join_pair[lane];
+      end
+    end
+
+    // SRAM
+    assign address = reading ? read_word_address : write_word;
+
+    qte_sram_1p_256x48 u_sram (
       .clk            (clk),
-      .write_enable   (write_valid),
-      .write_address  (write_address),
-      .write_data     ({8'd0, write_pair[lane]}),
-      .write_byte_mask(4'b0111),
-      .read_enable    (read_enable[lane]),
-      .read_address   (read_address),
-      .read_data      (read_word[lane])
+      .enable         (reading || writing),
+      .write_enable   (writing),
+      .address        (address),
+      .write_data     (write_data),
+      .write_half_mask(write_halves),
+      .read_data      (captured[lane])
     );
 
-    assign read_pair[lane] = read_word[lane][2*LEVEL_W-1:0];
+    no_buffer_overflow: assert property (
+      @(posedge clk) disable iff (!check_enable || rst_n !== 1'b1)
+      !(push && !pop && 32'(count) == DEPTH)
+    );
+  end
+
+  // Forwarding register
+  logic forward_clk;
+
+  qte_clock_gate u_forward_gate (
+    .clk        (clk),
+    .enable     (read_q1),
+    .test_enable(scan_en),
+    .gated_clk  (forward_clk)
+  );
+
+  always_ff @(posedge forward_clk) begin
+    forward_valid <= lane_forward_valid[lane_q1];
+    forward_word <= lane_forward_word[lane_q1];
   end
 
-  // Which lane's word sits in its output register
+  // Odd half register
+  logic [PAIR_W-1:0]                    odd_half;
+  logic                                 odd_clk;
+  logic [TRIAL_LANES-1:0][2*PAIR_W-1:0] merged;
+
+  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_merge
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      assign merged[lane][half*PAIR_W +: PAIR_W] = forward_valid[half]
+        ? forward_word[half*PAIR_W +: PAIR_W] : captured[lane][half*PAIR_W +: PAIR_W];
+    end
+  end
+
+  qte_clock_gate u_odd_gate (
+    .clk        (clk),
+    .enable     (read_q2 && !odd_q2),
+    .test_enable(scan_en),
+    .gated_clk  (odd_clk)
+  );
+
+  logic read_lane_q2;
+
+  always_ff @(posedge clk)
+    read_lane_q2 <= lane_q1;
+
+  always_ff @(posedge odd_clk)
+    odd_half <= merged[read_lane_q2][2*PAIR_W-1:PAIR_W];
+
+  // Pair out, two edges after its address
+  logic [TRIAL_LANES-1:0] read_sampled;
+
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       read_sampled <= '0;
       read_select <= '0;
     end else begin
-      read_sampled <= read_enable;
+      for (int lane = 0; lane < TRIAL_LANES; lane++)
+        read_sampled[lane] <= read_busy && read_lane_now == 1'(lane);
       read_select <= read_sampled;
     end
 
-  // Assertions
-  logic check_enable;
-
-  qte_check_enable u_check_enable (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .enable(check_enable)
-  );
+  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_out
+    assign read_pair[lane] = !read_q2 ? odd_half
+                           : odd_q2 ? merged[lane][2*PAIR_W-1:PAIR_W] : merged[lane][PAIR_W-1:0];
+  end
 
-  // The two-port macro does not resolve a read and a write of one address
-  no_read_write_collision: assert property (
+  // An even pair arrives only after its predecessor's word has been joined
+  no_join_overwrite: assert property (
     @(posedge clk) disable iff (!check_enable || rst_n !== 1'b1)
-    !(write_valid && read_busy && write_address == read_address)
+    !(even_arrives && join_pending != '0)
   );
 
+`ifndef SYNTHESIS
+  // Simulation-only checks and counts
+  // Each pair read out must be the last one written at its address. The
+  // read-out rule is followed with the credit of the specification, and
+  // the counts are printed when the run ends.
+  logic [TRIAL_LANES-1:0][PAIR_W-1:0] shadow_pair [2**LEVEL_ADDR_W];
+  bit      shadow_known [2**LEVEL_ADDR_W];
+  longint  shadow_cycle [2**LEVEL_ADDR_W];
+  longint  cycle;
+  logic [LEVEL_ADDR_W-1:0] out_address_q1, out_address_q2;
+  int      peak [TRIAL_LANES];
+  int      credit [TRIAL_LANES];
+  longint  lane_start [TRIAL_LANES];
+  longint  last_start;
+  bit      last_known;
+  bit      last_lane;
+  logic [LEVEL_ADDR_W-1:0] last_base;
+  int      read_outs;
+  int      odd_rereads;
+  int      reuses;
+  int      rule_breaks;
+  int      stale_pairs;
+
+  // Printed at every read-out and every new peak, so the last line of a run
+  // holds its totals: the bench's own verdict must stay the last line.
+  function automatic void report();
+    $display("LEVEL BUFFER %m: edge %0d, peak occupancy %0d %0d of %0d, read-outs %0d, odd bases read again %0d, held half reused %0d, read-out rule broken %0d, stale pairs %0d",
+             cycle, peak[0], peak[1], DEPTH, read_outs, odd_rereads, reuses, rule_breaks, stale_pairs);
+  endfunction
+
+  initial begin
+    cycle = 0;
+    read_outs = 0;
+    odd_rereads = 0;
+    reuses = 0;
+    rule_breaks = 0;
+    stale_pairs = 0;
+    for (int lane = 0; lane < TRIAL_LANES; lane++)
+      peak[lane] = 0;
+  end
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    out_address_q1 <= read_address;
+    out_address_q2 <= out_address_q1;
+  end
+
+  always @(posedge clk or negedge rst_n)
+    if (!rst_n) begin
+      for (int address = 0; address < 2**LEVEL_ADDR_W; address++)
+        shadow_known[address] <= 1'b0;
+      for (int lane = 0; lane < TRIAL_LANES; lane++) begin
+        credit[lane] <= 2;
+        lane_start[lane] <= -1000;
+      end
+      last_known <= 1'b0;
+    end else begin
+      if (write_valid) begin
+        shadow_pair[write_address] <= write_pair;
+        shadow_known[write_address] <= 1'b1;
+        shadow_cycle[write_address] <= cycle;
+      end
+      if (read_start) begin : rule
+        bit continues;
+        int earned;
+        int balance;
+        continues = last_known && last_lane == read_lane && last_base[0]
+                    && read_base == last_base + 9'(PAIRS_PER_MB)
+                    && shadow_known[read_base] && shadow_cycle[read_base] <= last_start + PAIRS_PER_MB - 1
+                    && !(write_valid && write_address == read_base);
+        if (check_enable && continues != reuse)
+          $error("level buffer: read-out at base %0d reuses the held half %0b, the rule says %0b",
+                 read_base, reuse, continues);
+        earned = int'(cycle - lane_start[read_lane]) - PAIRS_PER_MB;
+        if (earned < 0)
+          earned = 0;
+        balance = credit[read_lane] + earned > 2 ? 2 : credit[read_lane] + earned;
+        read_outs++;
+        if (reuse)
+          reuses++;
+        if (read_base[0] && !continues) begin
+          odd_rereads++;
+          if (balance < 2)
+            rule_breaks++;
+          balance = balance < 2 ? 0 : balance - 2;
+        end
+        credit[read_lane] <= balance;
+        report();
+        lane_start[read_lane] <= cycle;
+        last_start <= cycle;
+        last_known <= 1'b1;
+        last_lane <= read_lane;
+        last_base <= read_base;
+      end
+    end
+
+  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_watch
+    always @(posedge clk)
+      if (int'(occupancy[lane]) > peak[lane]) begin
+        peak[lane] = int'(occupancy[lane]);
+        report();
+      end
+
+    always @(negedge clk)
+      if (check_enable && rst_n === 1'b1 && read_select[lane] && shadow_known[out_address_q2]
+          && read_pair[lane] !== shadow_pair[out_address_q2][lane]) begin
+        stale_pairs++;
+        $error("level buffer: lane %0d pair %0d read out as %h, last written %h", lane, out_address_q2,
+               read_pair[lane], shadow_pair[out_address_q2][lane]);
+      end
+  end
+
+`endif
+
 endmodule
diff --git a/rtl/qte_trial.sv b/rtl/qte_trial.sv
index 05bd4b0..aec83f5 100644
--- a/rtl/qte_trial.sv
+++ b/rtl/qte_trial.sv
@@ -271,6 +271,7 @@ module qte_trial
   qte_level_buffer u_level_buffer (
     .clk        (clk_core),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .write_valid(valid_q3),
     .write_first(mb_first_q3),
     .write_pair (level_pair),
diff --git a/rtl/sky130/qte_sram_1p_256x48.sv b/rtl/sky130/qte_sram_1p_256x48.sv
new file mode 100644
index 0000000..3bd8bb3
--- /dev/null
+++ b/rtl/sky130/qte_sram_1p_256x48.sv
@@ -0,0 +1,42 @@
+// Single-port 256x48 SRAM, two sky130 OpenRAM macros on their read-write
+// port, the even pair in one and the odd pair in the other, three bytes each
+module qte_sram_1p_256x48 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write_enable,
+  input  logic [7:0]  address,
+  input  logic [47:0] write_data,
+  input  logic [1:0]  write_half_mask,
+  output logic [47:0] read_data
+);
+
+  logic [1:0][31:0] macro_data;
+  logic [1:0][31:0] unused_data;
+  logic             read_done;
+
+  for (genvar half = 0; half < 2; half++) begin : g_half
+    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
+      .clk0  (clk),
+      .csb0  (!enable),
+      .web0  (!write_enable),
+      .wmask0({1'b0, {3{write_half_mask[half]}}}),
+      .addr0 (address),
+      .din0  ({8'd0, write_data[24*half +: 24]}),
+      .dout0 (macro_data[half]),
+      .clk1  (clk),
+      .csb1  (1'b1),
+      .addr1 (8'd0),
+      .dout1 (unused_data[half])
+    );
+  end
+
+  // This macro does not hold its output between reads, so the register
+  // loads only on the edge after a read.
+  always_ff @(posedge clk)
+    read_done <= enable && !write_enable;
+
+  always_ff @(posedge clk)
+    if (read_done)
+      read_data <= {macro_data[1][23:0], macro_data[0][23:0]};
+
+endmodule
