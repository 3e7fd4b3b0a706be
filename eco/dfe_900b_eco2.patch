--- a/rtl/dfe.sv
+++ b/rtl/dfe.sv
@@ -256,6 +256,7 @@
   // merge
   logic         old_valid;
   logic         old_ready;
+  logic         old_ready_next;
   logic [255:0] old_data;
   logic [31:0]  old_check;
   logic         old_last;
@@ -657,6 +658,7 @@
     .rst_n                (rst_core_n),
     .old_valid            (old_valid),
     .old_ready            (old_ready),
+    .old_ready_next       (old_ready_next),
     .old_data             (old_data),
     .old_check            (old_check),
     .old_last             (old_last),
@@ -736,6 +738,7 @@
     .old_line       (old_line),
     .old_addr       (old_addr),
     .old_ready      (old_ready),
+    .old_ready_next (old_ready_next),
     .fill_valid     (fill_valid),
     .fill_last      (fill_last),
     .fill_line      (fill_line),
--- a/rtl/dfe_be_link.sv
+++ b/rtl/dfe_be_link.sv
@@ -56,6 +56,7 @@
   output logic [6:0]   old_line,
   output logic [33:0]  old_addr,
   input  logic         old_ready,
+  input  logic         old_ready_next,
 
   output logic         fill_valid,
   output logic         fill_last,
@@ -77,7 +78,7 @@
   localparam int COMMANDS = 3;
   localparam int RETURNS = 32;
   localparam int WRITES = 8;
-  localparam int BEATS = 5;
+  localparam int BEATS = 7;
 
   // bank state, registered on entry
   always_ff @(posedge clk) begin
@@ -216,8 +217,8 @@
   end
 
   // read data register
-  // an old line for the merge holds be_rready low until it has left, so the
-  // register needs no skid
+  // an old line for the merge holds be_rready low unless the merge takes it in the
+  // next cycle, so the register needs no skid
   logic [255:0] main_data;
   logic [31:0]  main_check;
   logic         main_next;
@@ -234,7 +235,7 @@
       rready_q <= 1'b0;
       main_valid <= 1'b0;
     end else begin
-      rready_q <= !(main_next && old_next);
+      rready_q <= !(main_next && old_next) || old_ready_next;
       main_valid <= main_next;
     end
   end
@@ -284,12 +285,14 @@
   logic         out_valid;
   logic         out_load;
   logic [2:0]   held;
-  logic [1:0]   held_read;
-  logic [1:0]   held_write;
+  logic [2:0]   held_read;
+  logic [2:0]   held_write;
   logic [255:0] held_data [BEATS - 1];
   logic [31:0]  held_check [BEATS - 1];
   logic         held_last [BEATS - 1];
   logic         to_out;
+  logic         held_push;
+  logic [2:0]   held_pick;
 
   assign wb_read_valid = wline_request != wline_push && reserved <= 4'(BEATS - 2);
   assign wb_read_line = wline[wline_request[2:0]];
@@ -301,6 +304,11 @@
   assign out_load = !out_valid || w_take;
   assign to_out = wb_beat_valid && out_load && held == 3'd0;
 
