module dfe_be_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,

  input  logic         grant_valid,
  input  logic         grant_write,
  input  logic         grant_rmw_read,
  input  logic [33:0]  grant_line,
  input  logic [6:0]   grant_buf,
  input  logic [7:0]   grant_id,
  input  logic [3:0]   grant_mask,
  input  logic         grant_illegal,
  input  logic [7:0]   grant_len,
  output logic         cmd_space,
  output logic         wcredit_return,
  output logic         rcredit_return,
  output logic [31:0]  bank_ready,

  output logic         be_cmd_valid,
  input  logic         be_cmd_ready,
  output logic         be_cmd_write,
  output logic [33:0]  be_cmd_addr,
  output logic [7:0]   be_cmd_tag,
  output logic [3:0]   be_cmd_mask,

  output logic         be_wvalid,
  input  logic         be_wready,
  output logic [255:0] be_wdata,
  output logic [31:0]  be_wcheck,
  output logic         be_wlast,

  input  logic         be_rvalid,
  output logic         be_rready,
  input  logic [255:0] be_rdata,
  input  logic [31:0]  be_rcheck,
  input  logic [7:0]   be_rtag,
  input  logic         be_rlast,

  input  logic [31:0]  be_bank_ready,

  output logic         wb_read_valid,
  output logic [6:0]   wb_read_line,
  input  logic         wb_read_ready,
  input  logic         wb_beat_valid,
  input  logic [255:0] wb_beat_data,
  input  logic [31:0]  wb_beat_check,
  input  logic         wb_beat_last,
  output logic         wb_free_valid,
  output logic [6:0]   wb_free_line,

  output logic         old_valid,
  output logic [255:0] old_data,
  output logic [31:0]  old_check,
  output logic         old_last,
  output logic [6:0]   old_line,
  output logic [33:0]  old_addr,
  input  logic         old_ready,

  output logic         fill_valid,
  output logic         fill_last,
  output logic [6:0]   fill_line,
  output logic [255:0] fill_data,
  output logic [31:0]  fill_check,

  output logic         line_valid,
  output logic [6:0]   line_buf,
  output logic [7:0]   line_id,
  output logic         line_illegal,
  output logic [7:0]   line_len,
  output logic [33:0]  line_addr,
  input  logic         line_ready,

  output logic         link_idle
);

  localparam int COMMANDS = 3;
  localparam int RETURNS = 32;
  localparam int WRITES = 8;
  localparam int BEATS = 5;

  // bank state, registered on entry
  always_ff @(posedge clk) begin
    bank_ready <= be_bank_ready;
  end

  // command skid, entry 0 on the port
  logic [1:0]  cmd_count;
  logic        cmd_pop;
  logic        cmd_write [COMMANDS];
  logic [33:0] cmd_addr [COMMANDS];
  logic [7:0]  cmd_tag [COMMANDS];
  logic [3:0]  cmd_mask [COMMANDS];

  // the grant shown now enters at the next edge, and a grant picked now must
  // still find room one cycle later
  assign cmd_space = 3'(cmd_count) + 3'(grant_valid) < 3'(COMMANDS);

  assign be_cmd_valid = cmd_count != 2'd0 && rst_port_n;
  assign cmd_pop = cmd_count != 2'd0 && be_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_count <= '0;
    else
      cmd_count <= cmd_count - 2'(cmd_pop) + 2'(grant_valid);
  end

  // both next values of each entry are formed ahead of be_cmd_ready, which
  // then only selects between them, to keep the port's path short
  for (genvar i = 0; i < COMMANDS; i++) begin : g_command
    logic        load_hold;
    logic        hold_write;
    logic [33:0] hold_addr;
    logic [7:0]  hold_tag;
    logic [3:0]  hold_mask;
    logic        pop_write;
    logic [33:0] pop_addr;
    logic [7:0]  pop_tag;
    logic [3:0]  pop_mask;

    assign load_hold = grant_valid && cmd_count == 2'(i);

    assign hold_write = load_hold ? grant_write : cmd_write[i];
    assign hold_addr = load_hold ? grant_line : cmd_addr[i];
    assign hold_tag = load_hold ? {grant_rmw_read, grant_buf} : cmd_tag[i];
    assign hold_mask = load_hold ? grant_mask : cmd_mask[i];

    if (i < COMMANDS - 1) begin : g_shift
      logic load_pop;

      assign load_pop = grant_valid && 3'(cmd_count) == 3'(i + 1);
      assign pop_write = load_pop ? grant_write : cmd_write[i + 1];
      assign pop_addr = load_pop ? grant_line : cmd_addr[i + 1];
      assign pop_tag = load_pop ? {grant_rmw_read, grant_buf} : cmd_tag[i + 1];
      assign pop_mask = load_pop ? grant_mask : cmd_mask[i + 1];
    end else begin : g_last
      assign pop_write = cmd_write[i];
      assign pop_addr = cmd_addr[i];
      assign pop_tag = cmd_tag[i];
      assign pop_mask = cmd_mask[i];
    end

    always_ff @(posedge clk) begin
      cmd_write[i] <= cmd_pop ? pop_write : hold_write;
      cmd_addr[i] <= cmd_pop ? pop_addr : hold_addr;
      cmd_tag[i] <= cmd_pop ? pop_tag : hold_tag;
      cmd_mask[i] <= cmd_pop ? pop_mask : hold_mask;
    end
  end

  assign be_cmd_write = cmd_write[0];
  assign be_cmd_addr = cmd_addr[0];
  assign be_cmd_tag = cmd_tag[0];
  assign be_cmd_mask = cmd_mask[0];

  // return FIFO of granted reads, in back-end order
  logic        return_push;
  logic [5:0]  return_write;
  logic [5:0]  return_arrive;
  logic [5:0]  return_retire;
  logic        return_rmw [RETURNS];
  logic [6:0]  return_buf [RETURNS];
  logic [7:0]  return_id [RETURNS];
  logic        return_illegal [RETURNS];
  logic [7:0]  return_len [RETURNS];
  logic [33:0] return_addr [RETURNS];
  logic        arrived;
  logic        head_rmw;
  logic        retire;
  logic        beat_leave;
  logic        rready_q;
  logic        r_take;
  logic        main_valid;
  logic        main_last;
  logic [7:0]  main_tag;

  assign return_push = grant_valid && !grant_write;

  always_ff @(posedge clk) begin
    if (return_push) begin
      return_rmw[return_write[4:0]] <= grant_rmw_read;
      return_buf[return_write[4:0]] <= grant_buf;
      return_id[return_write[4:0]] <= grant_id;
      return_illegal[return_write[4:0]] <= grant_illegal;
      return_len[return_write[4:0]] <= grant_len;
      return_addr[return_write[4:0]] <= grant_line;
    end
  end

  assign arrived = return_retire != return_arrive;
  assign head_rmw = return_rmw[return_retire[4:0]];

  assign line_valid = arrived && !head_rmw;
  assign line_buf = return_buf[return_retire[4:0]];
  assign line_id = return_id[return_retire[4:0]];
  assign line_illegal = return_illegal[return_retire[4:0]];
  assign line_len = return_len[return_retire[4:0]];
  assign line_addr = return_addr[return_retire[4:0]];

  // a read-modify-write entry is done once its old line has passed to the merge
  assign retire = arrived && (head_rmw || line_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write <= '0;
      return_arrive <= '0;
      return_retire <= '0;
      rcredit_return <= 1'b0;
    end else begin
      return_write <= return_write + 6'(return_push);
      return_arrive <= return_arrive + 6'(beat_leave && main_last);
      return_retire <= return_retire + 6'(retire);
      rcredit_return <= retire;
    end
  end

  // read data register
  // an old line for the merge holds be_rready low until it has left, so the
  // register needs no skid
  logic [255:0] main_data;
  logic [31:0]  main_check;
  logic         main_next;
  logic         old_next;

  assign be_rready = rready_q && rst_port_n;
  assign r_take = be_rvalid && rready_q;
  assign beat_leave = main_valid && (!main_tag[7] || old_ready);
  assign main_next = (main_valid && !beat_leave) || r_take;
  assign old_next = r_take ? be_rtag[7] : main_tag[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      main_valid <= 1'b0;
    end else begin
      rready_q <= !(main_next && old_next);
      main_valid <= main_next;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      main_data <= be_rdata;
      main_check <= be_rcheck;
      main_tag <= be_rtag;
      main_last <= be_rlast;
    end
  end

  // steering
  assign fill_valid = main_valid && !main_tag[7];
  assign fill_last = main_last;
  assign fill_line = main_tag[6:0];
  assign fill_data = main_data;
  assign fill_check = main_check;

  assign old_valid = main_valid && main_tag[7];
  assign old_data = main_data;
  assign old_check = main_check;
  assign old_last = main_last;
  assign old_line = main_tag[6:0];
  assign old_addr = return_addr[return_arrive[4:0]];

  // write lines between command and last data beat
  logic [3:0] wline_push;
  logic [3:0] wline_request;
  logic [3:0] wline_free;
  logic [6:0] wline [WRITES];
  logic       wline_add;
  logic       request;

  assign wline_add = cmd_pop && be_cmd_write;

  always_ff @(posedge clk) begin
    if (wline_add)
      wline[wline_push[2:0]] <= be_cmd_tag[6:0];
  end

  // write-data FIFO, room for both beats reserved before the line is asked for
  logic [3:0]   reserved;
  logic         w_take;
  logic         w_free;
  logic         out_valid;
  logic         out_load;
  logic [2:0]   held;
  logic [1:0]   held_read;
  logic [1:0]   held_write;
  logic [255:0] held_data [BEATS - 1];
  logic [31:0]  held_check [BEATS - 1];
  logic         held_last [BEATS - 1];
  logic         to_out;

  assign wb_read_valid = wline_request != wline_push && reserved <= 4'(BEATS - 2);
  assign wb_read_line = wline[wline_request[2:0]];
  assign request = wb_read_valid && wb_read_ready;

  assign be_wvalid = out_valid && rst_port_n;
  assign w_take = out_valid && be_wready;
  assign w_free = w_take && be_wlast;
  assign out_load = !out_valid || w_take;
  assign to_out = wb_beat_valid && out_load && held == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wline_push <= '0;
      wline_request <= '0;
      wline_free <= '0;
      reserved <= '0;
      out_valid <= 1'b0;
      held <= '0;
      held_read <= '0;
      held_write <= '0;
      wb_free_valid <= 1'b0;
      wcredit_return <= 1'b0;
    end else begin
      wline_push <= wline_push + 4'(wline_add);
      wline_request <= wline_request + 4'(request);
      wline_free <= wline_free + 4'(w_free);
      reserved <= reserved + (request ? 4'd2 : 4'd0) - 4'(w_take);
      if (out_load)
        out_valid <= held != 3'd0 || wb_beat_valid;
      held <= held + 3'(wb_beat_valid && !to_out) - 3'(out_load && held != 3'd0);
      held_write <= held_write + 2'(wb_beat_valid && !to_out);
      held_read <= held_read + 2'(out_load && held != 3'd0);
      wb_free_valid <= w_free;
      wcredit_return <= w_free;
    end
  end

  always_ff @(posedge clk) begin
    if (w_free)
      wb_free_line <= wline[wline_free[2:0]];
  end

  always_ff @(posedge clk) begin
    if (wb_beat_valid && !to_out) begin
      held_data[held_write] <= wb_beat_data;
      held_check[held_write] <= wb_beat_check;
      held_last[held_write] <= wb_beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (held != 3'd0) begin
        be_wdata <= held_data[held_read];
        be_wcheck <= held_check[held_read];
        be_wlast <= held_last[held_read];
      end else begin
        be_wdata <= wb_beat_data;
        be_wcheck <= wb_beat_check;
        be_wlast <= wb_beat_last;
      end
    end
  end

  // idle for the BIST start
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_idle <= 1'b0;
    else
      link_idle <= cmd_count == 2'd0 && return_retire == return_write && wline_free == wline_push && reserved == 4'd0 && !main_valid;
  end

endmodule
