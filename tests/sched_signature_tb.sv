// Unit bench of the scheduler's lockstep signatures (design review S3).
//
// Two copies of dfe_sched run on equal inputs, as the main and checker copies do with
// their two-cycle shift taken out. A fault is planted in copy a alone by hierarchical
// assignment between clock edges, and the signatures of the two copies are compared
// one edge later, which is when the lockstep comparator would see them.
//
//   equal_copies  random insertions, grants, merges and credit returns for 3,000
//                 cycles; the signatures never differ and are never unknown
//   wrong_line    a write's sector mask lands on write-buffer line 14 instead of
//                 line 6, both of which held the same mask: a plain XOR fold cancels
//   wrong_entry   an inserted request lands in the next free queue entry instead of
//                 its own: a plain XOR fold over the entries cancels
//   line_pairs    the same as wrong_line for every pair of write-buffer lines
//   entry_pairs   the same as wrong_entry for every pair of queue entries
//
// Each item prints PASS or FAIL; the bench ends with 'bench end:'.
`timescale 1ns / 1ps

module sched_signature_tb;

  localparam int DEPTH = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ins_valid = 1'b0;
  logic        ins_write = 1'b0;
  logic        ins_partial = 1'b0;
  logic [33:0] ins_line = '0;
  logic [6:0]  ins_buf = '0;
  logic [7:0]  ins_id = '0;
  logic [3:0]  ins_mask = '0;
  logic        ins_illegal = 1'b0;
  logic [7:0]  ins_len = '0;
  logic        rmw_done_valid = 1'b0;
  logic [6:0]  rmw_done_buf = '0;
  logic [31:0] bank_ready = '1;
  logic        cmd_space = 1'b0;
  logic        wcredit_return = 1'b0;
  logic        rcredit_return = 1'b0;
  logic [2:0]  cfg_holdoff = '0;
  logic        cfg_bank_hint = 1'b0;
  logic [55:0] sig_inject = '0;

  logic        ready_a, ready_b;
  logic [55:0] sig_a, sig_b;
  logic        empty_a, empty_b;
  logic        grant_valid_a, grant_valid_b;
  logic        grant_rmw_a, grant_rmw_b;
  logic        grant_write_a, grant_write_b;
  logic [6:0]  grant_buf_a, grant_buf_b;

  dfe_sched #(.DEPTH(DEPTH)) u_a (
    .clk, .rst_n, .ins_valid, .ins_write, .ins_partial, .ins_line, .ins_buf, .ins_id,
    .ins_mask, .ins_illegal, .ins_len, .ins_ready(ready_a), .rmw_done_valid, .rmw_done_buf,
    .bank_ready, .cmd_space, .wcredit_return, .rcredit_return, .cfg_holdoff, .cfg_bank_hint,
    .sig_inject, .grant_valid(grant_valid_a), .grant_write(grant_write_a), .grant_rmw_read(grant_rmw_a),
    .grant_line(), .grant_buf(grant_buf_a), .grant_id(), .grant_mask(), .grant_illegal(),
    .grant_len(), .grant_entry(), .sig(sig_a), .occupancy(), .empty(empty_a)
  );

  dfe_sched #(.DEPTH(DEPTH)) u_b (
    .clk, .rst_n, .ins_valid, .ins_write, .ins_partial, .ins_line, .ins_buf, .ins_id,
    .ins_mask, .ins_illegal, .ins_len, .ins_ready(ready_b), .rmw_done_valid, .rmw_done_buf,
    .bank_ready, .cmd_space, .wcredit_return, .rcredit_return, .cfg_holdoff, .cfg_bank_hint,
    .sig_inject, .grant_valid(grant_valid_b), .grant_write(grant_write_b), .grant_rmw_read(grant_rmw_b),
    .grant_line(), .grant_buf(grant_buf_b), .grant_id(), .grant_mask(), .grant_illegal(),
    .grant_len(), .grant_entry(), .sig(sig_b), .occupancy(), .empty(empty_b)
  );

  always #0.625 clk = ~clk;

  int failures = 0;

  // the back end: each grant's credit comes back, and each read of a read-modify-write
  // ends with its merge, after a random wait; as the two copies get equal inputs, copy
  // a's grants stand for both
  int  pending_write = 0;
  int  pending_read = 0;
  int  merge_due [$];
  logic [6:0] merge_buf [$];
  int  cycle = 0;
  int  grants = 0;
  int  merges = 0;
  bit  random_returns = 1'b0;

  always @(posedge clk) begin
    bit give_write;
    bit give_read;
    give_write = pending_write > 0 && (!random_returns || $urandom_range(0, 2) == 0);
    give_read = pending_read > 0 && (!random_returns || $urandom_range(0, 1) == 0);
    pending_write <= pending_write + int'(grant_valid_a && grant_write_a) - int'(give_write);
    pending_read <= pending_read + int'(grant_valid_a && !grant_write_a) - int'(give_read);
    wcredit_return <= give_write;
    rcredit_return <= give_read;
    cycle <= cycle + 1;
    grants <= grants + int'(grant_valid_a);
    merges <= merges + int'(rmw_done_valid);
    rmw_done_valid <= 1'b0;
    if (merge_due.size() > 0 && merge_due[0] <= cycle) begin
      rmw_done_valid <= 1'b1;
      rmw_done_buf <= merge_buf[0];
      void'(merge_due.pop_front());
      void'(merge_buf.pop_front());
    end
    if (grant_valid_a && grant_rmw_a) begin
      merge_due.push_back(cycle + (random_returns ? $urandom_range(2, 8) : 2));
      merge_buf.push_back(grant_buf_a);
    end
  end

  task automatic report(input string item, input bit ok, input string text);
    if (ok) begin
      $display("PASS %s: %s", item, text);
    end else begin
      $display("FAIL %s: %s", item, text);
      failures++;
    end
  endtask

  // one request into both copies at the next edge
  task automatic insert(input bit write, input bit partial, input logic [6:0] buffer,
                        input logic [3:0] mask, input logic [33:0] line, input logic [7:0] id);
    @(negedge clk);
    ins_valid = 1'b1;
    ins_write = write;
    ins_partial = partial;
    ins_buf = buffer;
    ins_mask = mask;
    ins_line = line;
    ins_id = id;
    ins_len = 8'd1;
    @(negedge clk);
    ins_valid = 1'b0;
  endtask

  // the signatures after the next edge; 1 when they differ and both are known
  function automatic bit differ();
    return !$isunknown({sig_a, sig_b}) && sig_a != sig_b;
  endfunction

  function automatic bit same();
    return !$isunknown({sig_a, sig_b}) && sig_a == sig_b;
  endfunction

  task automatic drain();
    @(negedge clk);
    cmd_space = 1'b1;
    for (int c = 0; c < 400 && !(empty_a && empty_b); c++) begin
      @(negedge clk);
    end
    if (!(empty_a && empty_b)) begin
      report("drain", 1'b0, "the queue did not empty in 400 cycles");
    end
    cmd_space = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  initial begin
    int mismatches;
    int unknown;
    bit ok;
    int first;
    int free_entry;
    logic [3:0] held;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // equal_copies: the two copies see the same inputs, so their signatures must agree
    // every cycle, with entries coming and going and pair state of departed entries left
    mismatches = 0;
    unknown = 0;
    random_returns = 1'b1;
    for (int c = 0; c < 3000; c++) begin
      @(negedge clk);
      ins_valid = ($urandom_range(0, 2) != 0);
      ins_write = $urandom_range(0, 1);
      ins_partial = ($urandom_range(0, 3) == 0);
      ins_buf = 7'($urandom_range(0, 127));
      ins_mask = 4'($urandom_range(0, 15));
      ins_line = 34'($urandom_range(0, 63));
      ins_id = 8'($urandom_range(0, 7));
      ins_len = 8'd1;
      cmd_space = ($urandom_range(0, 3) != 0);
      bank_ready = $urandom;
      cfg_bank_hint = (c > 1500);
      cfg_holdoff = 3'($urandom_range(0, 4));
      @(posedge clk);
      #0.1;
      if ($isunknown({sig_a, sig_b})) unknown++;
      else if (sig_a != sig_b) mismatches++;
    end
    ins_valid = 1'b0;
    random_returns = 1'b0;
    cfg_holdoff = '0;
    cfg_bank_hint = 1'b0;
    bank_ready = '1;
    drain();
    report("equal_copies", mismatches == 0 && unknown == 0 && same() && grants > 1000 && merges > 100,
           $sformatf("3000 cycles of random traffic, %0d grants, %0d merges, %0d mismatches, %0d unknown cycles",
                     grants, merges, mismatches, unknown));

    // wrong_line: lines 6 and 14 hold mask 0000 in both copies; the write of mask 1111
    // meant for line 6 lands on line 14 in one copy
    @(negedge clk);
    u_a.mask_q[6] = 4'b0000;
    u_a.mask_q[14] = 4'b0000;
    u_b.mask_q[6] = 4'b0000;
    u_b.mask_q[14] = 4'b0000;
    insert(1'b1, 1'b1, 7'd6, 4'b1111, 34'd100, 8'd1);
    ok = same();
    @(negedge clk);
    held = u_a.mask_q[6];
    u_a.mask_q[6] = u_a.mask_q[14];
    u_a.mask_q[14] = held;
    @(posedge clk);
    #0.1;
    report("wrong_line", ok && differ(),
           $sformatf("mask 1111 on line 14 instead of 6 in one copy: signatures %h and %h", sig_a, sig_b));
    @(negedge clk);
    u_a.mask_q[14] = u_a.mask_q[6];
    u_a.mask_q[6] = held;
    drain();

    // line_pairs: for every pair of lines l < m holding the same mask, a write meant for
    // one lands on the other in one copy
    mismatches = 0;
    for (int l = 0; l < 128; l++) begin
      for (int m = l + 1; m < 128; m++) begin
        @(negedge clk);
        held = u_a.mask_q[l];
        first = u_a.mask_q[m];
        u_a.mask_q[l] = 4'b0000;
        u_a.mask_q[m] = 4'b1111;
        u_b.mask_q[l] = 4'b1111;
        u_b.mask_q[m] = 4'b0000;
        @(posedge clk);
        #0.1;
        if (!differ()) mismatches++;
        @(negedge clk);
        u_a.mask_q[l] = held;
        u_b.mask_q[l] = held;
        u_a.mask_q[m] = 4'(first);
        u_b.mask_q[m] = 4'(first);
      end
    end
    @(posedge clk);
    #0.1;
    report("line_pairs", mismatches == 0 && same(),
           $sformatf("8128 line pairs, each given a mask on the wrong line in one copy, %0d left the signatures equal",
                     mismatches));

    // entry_pairs: for every pair of entries i != j of an empty queue, a request that
    // lands in entry i in one copy and in entry j in the other
    mismatches = 0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i != j) begin
          @(negedge clk);
          u_a.valid_q[i] = 1'b1;
          u_b.valid_q[j] = 1'b1;
          u_a.write_q[i] = 1'b0;
          u_b.write_q[j] = 1'b0;
          u_a.line_q[i] = 34'd300;
          u_b.line_q[j] = 34'd300;
          @(posedge clk);
          #0.1;
          if (!differ()) mismatches++;
          @(negedge clk);
          u_a.valid_q[i] = 1'b0;
          u_b.valid_q[j] = 1'b0;
        end
      end
    end
    repeat (2) @(posedge clk);
    #0.1;
    report("entry_pairs", mismatches == 0 && same(),
           $sformatf("240 entry pairs, each holding a request in the wrong entry in one copy, %0d left the signatures equal",
                     mismatches));
    drain();

    // wrong_entry: a read lands in the entry above its own in copy a
    insert(1'b0, 1'b0, 7'd9, 4'b1111, 34'd200, 8'd2);
    insert(1'b0, 1'b0, 7'd10, 4'b1111, 34'd201, 8'd3);
    ok = same();
    first = -1;
    free_entry = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (u_a.valid_q[i] && first < 0) first = i;
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!u_a.valid_q[i]) free_entry = i;
    end
    if (first < 0 || free_entry < 0) begin
      report("wrong_entry", 1'b0, "the queue held no entry to move");
    end else begin
      @(negedge clk);
      u_a.valid_q[free_entry] = 1'b1;
      u_a.write_q[free_entry] = u_a.write_q[first];
      u_a.partial_q[free_entry] = u_a.partial_q[first];
      u_a.merging_q[free_entry] = u_a.merging_q[first];
      u_a.illegal_q[free_entry] = u_a.illegal_q[first];
      u_a.line_q[free_entry] = u_a.line_q[first];
      u_a.buf_q[free_entry] = u_a.buf_q[first];
      u_a.id_q[free_entry] = u_a.id_q[first];
      u_a.len_q[free_entry] = u_a.len_q[first];
      u_a.valid_q[first] = 1'b0;
      @(posedge clk);
      #0.1;
      report("wrong_entry", ok && differ(),
             $sformatf("entry %0d stored as entry %0d in one copy: signatures %h and %h",
                       first, free_entry, sig_a, sig_b));
    end

    $display("bench end: %0d failures", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog: the bench did not end");
    $display("bench end: watchdog");
    $finish;
  end

endmodule