+  // The entries are not a power of two, so a pointer value past the last entry writes
+  // nothing and reads entry 0, rather than leaving the read undefined.
+  assign held_push = wb_beat_valid && !to_out && held_write < 3'(BEATS - 1);
+  assign held_pick = held_read < 3'(BEATS - 1) ? held_read : 3'd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wline_push <= '0;
@@ -321,8 +329,10 @@
       if (out_load)
         out_valid <= held != 3'd0 || wb_beat_valid;
       held <= held + 3'(wb_beat_valid && !to_out) - 3'(out_load && held != 3'd0);
-      held_write <= held_write + 2'(wb_beat_valid && !to_out);
-      held_read <= held_read + 2'(out_load && held != 3'd0);
+      if (wb_beat_valid && !to_out)
+        held_write <= held_write == 3'(BEATS - 2) ? 3'd0 : held_write + 3'd1;
+      if (out_load && held != 3'd0)
+        held_read <= held_read == 3'(BEATS - 2) ? 3'd0 : held_read + 3'd1;
       wb_free_valid <= w_free;
       wcredit_return <= w_free;
     end
@@ -334,7 +344,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (wb_beat_valid && !to_out) begin
+    if (held_push) begin
       held_data[held_write] <= wb_beat_data;
       held_check[held_write] <= wb_beat_check;
       held_last[held_write] <= wb_beat_last;
@@ -344,9 +354,9 @@
   always_ff @(posedge clk) begin
     if (out_load) begin
       if (held != 3'd0) begin
-        be_wdata <= held_data[held_read];
-        be_wcheck <= held_check[held_read];
-        be_wlast <= held_last[held_read];
+        be_wdata <= held_data[held_pick];
+        be_wcheck <= held_check[held_pick];
+        be_wlast <= held_last[held_pick];
       end else begin
         be_wdata <= wb_beat_data;
         be_wcheck <= wb_beat_check;
--- a/rtl/dfe_lockstep.sv
+++ b/rtl/dfe_lockstep.sv
@@ -122,6 +122,12 @@
   localparam int DONE_BUF_BASE = PAYLOAD_BASE - 8;
   localparam int FLIP_BIT = DELAYED - 2;
   localparam int PARITY_GROUPS = (DELAYED + GROUP_BITS - 1) / GROUP_BITS;
+  localparam int FLAGS = GROUPS + PARITY_GROUPS;
+  localparam int GRANT_VALID_BIT = 4 * DEPTH + 10;
+  localparam int QUIET_FLAG_STEPS = 2 * (FLAGS + 4);
+  localparam logic [6:0] QUIET_PAIR = 7'h55;
+  localparam logic [8:0] QUIET_LAST = 9'(2 * LINES);
+  localparam logic [8:0] QUIET_END = QUIET_LAST + 9'd1;
 
   // pattern end counts, from the fixed pattern of dfe_mbist_ctrl; the schedule sum adds
   // the pattern cycle of every grant, so any change in when grants come changes it
@@ -234,7 +240,38 @@
       merge_fifo_q[merge_tail_q] <= main_grant_buf;
   end
 
-  assign pat_quiet = owed_write_q == 4'd0 && owed_read_q == 6'd0 && merge_count_q == 5'd0;
+  // quiet phase of the self-test
+  // once the pattern has drained, pat_quiet stays low while the comparator raises each
+  // flag alone, flips grant valid and grant write in both polarities and steps the
+  // window registers through every line twice, first with their insert flags set and
+  // then clear. the controller's drain waits for it, and its pattern timeout bounds it.
+  logic            env_quiet;
+  logic            quiet_start;
+  logic            quiet_active_q;
+  logic [8:0]      quiet_step_q;
+  logic            quiet_done;
+  logic [FLAGS+3:0] quiet_token_q;
+  logic [FLAGS-1:0] quiet_alone;
+  logic [3:0]      quiet_polarity;
+  logic            quiet_flag_check_q;
+  logic [6:0]      quiet_line_q;
+  logic            quiet_closed_check;
+  logic            quiet_open_check;
+
+  assign env_quiet = owed_write_q == 4'd0 && owed_read_q == 6'd0 && merge_count_q == 5'd0;
+  assign quiet_done = quiet_step_q == QUIET_END;
+  assign quiet_start = pat_drain && !compare_test && env_quiet && quiet_step_q == 9'd0 && !quiet_active_q &&
+                       main_dynamic_state[DYNAMIC_BITS-1] && check_dynamic_state[DYNAMIC_BITS-1];
+  assign pat_quiet = env_quiet && quiet_done;
+
+  // a one walks through the flags and then the four polarity flips, two steps on each,
+  // so that a lost or doubled step, or a flag that takes its scan neighbour's value,
+  // shows at the flag check, which the step count times on its own
+  assign quiet_alone = quiet_token_q[FLAGS-1:0];
+  assign quiet_polarity = quiet_token_q[FLAGS+3:FLAGS];
+
+  assign quiet_closed_check = quiet_active_q && quiet_step_q >= 9'd2 && quiet_step_q <= 9'(LINES);
+  assign quiet_open_check = quiet_active_q && quiet_step_q >= 9'(LINES + 2);
 
   // inputs of the main copy
   assign main_rmw_done_valid = pat_active ? env_merge_done : rmw_done_valid;
@@ -370,7 +407,7 @@
   always_ff @(posedge clk) begin
     parity_mid_q <= parity_in ^ {PARITY_GROUPS{|test_early}};
     parity_out_q <= parity_mid_q;
-    parity_group_q <= parity_checker ^ parity_out_q;
+    parity_group_q <= parity_checker ^ parity_out_q | quiet_alone[FLAGS-1:GROUPS];
   end
 
   // dynamic state, two cycles late
@@ -412,18 +449,21 @@
     end else begin
       entry_write_mid_q <= main_entry_writes;
       entry_write_late_q <= entry_write_mid_q;
-      insert_mid_q <= {main_rmw_done_valid, main_mask_insert};
+      insert_mid_q <= quiet_active_q ? {2{!quiet_step_q[7]}} : {main_rmw_done_valid, main_mask_insert};
       insert_late_q <= insert_mid_q;
     end
   end
 
   always_ff @(posedge clk) begin
-    line_mid_q <= {main_rmw_done_buf, main_ins_buf};
+    line_mid_q <= quiet_active_q ? {quiet_step_q[6:0] ^ QUIET_PAIR, quiet_step_q[6:0]} : {main_rmw_done_buf, main_ins_buf};
     line_late_q <= line_mid_q;
   end
 
+  // each line's window is a net of its own, so that the self-test's parity of the open
+  // lines is an XOR of those nets, which synthesis could otherwise split by polarity
+  // into halves that see one line only while another is closed with it
   logic [DEPTH-1:0]       entry_open;
-  logic [LINES-1:0]       line_open;
+  (* keep *) logic [LINES-1:0] line_open;
   logic [STATIC_BITS-1:0] static_open;
 
   always_comb begin
@@ -461,7 +501,9 @@
   logic [STATIC_BITS-1:0]       static_flip;
   (* keep *) logic [STATIC_BITS-1:0] static_operand;
   (* keep *) logic [STATIC_BITS-1:0] static_difference;
+  (* keep *) logic [DYNAMIC_BITS-1:0] dynamic_difference;
   logic [DYNAMIC_BITS-1:0]      dynamic_late_flip;
+  logic [DYNAMIC_BITS-1:0]      dynamic_check_flip;
   logic [GROUPS*GROUP_BITS-1:0] injection;
   logic [GROUPS*GROUP_BITS-1:0] difference;
   logic                         test_check_q;
@@ -478,11 +520,18 @@
   logic                         count_miss;
   logic                         fault_q;
   logic                         pat_fail_q;
+  logic                         test_last_check_q;
+  logic                         test_done_q;
 
   always_comb begin
     for (int i = 0; i < DYNAMIC_BITS; i++) begin
       dynamic_late_flip[i] = i >= FLIPPED && test_flip_q[i % GROUP_BITS];
+      dynamic_check_flip[i] = 1'b0;
     end
+    dynamic_check_flip[GRANT_VALID_BIT] = quiet_polarity[0];
+    dynamic_check_flip[GRANT_VALID_BIT + 1] = quiet_polarity[1];
+    dynamic_late_flip[GRANT_VALID_BIT] = quiet_polarity[2];
+    dynamic_late_flip[GRANT_VALID_BIT + 1] = quiet_polarity[3];
     for (int i = 0; i < STATIC_BITS; i++) begin
       static_flip[i] = test_flip_q[(DYNAMIC_BITS + i) % GROUP_BITS];
     end
@@ -492,17 +541,16 @@
   end
 
   // the flipped operand and each difference are kept as nets of their own, so that every
-  // static position has its own compare gate behind the flip, which synthesis could
-  // otherwise fold into logic that the flip never reaches
+  // position has its own compare gate behind the flip, which synthesis could otherwise
+  // fold into logic that the flip never reaches or split by polarity
   assign static_operand = main_static_state ^ static_flip;
   assign static_difference = static_operand ^ check_static_state;
-  assign difference = (GROUPS*GROUP_BITS)'({static_difference & static_open,
-                                            dynamic_late_q ^ dynamic_late_flip ^ check_dynamic_state})
-                      ^ injection;
+  assign dynamic_difference = (dynamic_late_q ^ dynamic_late_flip) ^ (check_dynamic_state ^ dynamic_check_flip);
+  assign difference = (GROUPS*GROUP_BITS)'({static_difference & static_open, dynamic_difference}) ^ injection;
 
   always_ff @(posedge clk) begin
     for (int g = 0; g < GROUPS; g++) begin
