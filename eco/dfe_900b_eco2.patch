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
--- a/tb/dfe_tb.sv
+++ b/tb/dfe_tb.sv
@@ -1589,7 +1589,7 @@
   endtask
 
   // the march and the scheduler pattern are fixed and the back-end link is held, so every run takes the same time
-  localparam int BIST_RUN_CYCLES = 1833;
+  localparam int BIST_RUN_CYCLES = 2091;
 
   task automatic bist_figure(longint effect_bound, string what);
     logic [31:0] cycles_value;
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
 
