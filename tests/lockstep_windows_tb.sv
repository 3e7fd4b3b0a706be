`timescale 1ns/1ps

module lockstep_windows_tb;

  import lockstep_windows_config::DEPTH;

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam int LINES = 128;
  localparam int ENTRY_BITS = 59;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int PAIR_BASE = DEPTH * ENTRY_BITS;
  localparam int MASK_BASE = PAIR_BASE + 2 * PAIRS;
  localparam int STATIC_BITS = MASK_BASE + 4 * LINES;
  localparam int DYNAMIC_BITS = 4 * DEPTH + 118;
  localparam int ALARM_EDGES = 6;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  // the write strobe goes in the first cycle whose difference the armed comparator
  // can still see, so that the cycle ahead of the window is checked too
  localparam int WRITE_CYCLE = 2;

  typedef logic [STATIC_BITS-1:0] static_t;
  typedef enum {ENTRY, INSERTION, COMPLETION} kind_t;

  logic clk = 0;
  logic rst_n = 0;

  logic [DYNAMIC_BITS-1:0] main_dynamic_state;
  logic [DYNAMIC_BITS-1:0] check_dynamic_state;
  static_t main_static_state;
  static_t check_static_state;
  logic [DEPTH-1:0] main_entry_writes = '0;
  logic main_mask_insert = 0;
  logic rmw_done_valid = 0;
  logic [6:0] insert_buf = '0;
  logic [6:0] rmw_done_buf = '0;
  logic fault_lockstep;
  static_t base = '0;

  dfe_lockstep #(
    .DEPTH (DEPTH)
  ) dut (
    .clk (clk),
    .rst_n (rst_n),
    .wr_ins_valid (1'b0),
    .wr_ins_line ('0),
    .wr_ins_buf (insert_buf),
    .wr_ins_id ('0),
    .wr_ins_mask ('0),
    .wr_ins_partial (1'b0),
    .wr_ins_ack (),
    .rd_ins_valid (1'b0),
    .rd_ins_line ('0),
    .rd_ins_buf (insert_buf),
    .rd_ins_id ('0),
    .rd_ins_illegal (1'b0),
    .rd_ins_len ('0),
    .rd_ins_ack (),
    .pat_active (1'b0),
    .pat_valid (1'b0),
    .pat_write (1'b0),
    .pat_line ('0),
    .pat_buf ('0),
    .pat_id ('0),
    .pat_mask ('0),
    .pat_illegal (1'b0),
    .pat_len ('0),
    .pat_partial (1'b0),
    .pat_drain (1'b0),
    .compare_test (1'b0),
    .pat_ready (),
    .pat_quiet (),
    .pat_fail (),
    .rmw_done_valid (rmw_done_valid),
    .rmw_done_buf (rmw_done_buf),
    .bank_ready ('0),
    .cmd_space (1'b0),
    .wcredit_return (1'b0),
    .rcredit_return (1'b0),
    .cfg_holdoff ('0),
    .cfg_bank_hint (1'b0),
    .inj_arm (1'b0),
    .inj_persistent (1'b0),
    .inj_target (1'b0),
    .inj_bit ('0),
    .inj_fired (),
    .main_ins_ready (1'b0),
    .main_grant_valid (1'b0),
    .main_grant_write (1'b0),
    .main_grant_rmw_read (1'b0),
    .main_grant_buf ('0),
    .main_dynamic_state (main_dynamic_state),
    .main_static_state (main_static_state),
    .main_entry_writes (main_entry_writes),
    .main_mask_insert (main_mask_insert),
    .main_ins_valid (),
    .main_ins_write (),
    .main_ins_partial (),
    .main_ins_line (),
    .main_ins_buf (),
    .main_ins_id (),
    .main_ins_mask (),
    .main_ins_illegal (),
    .main_ins_len (),
    .main_rmw_done_valid (),
    .main_rmw_done_buf (),
    .main_bank_ready (),
    .main_cmd_space (),
    .main_wcredit_return (),
    .main_rcredit_return (),
    .main_cfg_holdoff (),
    .main_cfg_bank_hint (),
    .check_dynamic_state (check_dynamic_state),
    .check_static_state (check_static_state),
    .check_rst_n (),
    .check_ins_valid (),
    .check_ins_write (),
    .check_ins_partial (),
    .check_ins_line (),
    .check_ins_buf (),
    .check_ins_id (),
    .check_ins_mask (),
    .check_ins_illegal (),
    .check_ins_len (),
    .check_rmw_done_valid (),
    .check_rmw_done_buf (),
    .check_bank_ready (),
    .check_cmd_space (),
    .check_wcredit_return (),
    .check_rcredit_return (),
    .check_cfg_holdoff (),
    .check_cfg_bank_hint (),
    .link_grant_valid (),
    .fault_lockstep (fault_lockstep)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // static layout
  function automatic int pair(int a, int b);
    if (a > b)
      return pair(b, a);
    return a * DEPTH - a * (a + 1) / 2 + b - a - 1;
  endfunction

  function automatic static_t line_bits(int line);
    static_t bits = '0;
    bits[MASK_BASE + 4 * line +: 4] = '1;
    return bits;
  endfunction

  function automatic static_t entry_bits(int entry);
    static_t bits = '0;
    bits[entry * ENTRY_BITS +: ENTRY_BITS] = '1;
    return bits;
  endfunction

  function automatic static_t pair_bits(int a, int b);
    static_t bits = '0;
    bits[PAIR_BASE + pair(a, b)] = 1'b1;
    bits[PAIR_BASE + PAIRS + pair(a, b)] = 1'b1;
    return bits;
  endfunction

  function automatic string cycle_name(logic [3:0] cycles);
    case (cycles)
      4'b0001: return "the cycle before";
      4'b0010: return "the first cycle of";
      4'b0100: return "the second cycle of";
      4'b1000: return "the cycle after";
      default: return "both cycles of";
    endcase
  endfunction

  function automatic string window_name(kind_t kind, int target);
    case (kind)
      ENTRY: return $sformatf("the write window of entry %0d", target);
      INSERTION: return $sformatf("the insertion window of line %0d", target);
      default: return $sformatf("the completion window of line %0d", target);
    endcase
  endfunction

  // one trial from reset
  // both buffer lines hold for the whole trial and only the strobe pulses, so a window
  // that ignores its strobe shows in the cycles around it. the other kind's buffer names
  // a different line.
  task automatic trial(kind_t kind, int target, static_t difference, logic [3:0] cycles,
                       output logic alarm);
    int last;
    last = 0;
    for (int k = 0; k < 4; k++)
      if (cycles[k])
        last = WRITE_CYCLE + k;

    @(negedge clk);
    rst_n = 0;
    main_entry_writes = '0;
    main_mask_insert = 0;
    rmw_done_valid = 0;
    check_static_state = base;
    insert_buf = kind == COMPLETION ? 7'(target) ^ 7'h55 : 7'(target);
    rmw_done_buf = kind == INSERTION ? 7'(target) ^ 7'h55 : 7'(target);
    @(negedge clk);
    rst_n = 1;

    // cycle n ends at edge n + 1 after the reset edge
    for (int cycle = 0; cycle < last + ALARM_EDGES; cycle++) begin
      main_entry_writes = kind == ENTRY && cycle == WRITE_CYCLE ? DEPTH'(1) << target : '0;
      main_mask_insert = kind == INSERTION && cycle == WRITE_CYCLE;
      rmw_done_valid = kind == COMPLETION && cycle == WRITE_CYCLE;
      if (cycle >= WRITE_CYCLE && cycle < WRITE_CYCLE + 4 && cycles[cycle - WRITE_CYCLE])
        check_static_state = base ^ difference;
      else
        check_static_state = base;
      @(negedge clk);
    end
    alarm = fault_lockstep;
  endtask

  // item bookkeeping
  int trials;
  int wrong;
  string first_wrong;

  task automatic expect_alarm(kind_t kind, int target, static_t difference, logic [3:0] cycles,
                              logic expected, string what);
    logic alarm;
    trial(kind, target, difference, cycles, alarm);
    trials++;
    if (alarm !== expected) begin
      wrong++;
      if (first_wrong == "")
        first_wrong = $sformatf("%s for a difference on %s in %s %s", alarm === 1'b1 ? "an alarm" :
                                alarm === 1'b0 ? "no alarm" : "an unknown alarm", what, cycle_name(cycles),
                                window_name(kind, target));
    end
  endtask

  task automatic start_item();
    trials = 0;
    wrong = 0;
    first_wrong = "";
  endtask

  int items;
  int failed;
  kind_t line_kinds[2] = '{INSERTION, COMPLETION};

  task automatic end_item(string name);
    items++;
    if (wrong == 0)
      $display("PASS %s: %0d trials", name, trials);
    else begin
      failed++;
      $display("FAIL %s: %0d of %0d trials wrong, first %s", name, wrong, trials, first_wrong);
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("bench stopped: no end after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  initial begin
    string what;

    if ($bits(main_static_state) != dut.STATIC_BITS || $bits(main_dynamic_state) != dut.DYNAMIC_BITS) begin
      $display("bench stopped: the state widths for depth %0d are not the module's", DEPTH);
      $finish;
    end

    for (int k = 0; k < STATIC_BITS; k++)
      base[k] = k % 3 == 0;
    main_static_state = base;
    check_static_state = base;
    main_dynamic_state = base[DYNAMIC_BITS-1:0];
    check_dynamic_state = main_dynamic_state;
    repeat (4) @(negedge clk);

    // mask lines
    for (int line = 0; line < LINES; line++) begin
      start_item();
      what = $sformatf("line %0d", line);
      foreach (line_kinds[n]) begin
        kind_t kind;
        kind = line_kinds[n];
        expect_alarm(kind, line, line_bits(line), 4'b0110, 1'b0, what);
        expect_alarm(kind, line, line_bits(line), 4'b0001, 1'b1, what);
        expect_alarm(kind, line, line_bits(line), 4'b1000, 1'b1, what);
        for (int other = 0; other < LINES; other++) begin
          if (other == line)
            continue;
          expect_alarm(kind, other, line_bits(line), 4'b0010, 1'b1, what);
          expect_alarm(kind, other, line_bits(line), 4'b0100, 1'b1, what);
        end
      end
      end_item(what);
    end

    // queue entries and the pair state of each
    for (int entry = 0; entry < DEPTH; entry++) begin
      static_t own;
      start_item();
      what = $sformatf("entry %0d", entry);
      own = entry_bits(entry);
      for (int other = 0; other < DEPTH; other++)
        if (other != entry)
          own |= pair_bits(entry, other);
      expect_alarm(ENTRY, entry, own, 4'b0110, 1'b0, $sformatf("%s and its pairs", what));
      expect_alarm(ENTRY, entry, entry_bits(entry), 4'b0001, 1'b1, what);
      expect_alarm(ENTRY, entry, entry_bits(entry), 4'b1000, 1'b1, what);
      for (int other = 0; other < DEPTH; other++) begin
        if (other == entry)
          continue;
        for (int k = 1; k <= 2; k++) begin
          expect_alarm(ENTRY, other, entry_bits(entry), 4'(1 << k), 1'b1, what);
          for (int partner = 0; partner < DEPTH; partner++)
            if (partner != entry && partner != other)
              expect_alarm(ENTRY, other, pair_bits(entry, partner), 4'(1 << k), 1'b1,
                           $sformatf("the pair of entries %0d and %0d", entry, partner));
        end
      end
      end_item(what);
    end

    $display("bench end: %0d items, %0d failed", items, failed);
    $finish;
  end

endmodule