-      group_q[g] <= |difference[g * GROUP_BITS +: GROUP_BITS];
+      group_q[g] <= |difference[g * GROUP_BITS +: GROUP_BITS] || quiet_alone[g];
     end
   end
 
@@ -513,13 +561,46 @@
   assign mismatch = |group_q || |parity_group_q;
   assign windows_open = &entry_open && &line_open;
 
+  // quiet phase steps
+  // the counter stops at its end value until the next pattern starts, and the self-test
+  // counts as run only if it is there at the walk's last check
+  always_ff @(posedge clk) begin
+    if (!rst_n || pattern_start) begin
+      quiet_active_q <= 1'b0;
+      quiet_step_q <= '0;
+      quiet_token_q <= '0;
+      quiet_flag_check_q <= 1'b0;
+      quiet_line_q <= '0;
+    end else begin
+      if (quiet_start)
+        quiet_token_q <= (FLAGS + 4)'(1);
+      else if (quiet_step_q[0])
+        quiet_token_q <= quiet_token_q << 1;
+      quiet_line_q <= quiet_step_q[6:0];
+      if (quiet_start)
+        quiet_active_q <= 1'b1;
+      else if (quiet_step_q == QUIET_LAST)
+        quiet_active_q <= 1'b0;
+      if (quiet_active_q)
+        quiet_step_q <= quiet_step_q + 9'd1;
+      quiet_flag_check_q <= quiet_active_q && quiet_step_q < 9'(QUIET_FLAG_STEPS);
+    end
+  end
+
   // one fail register, so that the start-up test's failing BIST run finds it stuck
   // at pass. no entry or mask line is written in the self-test, so a closed window
   // there is a stuck one, and the end counts do not move once the pattern has drained.
-  assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q;
+  // in the quiet phase the line registers hold the last two counts. while their insert
+  // flags are set, four different window lines are closed, so the open lines are even
+  // in number and not all open, and once the flags are clear every window is open.
+  assign pattern_miss = mismatch && in_test && !test_check_q && !test_late_check_q && !quiet_flag_check_q;
   assign test_miss = test_check_q && !(&group_q[GROUPS-1:LATE_GROUPS]) ||
                      test_late_check_q && !(&group_q[LATE_GROUPS-1:0] && &parity_group_q) ||
-                     compare_test && !windows_open;
+                     compare_test && !windows_open ||
+                     quiet_flag_check_q && !mismatch ||
+                     quiet_closed_check && (^line_open || windows_open) ||
+                     quiet_open_check && !windows_open ||
+                     (quiet_closed_check || quiet_open_check) && line_mid_q != {quiet_line_q ^ QUIET_PAIR, quiet_line_q};
   assign count_miss = compare_test && (merges_q != PATTERN_MERGES || full_cycles_q != PATTERN_FULL_CYCLES ||
                                        schedule_q != PATTERN_SCHEDULE);
 
@@ -531,6 +612,8 @@
       test_check_mid_q <= 1'b0;
       test_check_q <= 1'b0;
       test_late_check_q <= 1'b0;
+      test_last_check_q <= 1'b0;
+      test_done_q <= 1'b1;
       fault_q <= 1'b0;
       pat_fail_q <= 1'b0;
     end else begin
@@ -540,12 +623,14 @@
       test_check_mid_q <= test_inject;
       test_check_q <= test_check_mid_q;
       test_late_check_q <= compare_test && test_late_q[GROUP_BITS+1:2] != '0;
+      test_last_check_q <= compare_test && test_late_q[GROUP_BITS+1];
+      test_done_q <= (test_done_q || test_last_check_q && quiet_done) && !pattern_start;
       fault_q <= fault_q || mismatch && armed_q[2] && !in_test;
       pat_fail_q <= (pat_fail_q || pattern_miss || test_miss || count_miss) && !pattern_start;
     end
   end
 
   assign fault_lockstep = fault_q;
-  assign pat_fail = pat_fail_q;
+  assign pat_fail = pat_fail_q || !test_done_q;
 
 endmodule
--- a/rtl/dfe_merge.sv
+++ b/rtl/dfe_merge.sv
@@ -4,6 +4,7 @@
 
   input  logic         old_valid,
   output logic         old_ready,
+  output logic         old_ready_next,
   input  logic [255:0] old_data,
   input  logic [31:0]  old_check,
   input  logic         old_last,
@@ -41,51 +42,81 @@
   localparam logic [1:0] SOURCE_NEW = 2'd2;
   localparam logic [1:0] SOURCE_STROBE = 2'd3;
 
-  // old line intake
-  logic        busy;
-  logic        collecting;
-  logic        old_take;
-  logic [33:0] line_addr;
-  logic [9:1]  step;
-  logic        read_take;
+  // old line intake into two buffers, so that the next old line arrives while a merge runs
+  logic             old_take;
+  logic             first_take;
+  logic             last_take;
+  logic             read_take;
+  logic             collecting;
+  logic             collecting_next;
+  logic             fill_buf;
+  logic             fill_next;
+  logic             read_buf;
+  logic [1:0]       held;
+  logic [1:0]       held_next;
+  logic [1:0]       full;
+  logic [1:0][6:0]  buf_line;
+  logic [1:0][33:0] buf_addr;
+  logic [9:1]       step;
+  logic [9:1]       step_buf;
+  logic             strobe_event;
 
-  assign old_ready = ~busy;
   assign old_take = old_valid & old_ready;
+  assign first_take = old_take & ~old_last;
+  assign last_take = old_take & old_last;
   assign read_take = merge_read_valid & merge_read_ready;
 
