module dfe_lockstep #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_ins_valid,
  input  logic [33:0] wr_ins_line,
  input  logic [6:0]  wr_ins_buf,
  input  logic [7:0]  wr_ins_id,
  input  logic [3:0]  wr_ins_mask,
  input  logic        wr_ins_partial,
  output logic        wr_ins_ack,

  input  logic        rd_ins_valid,
  input  logic [33:0] rd_ins_line,
  input  logic [6:0]  rd_ins_buf,
  input  logic [7:0]  rd_ins_id,
  input  logic        rd_ins_illegal,
  input  logic [7:0]  rd_ins_len,
  output logic        rd_ins_ack,

  input  logic        pat_active,
  input  logic        pat_valid,
  input  logic        pat_write,
  input  logic [33:0] pat_line,
  input  logic [6:0]  pat_buf,
  input  logic [7:0]  pat_id,
  input  logic [3:0]  pat_mask,
  input  logic        pat_illegal,
  input  logic [7:0]  pat_len,
  output logic        pat_ready,
  output logic        pat_fail,

  input  logic        rmw_done_valid,
  input  logic [6:0]  rmw_done_buf,
  input  logic [31:0] bank_ready,
  input  logic        cmd_space,
  input  logic        wcredit_return,
  input  logic        rcredit_return,
  input  logic [2:0]  cfg_holdoff,
  input  logic        cfg_bank_hint,

  input  logic        inj_arm,
  input  logic        inj_persistent,
  input  logic        inj_target,
  input  logic [5:0]  inj_bit,
  output logic        inj_fired,

  input  logic        main_ins_ready,
  input  logic        main_grant_valid,
  input  logic        main_grant_write,
  input  logic [4:0]  main_grant_entry,
  input  logic [55:0] main_sig,
  output logic        main_ins_valid,
  output logic        main_ins_write,
  output logic        main_ins_partial,
  output logic [33:0] main_ins_line,
  output logic [6:0]  main_ins_buf,
  output logic [7:0]  main_ins_id,
  output logic [3:0]  main_ins_mask,
  output logic        main_ins_illegal,
  output logic [7:0]  main_ins_len,
  output logic        main_rmw_done_valid,
  output logic [6:0]  main_rmw_done_buf,
  output logic [31:0] main_bank_ready,
  output logic        main_cmd_space,
  output logic        main_wcredit_return,
  output logic        main_rcredit_return,
  output logic [2:0]  main_cfg_holdoff,
  output logic        main_cfg_bank_hint,
  output logic [55:0] main_sig_inject,

  input  logic        check_grant_valid,
  input  logic        check_grant_write,
  input  logic [4:0]  check_grant_entry,
  input  logic [55:0] check_sig,
  output logic        check_rst_n,
  output logic        check_ins_valid,
  output logic        check_ins_write,
  output logic        check_ins_partial,
  output logic [33:0] check_ins_line,
  output logic [6:0]  check_ins_buf,
  output logic [7:0]  check_ins_id,
  output logic [3:0]  check_ins_mask,
  output logic        check_ins_illegal,
  output logic [7:0]  check_ins_len,
  output logic        check_rmw_done_valid,
  output logic [6:0]  check_rmw_done_buf,
  output logic [31:0] check_bank_ready,
  output logic        check_cmd_space,
  output logic        check_wcredit_return,
  output logic        check_rcredit_return,
  output logic [2:0]  check_cfg_holdoff,
  output logic        check_cfg_bank_hint,

  output logic        link_grant_valid,
  output logic        fault_lockstep
);

  localparam int PAYLOAD = 64;
  localparam int DELAYED = 114;
  localparam int WATCH = 63;
  localparam int WINDOW = 5;

  // insert select
  logic prefer_read_q;
  logic write_first;
  logic functional;

  assign write_first = wr_ins_valid && !(rd_ins_valid && prefer_read_q);
  assign functional = main_ins_ready && !pat_active;
  assign wr_ins_ack = functional && write_first;
  assign rd_ins_ack = functional && rd_ins_valid && !write_first;
  assign pat_ready = pat_active && main_ins_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_read_q <= 1'b0;
    end else if (wr_ins_ack) begin
      prefer_read_q <= 1'b1;
    end else if (rd_ins_ack) begin
      prefer_read_q <= 1'b0;
    end
  end

  // insert payload, bit order as seen by the injection
  logic [PAYLOAD-1:0] payload;

  always_comb begin
    if (pat_active) begin
      main_ins_valid = pat_valid && main_ins_ready;
      payload = {pat_len, pat_illegal, pat_mask, pat_id, pat_buf, pat_line, 1'b0, pat_write};
    end else if (write_first) begin
      main_ins_valid = wr_ins_ack;
      payload = {8'd0, 1'b0, wr_ins_mask, wr_ins_id, wr_ins_buf, wr_ins_line, wr_ins_partial, 1'b1};
    end else begin
      main_ins_valid = rd_ins_ack;
      payload = {rd_ins_len, rd_ins_illegal, 4'd0, rd_ins_id, rd_ins_buf, rd_ins_line, 1'b0, 1'b0};
    end
  end

  assign {main_ins_len, main_ins_illegal, main_ins_mask, main_ins_id, main_ins_buf,
          main_ins_line, main_ins_partial, main_ins_write} = payload;

  // other inputs of the main copy
  assign main_rmw_done_valid = rmw_done_valid;
  assign main_rmw_done_buf = rmw_done_buf;
  assign main_bank_ready = bank_ready | {32{pat_active}};
  assign main_cmd_space = cmd_space || pat_active;
  assign main_wcredit_return = pat_active ? main_grant_valid && main_grant_write : wcredit_return;
  assign main_rcredit_return = pat_active ? main_grant_valid && !main_grant_write : rcredit_return;
  assign main_cfg_holdoff = cfg_holdoff;
  assign main_cfg_bank_hint = cfg_bank_hint;
  assign link_grant_valid = main_grant_valid && !pat_active;

  // injection
  logic fire;
  logic fired_q;
  logic flip_sig_q;

  assign fire = main_ins_valid && (inj_arm && !fired_q || inj_persistent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired_q <= 1'b0;
      flip_sig_q <= 1'b0;
    end else begin
      fired_q <= fire;
      flip_sig_q <= fire && inj_target;
    end
  end

  assign inj_fired = fired_q;
  assign main_sig_inject = {56{flip_sig_q}} & 56'(64'd1 << inj_bit);

  // checker delay line
  // the reset goes down the delay line too, so the checker leaves reset two
  // cycles after the main copy and sees exactly its inputs. the stages
  // themselves need no reset.
  logic [DELAYED-1:0] delay_in;
  logic [DELAYED-1:0] delay_mid_q;
  logic [DELAYED-1:0] delay_out_q;
  logic               flip_payload;
  logic [PAYLOAD-1:0] check_payload;

  assign delay_in = {rst_n, fire && !inj_target, main_ins_valid, payload,
                    main_rmw_done_valid, main_rmw_done_buf, main_bank_ready, main_cmd_space,
                    main_wcredit_return, main_rcredit_return, main_cfg_holdoff, main_cfg_bank_hint};

  always_ff @(posedge clk) begin
    delay_mid_q <= delay_in;
    delay_out_q <= delay_mid_q;
  end

  assign {check_rst_n, flip_payload, check_ins_valid, check_payload,
          check_rmw_done_valid, check_rmw_done_buf, check_bank_ready, check_cmd_space,
          check_wcredit_return, check_rcredit_return, check_cfg_holdoff, check_cfg_bank_hint} = delay_out_q;

  assign {check_ins_len, check_ins_illegal, check_ins_mask, check_ins_id, check_ins_buf,
          check_ins_line, check_ins_partial, check_ins_write} =
         check_payload ^ ({PAYLOAD{flip_payload}} & (64'd1 << inj_bit));

  // comparator
  logic [WATCH-1:0]  watch_mid_q;
  logic [WATCH-1:0]  watch_late_q;
  logic              mismatch_q;
  logic [WINDOW-1:0] pattern_q;
  logic              fault_q;
  logic              pat_fail_q;

  always_ff @(posedge clk) begin
    watch_mid_q <= {main_grant_valid, main_grant_write, main_grant_entry, main_sig};
    watch_late_q <= watch_mid_q;
  end

  // pattern_q lines pat_active up with the comparator, so that a mismatch
  // from pattern work that drains after pat_active falls is still a pattern fail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
      pattern_q <= '0;
      fault_q <= 1'b0;
      pat_fail_q <= 1'b0;
    end else begin
      mismatch_q <= watch_late_q != {check_grant_valid, check_grant_write, check_grant_entry, check_sig};
      pattern_q <= {pattern_q[WINDOW-2:0], pat_active};
      fault_q <= fault_q || mismatch_q && !pattern_q[WINDOW-1];
      pat_fail_q <= (pat_fail_q || mismatch_q && pattern_q[WINDOW-1]) && !(pat_active && !pattern_q[0]);
    end
  end

  assign fault_lockstep = fault_q;
  assign pat_fail = pat_fail_q;

endmodule