-  always_ff @(posedge clk) begin
-    if (old_take && !old_last) begin
-      line_addr <= old_addr;
-      merge_read_line <= old_line;
+  // a buffer takes the next beat 0 once its line has been merged, at step 7
+  always_comb begin
+    collecting_next = first_take | (collecting & ~last_take);
+    fill_next = fill_buf ^ last_take;
+    for (int b = 0; b < 2; b++) begin
+      held_next[b] = (held[b] & ~(step[7] & step_buf[7] == 1'(b))) | (first_take & fill_buf == 1'(b));
     end
   end
 
-  // step k is high k cycles after the write buffer took the read
+  // The decoder serves the new beats at steps 5 and 6, and an erroneous strobe word takes
+  // the event slot at step 8, so the intake pauses in the cycles before them.
+  assign old_ready_next = ~step[4] & ~step[5] & ~(step[6] & strobe_event)
+                          & (collecting_next | ~held_next[fill_next] | (step[6] & step_buf[6] == fill_next));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      busy <= 1'b0;
+      old_ready <= 1'b0;
       collecting <= 1'b0;
-      merge_read_valid <= 1'b0;
+      fill_buf <= 1'b0;
+      read_buf <= 1'b0;
+      held <= '0;
+      full <= '0;
       step <= '0;
     end else begin
-      step <= {step[8:1], read_take};
-      if (old_take) begin
-        collecting <= ~old_last;
-      end
-      if (old_take && old_last) begin
-        busy <= 1'b1;
-        merge_read_valid <= 1'b1;
-      end else begin
-        if (read_take) begin
-          merge_read_valid <= 1'b0;
-        end
-        if (step[7]) begin
-          busy <= 1'b0;
-        end
+      old_ready <= old_ready_next;
+      collecting <= collecting_next;
+      fill_buf <= fill_next;
+      held <= held_next;
+      if (last_take)
+        full[fill_buf] <= 1'b1;
+      if (read_take) begin
+        full[read_buf] <= 1'b0;
+        read_buf <= ~read_buf;
       end
+      step <= {step[8:1], read_take};
     end
   end
 
+  always_ff @(posedge clk) begin
+    step_buf <= {step_buf[8:1], read_buf};
+    if (first_take) begin
+      buf_line[fill_buf] <= old_line;
+      buf_addr[fill_buf] <= old_addr;
+    end
+  end
+
+  // The write buffer is read in the cycle of the last old beat where its slot allows, and
+  // reads stay four cycles apart, so that the steps of two merges never meet.
+  assign merge_read_valid = ~step[2] & (full[read_buf] | (last_take & fill_buf == read_buf));
+  assign merge_read_line = buf_line[read_buf];
+
   // check bytes of new beat 1, which the next read replaces
   logic [31:0] new_check;
 
@@ -127,16 +158,16 @@
     );
   end
 
-  logic [7:0][63:0] old_word;
-  logic [7:0]       old_ue;
-  logic [3:0][63:0] new_word;
-  logic [3:0]       new_ue;
+  logic [1:0][7:0][63:0] old_word;
+  logic [1:0][7:0]       old_ue;
+  logic [3:0][63:0]      new_word;
+  logic [3:0]            new_ue;
 
   always_ff @(posedge clk) begin
     for (int j = 0; j < 4; j++) begin
       if (old_take) begin
-        old_word[j + (old_last ? 4 : 0)] <= decode_out[64 * j +: 64];
-        old_ue[j + (old_last ? 4 : 0)] <= decode_ue[j];
+        old_word[fill_buf][j + (old_last ? 4 : 0)] <= decode_out[64 * j +: 64];
+        old_ue[fill_buf][j + (old_last ? 4 : 0)] <= decode_ue[j];
       end
     end
     if (step[5] || step[6]) begin
@@ -170,11 +201,14 @@
   end
 
   // merge by byte and encode, beat 0 at step 6 and beat 1 at step 7
+  logic             merge_buf;
   logic [3:0][63:0] merged;
   logic [3:0][7:0]  merged_check;
   logic [3:0]       poison;
   logic [31:0]      held_check;
 
+  assign merge_buf = step[7] ? step_buf[7] : step_buf[6];
+
   always_comb begin
     for (int j = 0; j < 4; j++) begin
       logic [2:0] word;
@@ -182,10 +216,10 @@
       word = 3'(j + (step[7] ? 4 : 0));
       strobes = strobe_word[8 * word +: 8];
       for (int b = 0; b < 8; b++) begin
-        merged[j][8 * b +: 8] = strobes[b] ? new_word[j][8 * b +: 8] : old_word[word][8 * b +: 8];
+        merged[j][8 * b +: 8] = strobes[b] ? new_word[j][8 * b +: 8] : old_word[merge_buf][word][8 * b +: 8];
       end
       poison[j] = strobe_ue
-                  || (!(&strobes) && old_ue[word])
+                  || (!(&strobes) && old_ue[merge_buf][word])
                   || ((|strobes) && new_ue[j]);
     end
   end
@@ -211,7 +245,7 @@
   assign merge_claim = step[5] | step[6];
   assign merge_write_valid = step[6] | step[7];
   assign merge_write_second = step[7];
-  assign merge_write_line = merge_read_line;
+  assign merge_write_line = buf_line[merge_buf];
   assign merge_write_data = merged;
   assign merge_write_check = {merged_check, held_check};
 
@@ -226,7 +260,7 @@
 
   always_ff @(posedge clk) begin
     if (step[7]) begin
-      rmw_done_buf <= merge_read_line;
+      rmw_done_buf <= buf_line[step_buf[7]];
     end
   end
 
@@ -234,10 +268,11 @@
   logic            flags_valid;
   logic [1:0]      flags_source;
   logic [2:0]      flags_base;
+  logic            flags_buf;
   logic [3:0]      flags_ce;
   logic [3:0]      flags_ue;
   logic [3:0][7:0] flags_syndrome;
-  logic            strobe_pending;
+  logic            strobe_slot;
   logic            strobe_ce;
   logic            strobe_flag_ue;
   logic [7:0]      strobe_flag_syndrome;
@@ -245,20 +280,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       flags_valid <= 1'b0;
-      strobe_pending <= 1'b0;
     end else begin
       flags_valid <= old_take | step[5] | step[6];
-      if (step[4]) begin
-        strobe_pending <= 1'b1;
-      end else if (!flags_valid) begin
-        strobe_pending <= 1'b0;
-      end
     end
   end
 
   always_ff @(posedge clk) begin
     flags_source <= old_take ? SOURCE_OLD : SOURCE_NEW;
     flags_base <= (old_take ? old_last : step[6]) ? 3'd4 : 3'd0;
+    flags_buf <= old_take ? fill_buf : (step[5] ? step_buf[5] : step_buf[6]);
     flags_ce <= decode_ce;
     flags_ue <= decode_ue;
     flags_syndrome <= decode_syndrome;
@@ -269,11 +299,15 @@
     end
   end
 
+  assign strobe_event = strobe_ce | strobe_flag_ue;
+  assign strobe_slot = step[8] & strobe_event;
+
   logic [3:0]      event_ce;
   logic [3:0]      event_ue;
   logic [3:0][7:0] event_syndrome;
   logic [2:0]      event_base;
   logic [1:0]      event_source;
+  logic            event_buf;
   logic [1:0]      pick;
   logic            pick_ue;
 
@@ -284,12 +318,14 @@
       event_syndrome = flags_syndrome;
       event_base = flags_base;
       event_source = flags_source;
+      event_buf = flags_buf;
     end else begin
-      event_ce = {3'd0, strobe_pending & strobe_ce};
-      event_ue = {3'd0, strobe_pending & strobe_flag_ue};
+      event_ce = {3'd0, strobe_slot & strobe_ce};
+      event_ue = {3'd0, strobe_slot & strobe_flag_ue};
       event_syndrome = {24'd0, strobe_flag_syndrome};
       event_base = 3'd0;
       event_source = SOURCE_STROBE;
+      event_buf = step_buf[8];
     end
   end
 
@@ -316,14 +352,14 @@
     merge_event_ce_count <= 3'(event_ce[0]) + 3'(event_ce[1]) + 3'(event_ce[2]) + 3'(event_ce[3]);
     merge_event_ue_count <= 3'(event_ue[0]) + 3'(event_ue[1]) + 3'(event_ue[2]) + 3'(event_ue[3]);
     merge_event_log <= {pick_ue, event_base + 3'(pick), event_syndrome[pick], event_source};
-    merge_event_addr <= line_addr;
+    merge_event_addr <= buf_addr[event_buf];
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       merge_idle <= 1'b0;
     end else begin
-      merge_idle <= ~busy & ~collecting & ~old_take & ~(|step) & ~flags_valid & ~strobe_pending;
+      merge_idle <= ~(|held) & ~(|full) & ~collecting & ~old_take & ~(|step) & ~flags_valid;
     end
   end
 
--- a/tb/dfe_ref.sv
+++ b/tb/dfe_ref.sv
@@ -329,6 +329,7 @@
     longint      t_wlast;
     longint      t_b;
     longint      t_rmw_read;
+    longint      t_old;
     longint      t_final;
   endclass
 
@@ -349,9 +350,20 @@
     logic [7:0]  tag;
     longint      t_ar;
     longint      t_cmd;
+    longint      t_fill;
     longint      t_done;
   endclass
 
+  // An ECC group that the block decoded at some time between its first back-end beat and the
+  // port beat that shows it. Groups whose times overlap can reach the log in either order.
+  class ecc_window;
+    longint   earliest;
+    longint   latest;
+    int       key;
+    bit       uncorrectable;
+    ecc_log_t candidates[$];
+  endclass
+
   class line_state;
     write_rec writes[$];
     read_rec  reads[$];
@@ -438,6 +450,8 @@
     bit ue_flag;
     bit ue_locked;
     ecc_log_t log_options[$];
+    ecc_window windows[$];
+    longint ber_first;
     int read_events;
     int merge_events;
 
@@ -461,6 +475,7 @@
       ue_flag = 0;
       ue_locked = 0;
       log_options.delete();
+      windows.delete();
     endfunction
 
     function line_state line_of(logic [33:0] line);
@@ -556,13 +571,12 @@
     endfunction
 
     // ECC event bookkeeping
-    function void ecc_event(ecc_log_t event_log);
-      ecc_group('{event_log});
-    endfunction
-
-    // events in an unknown order leave any one of the most severe in the log
-    function void ecc_group(ecc_log_t events[$]);
-      ecc_log_t severe[$];
+    // Events of one group come in an unknown order and leave any one of the most severe in
+    // the log. A group can be the last one only if no other group began after it ended, and
+    // a later group of the same key (the next beat of one read) follows it.
+    function void ecc_group(ecc_log_t events[$], ecc_log_t logged[$], longint earliest, int key);
+      ecc_window window;
+      longint after;
       foreach (events[i]) begin
         if (events[i].ue) begin
           ue_count++;
@@ -572,17 +586,38 @@
           ce_flag = 1;
         end
       end
-      severe = events.find(e) with (e.ue);
-      if (severe.size() > 0) begin
+      if (events.size() == 0)
+        return;
+      window = new();
+      window.earliest = earliest;
+      window.latest = now;
+      window.key = key;
+      window.candidates = logged.find(e) with (e.ue);
+      window.uncorrectable = window.candidates.size() > 0;
+      if (!window.uncorrectable)
+        window.candidates = logged;
+      windows = windows.find(w) with (w.key != key);
+      windows.push_back(window);
+      after = earliest;
+      foreach (windows[i])
+        if (windows[i].earliest > after)
+          after = windows[i].earliest;
+      windows = windows.find(w) with (w.latest >= after);
+      if (window.uncorrectable) begin
         ue_locked = 1;
-        log_options = severe;
-      end else if (events.size() > 0 && !ue_locked) begin
-        log_options = events;
+        log_options.delete();
+        foreach (windows[i])
+          if (windows[i].uncorrectable)
+            log_options = {log_options, windows[i].candidates};
+      end else if (!ue_locked) begin
+        log_options.delete();
+        foreach (windows[i])
+          log_options = {log_options, windows[i].candidates};
       end
     endfunction
 
     // of events decoded in one cycle, an uncorrectable one is logged, then the lowest word
-    function void ecc_same_cycle(ecc_log_t events[$]);
+    function void ecc_same_cycle(ecc_log_t events[$], longint earliest, int key);
       ecc_log_t ordered[$];
       ecc_log_t winner[$];
       if (events.size() == 0)
@@ -590,9 +625,7 @@
       ordered = events;
       ordered.sort(e) with ({!e.ue, e.word});
       winner.push_back(ordered[0]);
-      ecc_group(events);
-      if (ordered[0].ue || !ue_locked)
-        log_options = winner;
+      ecc_group(events, winner, earliest, key);
     endfunction
 
     function void clear_flags(logic [31:0] value);
@@ -757,7 +790,7 @@
           else
             compare_mask[64*j +: 64] = '1;
         end
-        ecc_same_cycle(events);
+        ecc_same_cycle(events, rec.t_fill, rec.index);
         if (resp != (any_ue ? RESP_SLVERR : RESP_OKAY) || (data & compare_mask) != (expected & compare_mask))
           mismatch("axi_r", $sformatf("rresp %0d rdata %h on beat %0d of AR %0d (line 0x%09h)", any_ue ? RESP_SLVERR : RESP_OKAY,
                    expected, r_beat, rec.index, rec.line),
@@ -926,7 +959,7 @@
             merge_events++;
           end
         end
-        ecc_group(events);
+        ecc_group(events, events, rec.t_old, -1 - rec.index);
         if (merged.poison != 0)
           axi_unknown[rec.line] = 1;
       end else begin
@@ -952,6 +985,8 @@
         mismatch("be_r", "no read data without a read command", "a be_r beat");
         return;
       end
+      if (ber_beat == 0)
+        ber_first = now;
       ber_data[256*ber_beat +: 256] = data;
       ber_check[32*ber_beat +: 32] = check;
       ber_beat++;
@@ -961,10 +996,12 @@
       entry = be_reads.pop_front();
       if (entry.rmw) begin
         entry.write.old_valid = 1;
+        entry.write.t_old = ber_first;
         entry.write.old_data = ber_data;
         entry.write.old_check = ber_check;
       end else begin
         entry.read.raw_valid = 1;
+        entry.read.t_fill = ber_first;
         entry.read.raw_data = ber_data;
         entry.read.raw_check = ber_check;
         rtag_busy[entry.read.tag[6:0]] = 0;
--- a/tb/dfe_tb.sv
+++ b/tb/dfe_tb.sv
@@ -276,6 +276,12 @@
   longint   address_handshakes;
   axi_stream   stream;
   dfe_traffic  traffic;
+  string    then_name;
+  bit       w_after_aw;
+  bit       throughput_on;
+  longint   ready_low_cycles;
+  bit       line_measured;
+  real      line_cycles;
 
   initial begin
     rst_n = 0;
@@ -297,6 +303,11 @@
     address_handshakes = 0;
     trace = $test$plusargs("trace");
     passed = 0;
+    w_after_aw = 0;
+    throughput_on = 0;
+    ready_low_cycles = 0;
+    line_measured = 0;
+    line_cycles = 0.0;
   end
 
   // port monitor, which takes each handshake from the values just before the edge
@@ -671,6 +682,9 @@
     return text;
   endfunction
 
+  // throughput bound
+  localparam real LINE_CYCLES_MAX = 2.0;
+
   task automatic finish_run(bit lockstep_allowed = 0);
     wait_idle("drain at the end of the run");
     check_memory("end of run");
@@ -679,30 +693,28 @@
       mismatch("fault_lockstep", "0 with no injection", $sformatf("%b", fault_lockstep));
     $display("run %s: %0d AW, %0d AR, %0d back-end commands, %0d core cycles", test_name, model.aw_count, model.ar_count,
              model.cmd_count, cycle);
+    if (line_measured && line_cycles > LINE_CYCLES_MAX)
+      mismatch("cycles_per_line", $sformatf("at most %0.3f core cycles per back-end line transfer", LINE_CYCLES_MAX),
+               $sformatf("%0.3f", line_cycles));
+    if (then_name != "")
+      return;
     passed = 1;
     $finish;
   endtask
 
   // runs
 
-  task automatic test_workload();
-    int requests;
+  // cycles per back-end command between the 10th and the 90th percentile of a run's commands
+  task automatic measure_lines(string what, int transfers);
     int first;
     int last;
     longint start_cycle;
     longint end_cycle;
     int start_count;
     int end_count;
-    real per_line;
-    requests = 8000;
-    void'($value$plusargs("requests=%d", requests));
-    watchdog_limit = cycle + 12 * requests + 20000;
-    u_backend.read_latency = 16;
-    u_backend.bank_busy = 3;
-    model.holdoff_check = 3;
-    traffic.random_traffic(requests, 50, 3, 64, 16);
-    first = requests / 10;
-    last = requests - requests / 10;
+    first = transfers / 10;
+    last = transfers - transfers / 10;
+    step = {what, " measurement"};
     while (model.cmd_count < first)
       @(negedge clk);
     start_cycle = cycle;
@@ -711,9 +723,22 @@
       @(negedge clk);
     end_cycle = cycle;
     end_count = model.cmd_count;
-    per_line = real'(end_cycle - start_cycle) / real'(end_count - start_count);
-    $display("workload: %0d back-end line transfers in %0d core cycles", end_count - start_count, end_cycle - start_cycle);
-    $display("FIGURE cycles_per_line %0.3f", per_line);
+    line_cycles = real'(end_cycle - start_cycle) / real'(end_count - start_count);
+    line_measured = 1;
+    $display("%s: %0d back-end line transfers in %0d core cycles", what, end_count - start_count, end_cycle - start_cycle);
+    $display("FIGURE cycles_per_line %0.3f", line_cycles);
+  endtask
+
+  task automatic test_workload();
+    int requests;
+    requests = 8000;
+    void'($value$plusargs("requests=%d", requests));
+    watchdog_limit = cycle + 12 * requests + 20000;
+    u_backend.read_latency = 16;
+    u_backend.bank_busy = 3;
+    model.holdoff_check = 3;
+    traffic.random_traffic(requests, 50, 3, 64, 16);
+    measure_lines("workload", requests);
     wait_idle("workload drain");
     check_ecc_state("workload");
     reg_expect(REG_STATUS, 32'h0);
@@ -1589,7 +1614,7 @@
   endtask
 
   // the march and the scheduler pattern are fixed and the back-end link is held, so every run takes the same time
-  localparam int BIST_RUN_CYCLES = 1833;
+  localparam int BIST_RUN_CYCLES = 2091;
 
   task automatic bist_figure(longint effect_bound, string what);
     logic [31:0] cycles_value;
@@ -2569,16 +2594,7 @@
 
   // run selection
 
-  initial begin
-    model = new();
-    void'($value$plusargs("write_limit=%d", model.write_limit));
-    void'($value$plusargs("read_limit=%d", model.read_limit));
-    stream = new();
-    u_axi.stream = stream;
-    traffic = new(stream, model);
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    power_on_reset();
+  task automatic run_test();
     case (test_name)
       "workload":     test_workload();
       "order":        test_order();
@@ -2594,10 +2610,172 @@
       "regs":         test_regs();
       "bist_refusal": test_bist_refusal();
       "occupancy":    test_occupancy();
+      "throughput":   test_throughput();
       default: mismatch("plusargs", "a known +test", test_name);
     endcase
+  endtask
+
+  function automatic void new_bench();
+    model = new();
+    void'($value$plusargs("write_limit=%d", model.write_limit));
+    void'($value$plusargs("read_limit=%d", model.read_limit));
+    stream = new();
+    u_axi.stream = stream;
+    traffic = new(stream, model);
+  endfunction
+
+  // both resets, an empty back-end memory and the bench's starting state, as at time 0
+  task automatic restart_bench();
+    @(negedge clk);
+    rst_n = 0;
+    hresetn = 0;
+    monitor_on = 0;
+    reset_check_on = 0;
+    cycles(2);
+    set_traffic_knobs(0, 0);
+    u_axi.hold_aw = 0;
+    u_axi.hold_w = 0;
+    u_axi.hold_ar = 0;
+    u_axi.hold_b = 0;
+    u_axi.hold_r = 0;
+    u_axi.reset_drive = 0;
+    u_axi.go_on_release = 0;
+    u_backend.read_latency = 12;
+    u_backend.rmw_latency = 0;
+    u_backend.bank_busy = 0;
+    u_backend.w_beats_allowed = -1;
+    u_backend.hold_cmd = 0;
+    u_backend.hold_w = 0;
+    u_backend.hold_r = 0;
+    u_backend.reset_drive = 0;
+    u_backend.bank_forced_low = '0;
+    u_backend.bank_random = 0;
+    u_backend.flush();
+    u_backend.memory.delete();
+    u_backend.checks.delete();
+    u_ahb.go_on_release = 0;
+    fakeram7_faults::stuck_bit = -1;
+    hclk_period = 2.49;
+    hclk_stretch = 0.0;
+    watchdog_limit = cycle + 200000;
+    lockstep_previous = 0;
+    lockstep_armed = 0;
+    lockstep_rise = -1;
+    bist_done_previous = 0;
+    bist_done_rise = -1;
+    last_response_cycle = 0;
+    north_handshakes = 0;
+    address_handshakes = 0;
+    refusal_watch = 0;
+    refusal_edge = -1;
+    refusal_last_ar = -1;
+    refusal_late_ars = 0;
+    refusal_offered = 0;
+    write_lines_peak = 0;
+    read_lines_peak = 0;
+    line_measured = 0;
+    ready_low_cycles = 0;
+    new_bench();
+    power_on_reset();
+  endtask
+
+  initial begin
+    new_bench();
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    void'($value$plusargs("then=%s", then_name));
+    power_on_reset();
+    run_test();
+
+    // a joined run
+    $display("run %s done, %s follows", test_name, then_name);
+    test_name = then_name;
+    then_name = "";
+    restart_bench();
+    run_test();
+  end
+
+  // throughput of one request mix in steady state
+
+  localparam int THROUGHPUT_REQUESTS = 1200;
+
+  // the master presents a W item with hold 0 at once and one with hold N only from N cycles after
+  // its AW handshake, so its hold_w is set here instead, half a cycle ahead of the edge at which it
+  // takes its next beat
+  always @(negedge clk) begin
+    if (w_after_aw)
+      u_axi.hold_w = stream.w.size() > 0 && stream.aw_done <= stream.w[0].aw_index
+                     && !(stream.aw_done == stream.w[0].aw_index && axi_awvalid && axi_awready);
+  end
+
+  // stimulus readies
+  always @(posedge clk) begin
+    if (throughput_on && rst_n && !(axi_bready && axi_rready && be_cmd_ready && be_wready && &be_bank_ready))
+      ready_low_cycles++;
   end
 
+  function automatic line_data_t preload_line(logic [33:0] line);
+    line_data_t data;
+    data = traffic.random_line();
+    u_backend.poke(line, data, encode_line(data));
+    return data;
+  endfunction
+
+  // writes go to new lines from row 0 and reads to preloaded lines, each bank in turn
+  task automatic test_throughput();
+    string mix;
+    logic [33:0] read_lines[$];
+    line_data_t read_data[$];
+    int reads;
+    int writes;
+    int transfers;
+    watchdog_limit = cycle + 16 * THROUGHPUT_REQUESTS + 20000;
+    u_backend.read_latency = 20;
+    model.holdoff_check = 3;
+    void'($value$plusargs("mix=%s", mix));
+    case (mix)
+      "reads":                 reads = THROUGHPUT_REQUESTS;
+      "full_writes":           reads = 0;
+      "partial_writes":        reads = 0;
+      "three_writes_one_read": reads = THROUGHPUT_REQUESTS / 4;
+      default: mismatch("plusargs", "a known +mix", mix);
+    endcase
+    writes = THROUGHPUT_REQUESTS - reads;
+    transfers = mix == "partial_writes" ? 2 * writes : writes + reads;
+
+    // beside writes, a read takes the bank half a turn away from its three writes, so that the
+    // hold-off never falls between them
+    for (int j = 0; j < reads; j++) begin
+      if (writes > 0)
+        read_lines.push_back(traffic.make_line(32 + j / 32, (3 * j + 16) % 32));
+      else
+        read_lines.push_back(traffic.make_line(j / 32, j % 32));
+      read_data.push_back(preload_line(read_lines[j]));
+    end
+    u_backend.load_model(model);
+
+    // the process above may already have run at this edge, so the first beat is held here
+    u_axi.hold_w = 1;
+    w_after_aw = 1;
+    throughput_on = 1;
+    for (int i = 0; i < writes; i++)
+      void'(traffic.write_line(8'(i % 16), traffic.make_line(i / 32, i % 32), traffic.random_line(),
+                               mix == "partial_writes" ? traffic.partial_strobe() : '1));
+
+    // each read after the AWs of its three writes
+    for (int j = 0; j < reads; j++)
+      model.expect_reads[traffic.read_line(8'(j % 16), read_lines[j], 0, 0, writes > 0 ? 3 * j + 3 : 0)] = read_data[j];
+    measure_lines($sformatf("throughput %s, %0d reads and %0d writes", mix, reads, writes), transfers);
+    throughput_on = 0;
+    if (ready_low_cycles != 0)
+      mismatch("stimulus", "bready, rready, be_cmd_ready, be_wready and every be_bank_ready bit high",
+               $sformatf("a ready low in %0d cycles", ready_low_cycles));
+    wait_idle("throughput drain");
+    w_after_aw = 0;
+    u_axi.hold_w = 0;
+    finish_run();
+  endtask
+
   final begin
     if (passed && mismatches == 0)
       $display("BENCH PASS");
--- a/tests/lockstep_selftest_tb.sv
+++ b/tests/lockstep_selftest_tb.sv
@@ -4,7 +4,7 @@
 
   localparam realtime CLK_PERIOD = 1.25ns;
   localparam realtime HCLK_PERIOD = 2.5ns;
-  localparam int WATCHDOG_CYCLES = 12000;
+  localparam int WATCHDOG_CYCLES = 38000;
   localparam logic [11:0] REG_BIST_CTRL = 12'h040;
   localparam logic [11:0] REG_BIST_RESULT = 12'h048;
   localparam logic [31:0] PATTERN_FAIL = 32'h0008_0000;
@@ -127,6 +127,11 @@
     $finish;
   end
 
+  logic scan_neighbour;
+
+  always @(posedge clk)
+    scan_neighbour <= dut.u_lockstep.group_q[14];
+
   initial begin
     logic [31:0] result;
     int failed;
@@ -189,7 +194,111 @@
       $display("FAIL dynamic stage: grant entry bit 4 of the second stage stuck at 0 gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
     end
 
-    $display("bench end: 5 items, %0d failed", failed);
+    // the self-test never runs
+    force dut.u_lockstep.compare_test = 1'b0;
+    bist_run(result);
+    release dut.u_lockstep.compare_test;
+    if (result === PATTERN_FAIL)
+      $display("PASS self-test end: compare_test held low in the comparator gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL self-test end: compare_test held low in the comparator gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // an insert term of block 6 stuck at insert closes line 100 whenever the first line
+    // register is in block 6, which only the quiet phase's stepping reaches
+    force dut.u_lockstep.line_open[100] = dut.u_lockstep.line_mid_q[0][6:4] != 3'd6;
+    bist_run(result);
+    release dut.u_lockstep.line_open[100];
+    if (result === PATTERN_FAIL)
+      $display("PASS block stepping: line 100 closed in block 6 gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL block stepping: line 100 closed in block 6 gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // a line term stuck at match closes line 50 while the first insert flag is set
+    force dut.u_lockstep.line_open[50] = !dut.u_lockstep.insert_mid_q[0];
+    bist_run(result);
+    release dut.u_lockstep.line_open[50];
+    if (result === PATTERN_FAIL)
+      $display("PASS insert in flight: line 50 closed by any insert gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL insert in flight: line 50 closed by any insert gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // a term of the second late register stuck at insert closes line 70 whenever that
+    // register holds line 70, which only the steps with the insert flags clear can see
+    force dut.u_lockstep.line_open[70] = dut.u_lockstep.line_late_q[1] != 7'd70;
+    bist_run(result);
+    release dut.u_lockstep.line_open[70];
+    if (result === PATTERN_FAIL)
+      $display("PASS insert held: line 70 closed with no insert gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL insert held: line 70 closed with no insert gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // group flag 0 stuck at 0 at the alarm's reduction alone
+    force dut.u_lockstep.mismatch = |dut.u_lockstep.group_q[63:1] || |dut.u_lockstep.parity_group_q;
+    bist_run(result);
+    release dut.u_lockstep.mismatch;
+    if (result === PATTERN_FAIL)
+      $display("PASS alarm reduction: group flag 0 lost at the reduction gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL alarm reduction: group flag 0 lost at the reduction gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // grant valid compared in one polarity only, as a compare split into two halves
+    force dut.u_lockstep.dynamic_difference[74] =
+      (dut.u_lockstep.dynamic_late_q[74] ^ dut.u_lockstep.dynamic_late_flip[74]) &&
+      !(dut.u_lockstep.check_dynamic_state[74] ^ dut.u_lockstep.dynamic_check_flip[74]);
+    bist_run(result);
+    release dut.u_lockstep.dynamic_difference[74];
+    if (result === PATTERN_FAIL)
+      $display("PASS compare polarity: grant valid compared in one polarity gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL compare polarity: grant valid compared in one polarity gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // group flag 15 takes its scan predecessor's value, as with its scan enable stuck at 1
+    force dut.u_lockstep.group_q[15] = scan_neighbour;
+    bist_run(result);
+    release dut.u_lockstep.group_q[15];
+    if (result === PATTERN_FAIL)
+      $display("PASS flag scan neighbour: group flag 15 copying flag 14 gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL flag scan neighbour: group flag 15 copying flag 14 gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // the quiet phase never starts, so the controller's pattern timeout ends the drain
+    force dut.u_lockstep.quiet_start = 1'b0;
+    bist_run(result);
+    release dut.u_lockstep.quiet_start;
+    if (result === PATTERN_FAIL)
+      $display("PASS quiet phase start: the phase held off gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL quiet phase start: the phase held off gives BIST_RESULT %h, expected %h", result, PATTERN_FAIL);
+    end
+
+    // a core reset in the middle of the quiet phase, then a clean run
+    register_access(1, REG_BIST_CTRL, 32'h1);
+    wait (dut.u_lockstep.quiet_active_q === 1'b1);
+    repeat (40) @(posedge clk);
+    bist_run(result);
+    if (result === 32'h0)
+      $display("PASS quiet phase reset: a core reset in the phase, then a clean run, gives BIST_RESULT %h", result);
+    else begin
+      failed++;
+      $display("FAIL quiet phase reset: a core reset in the phase, then a clean run, gives BIST_RESULT %h, expected 0", result);
+    end
+
+    $display("bench end: 14 items, %0d failed", failed);
     $finish;
   end
 
