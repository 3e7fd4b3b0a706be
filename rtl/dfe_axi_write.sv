module dfe_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  input  logic         bist_hold,
  output logic         write_idle,

  input  logic         wb_free_valid,
  input  logic [6:0]   wb_free_line,

  input  logic         inj_ecc_arm,
  input  logic         inj_ecc_double,
  input  logic [3:0]   inj_ecc_target,
  input  logic [5:0]   inj_ecc_bit,
  output logic         inj_ecc_fired,

  input  logic         wr_slot_first,
  input  logic         wr_slot_second,
  output logic         wr_valid,
  output logic         wr_second,
  output logic [6:0]   wr_line,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_check,
  output logic [31:0]  wr_strobe,
  output logic [7:0]   wr_strobe_check,

  output logic         ins_valid,
  input  logic         ins_ack,
  output logic [33:0]  ins_line,
  output logic [6:0]   ins_buf,
  output logic [7:0]   ins_id,
  output logic [3:0]   ins_mask,
  output logic         ins_partial
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic aw_ready;
  logic w_ready;
  logic b_valid;

  // bist_hold closes aw in its own cycle, so it is gated here and not registered.
  // the raw reset gates only the ports: inside, the handshakes use the registers,
  // so rst_n reaches no flop directly, and what they take while it is low is
  // cleared by the synchronous reset two cycles later
  assign axi_awready = aw_ready & ~bist_hold & rst_port_n;
  assign axi_wready = w_ready & rst_port_n;
  assign axi_bvalid = b_valid & rst_port_n;

  // aw register slice and request check
  logic        aw_take;
  logic        aw_full;
  logic        aw_full_next;
  logic        aw_move;
  logic        aw_legal;
  logic [7:0]  aw_id;
  logic [33:0] aw_line;
  logic [7:0]  aw_len;
  logic        request_legal;

  assign aw_take = axi_awvalid & aw_ready & ~bist_hold;
  assign request_legal = (axi_awburst == 2'b01 || axi_awburst == 2'b10)
                         && axi_awlen == 8'd1
                         && axi_awsize == 3'd5
                         && axi_awaddr[5:0] == 6'd0;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_legal <= request_legal;
      aw_id <= axi_awid;
      aw_line <= axi_awaddr[39:6];
      aw_len <= axi_awlen;
    end
  end

  assign aw_full_next = aw_take | (aw_full & ~aw_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      aw_ready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      aw_ready <= ~aw_full_next;
    end
  end

  // write buffer line allocation
  logic [127:0] line_free;
  logic [127:0] line_free_next;
  logic         free_valid;
  logic [6:0]   free_line;
  logic [6:0]   lowest_free;
  logic         allocate;

  assign allocate = aw_move & aw_legal;

  always_comb begin
    line_free_next = line_free;
    if (allocate) begin
      line_free_next[free_line] = 1'b0;
    end
    if (wb_free_valid) begin
      line_free_next[wb_free_line] = 1'b1;
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int i = 127; i >= 0; i--) begin
      if (line_free_next[i]) begin
        lowest_free = 7'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free <= '1;
      free_valid <= 1'b1;
      free_line <= '0;
    end else begin
      line_free <= line_free_next;
      free_valid <= |line_free_next;
      free_line <= lowest_free;
    end
  end

  // aw fifo, held until the last beat leaves the w slice
  logic [3:0][7:0]  entry_id;
  logic [3:0][33:0] entry_line;
  logic [3:0][7:0]  entry_len;
  logic [3:0]       entry_legal;
  logic [3:0][6:0]  entry_buf;
  logic [2:0]       aw_tail;
  logic [2:0]       aw_head;
  logic [2:0]       aw_beats;
  logic [2:0]       aw_tail_next;
  logic [2:0]       aw_beats_next;
  logic             aw_room;
  logic             aw_pop;

  assign aw_room = (aw_tail - aw_head) != 3'd4;
  assign aw_move = aw_full & aw_room & (~aw_legal | free_valid);

  always_ff @(posedge clk) begin
    if (aw_move) begin
      entry_id[aw_tail[1:0]] <= aw_id;
      entry_line[aw_tail[1:0]] <= aw_line;
      entry_len[aw_tail[1:0]] <= aw_len;
      entry_legal[aw_tail[1:0]] <= aw_legal;
      entry_buf[aw_tail[1:0]] <= free_line;
    end
  end

  // w beats are counted against the aw that owns them
  logic       w_take;
  logic [7:0] beat_count;
  logic       beat_first;
  logic       beat_last;
  logic       beat_legal;

  assign w_take = axi_wvalid & w_ready;
  assign beat_first = beat_count == 8'd0;
  assign beat_last = beat_count == entry_len[aw_beats[1:0]];
  assign beat_legal = entry_legal[aw_beats[1:0]];

  assign aw_tail_next = aw_tail + {2'b00, aw_move};
  assign aw_beats_next = aw_beats + {2'b00, w_take & beat_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_tail <= '0;
      aw_head <= '0;
      aw_beats <= '0;
      beat_count <= '0;
    end else begin
      aw_tail <= aw_tail_next;
      aw_head <= aw_head + {2'b00, aw_pop};
      aw_beats <= aw_beats_next;
      if (w_take) begin
        beat_count <= beat_last ? 8'd0 : beat_count + 8'd1;
      end
    end
  end

  // w slice, two entries so that wready can be registered
  logic [1:0][255:0] slice_data;
  logic [1:0][31:0]  slice_strobe;
  logic [1:0]        slice_first;
  logic [1:0]        slice_last;
  logic [1:0]        slice_legal;
  logic              slice_write;
  logic              slice_read;
  logic [1:0]        slice_count;
  logic [1:0]        slice_count_next;
  logic              head_valid;
  logic              head_go;
  logic [255:0]      head_data;
  logic [31:0]       head_strobe;
  logic              head_first;
  logic              head_last;
  logic              head_legal;
  logic              head_slot;
  logic              done_room;

  always_ff @(posedge clk) begin
    if (w_take) begin
      slice_data[slice_write] <= axi_wdata;
      slice_strobe[slice_write] <= axi_wstrb;
      slice_first[slice_write] <= beat_first;
      slice_last[slice_write] <= beat_last;
      slice_legal[slice_write] <= beat_legal;
    end
  end

  assign head_valid = slice_count != 2'd0;
  assign head_data = slice_data[slice_read];
  assign head_strobe = slice_strobe[slice_read];
  assign head_first = slice_first[slice_read];
  assign head_last = slice_last[slice_read];
  assign head_legal = slice_legal[slice_read];

  // a legal beat waits for its write slot, an illegal one is dropped
  assign head_slot = head_first ? wr_slot_first : wr_slot_second;
  assign head_go = head_valid & (~head_legal | head_slot) & (~head_last | done_room);
  assign aw_pop = head_go & head_last;

  assign slice_count_next = slice_count + {1'b0, w_take} - {1'b0, head_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_write <= 1'b0;
      slice_read <= 1'b0;
      slice_count <= '0;
      w_ready <= 1'b0;
    end else begin
      slice_write <= slice_write ^ w_take;
      slice_read <= slice_read ^ head_go;
      slice_count <= slice_count_next;
      w_ready <= slice_count_next != 2'd2 && aw_tail_next != aw_beats_next;
    end
  end

  // sector mask from the strobes of both beats
  logic [31:0] first_strobe;
  logic [63:0] line_strobe;
  logic [3:0]  sector_full;
  logic [3:0]  sector_any;

  always_ff @(posedge clk) begin
    if (head_go && head_first) begin
      first_strobe <= head_strobe;
    end
  end

  assign line_strobe = {head_strobe, first_strobe};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sector_full[s] = &line_strobe[16 * s +: 16];
      sector_any[s] = |line_strobe[16 * s +: 16];
    end
  end

  // ecc injection, armed for the next legal line
  logic       inject_spent;
  logic       inject_line;
  logic [3:0] inject_target;
  logic [5:0] inject_bit;
  logic       inject_double;
  logic       inject_start;
  logic       inject_now;
  logic [3:0] flip_target;
  logic [5:0] flip_bit;
  logic       flip_double;
  logic [63:0] flip_word;
  logic [255:0] flip_data;
  logic [31:0]  flip_half;

  assign inject_start = head_go & head_legal & head_first & inj_ecc_arm & ~inject_spent;
  assign inject_now = head_first ? inject_start : inject_line;
  assign flip_target = head_first ? inj_ecc_target : inject_target;
  assign flip_bit = head_first ? inj_ecc_bit : inject_bit;
  assign flip_double = head_first ? inj_ecc_double : inject_double;

  always_comb begin
    flip_word = '0;
    flip_word[flip_bit] = 1'b1;
    if (flip_double) begin
      flip_word[flip_bit + 6'd1] = 1'b1;
    end
  end

  // a beat carries half of the strobe word and half of the check word
  always_comb begin
    flip_data = '0;
    flip_half = '0;
    if (inject_now) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (flip_target == 4'(lane) + (head_first ? 4'd0 : 4'd4)) begin
          flip_data[64 * lane +: 64] = flip_word;
        end
      end
      if (flip_target == 4'd8 || flip_target == 4'd9) begin
        flip_half = head_first ? flip_word[31:0] : flip_word[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
      inject_line <= 1'b0;
      inj_ecc_fired <= 1'b0;
    end else begin
      inj_ecc_fired <= inject_start;
      if (inject_start) begin
        inject_spent <= 1'b1;
      end else if (!inj_ecc_arm) begin
        inject_spent <= 1'b0;
      end
      if (head_go && head_legal) begin
        inject_line <= head_first & inject_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_start) begin
      inject_target <= inj_ecc_target;
      inject_bit <= inj_ecc_bit;
      inject_double <= inj_ecc_double;
    end
  end

  // per-word encoding
  logic [31:0] head_check;
  logic [7:0]  strobe_check;

  for (genvar j = 0; j < 4; j++) begin : g_encode
    dfe_ecc_enc u_enc (
      .data  (head_data[64 * j +: 64]),
      .check (head_check[8 * j +: 8])
    );
  end

  dfe_ecc_enc u_strobe_enc (
    .data  (line_strobe),
    .check (strobe_check)
  );

  // beat register towards the write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= head_go & head_legal;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go && head_legal) begin
      wr_second <= ~head_first;
      wr_line <= entry_buf[aw_head[1:0]];
      wr_data <= head_data ^ flip_data;
      wr_check <= head_check ^ (flip_target == 4'd9 ? flip_half : 32'd0);
      wr_strobe <= head_strobe ^ (flip_target == 4'd8 ? flip_half : 32'd0);
      wr_strobe_check <= strobe_check;
    end
  end

  // completed writes in aw order
  logic [3:0][33:0] done_line;
  logic [3:0][6:0]  done_buf;
  logic [3:0][7:0]  done_id;
  logic [3:0][3:0]  done_mask;
  logic [3:0]       done_partial;
  logic [3:0]       done_legal;
  logic [2:0]       done_tail;
  logic [2:0]       done_head;
  logic [2:0]       done_ready;
  logic [2:0]       settle;
  logic             done_push;
  logic             done_pop;
  logic             done_legal_head;
  logic             b_room;
  logic             b_push;

  assign done_room = (done_tail - done_head) != 3'd4;
  assign done_push = head_go & head_last;

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_line[done_tail[1:0]] <= entry_line[aw_head[1:0]];
      done_buf[done_tail[1:0]] <= entry_buf[aw_head[1:0]];
      done_id[done_tail[1:0]] <= entry_id[aw_head[1:0]];
      done_mask[done_tail[1:0]] <= sector_full;
      done_partial[done_tail[1:0]] <= |(sector_any & ~sector_full);
      done_legal[done_tail[1:0]] <= head_legal;
    end
  end

  // the side macros are written three cycles after the last beat leaves the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      done_tail <= '0;
      done_head <= '0;
      done_ready <= '0;
    end else begin
      settle <= {settle[1:0], done_push};
      done_tail <= done_tail + {2'b00, done_push};
      done_head <= done_head + {2'b00, done_pop};
      done_ready <= done_ready + {2'b00, settle[2]} - {2'b00, done_pop};
    end
  end

  // insert register, so that the lockstep unit sees the request straight from flops
  logic ins_full;
  logic ins_load;
  logic illegal_pop;

  assign done_legal_head = done_legal[done_head[1:0]];
  assign ins_load = done_ready != 3'd0 && done_legal_head && (!ins_full || ins_ack);
  assign illegal_pop = done_ready != 3'd0 && !done_legal_head && !ins_full && b_room;
  assign done_pop = ins_load | illegal_pop;
  assign ins_valid = ins_full && b_room;
  assign b_push = (ins_valid && ins_ack) | illegal_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_full <= 1'b0;
    end else begin
      ins_full <= ins_load | (ins_full & ~ins_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (ins_load) begin
      ins_line <= done_line[done_head[1:0]];
      ins_buf <= done_buf[done_head[1:0]];
      ins_id <= done_id[done_head[1:0]];
      ins_mask <= done_mask[done_head[1:0]];
      ins_partial <= done_partial[done_head[1:0]];
    end
  end

  // b fifo with its output register
  logic [3:0][7:0] b_id;
  logic [3:0]      b_error;
  logic [2:0]      b_tail;
  logic [2:0]      b_head;
  logic            b_load;
  logic            b_taken;
  logic            b_valid_next;

  assign b_taken = b_valid & axi_bready;
  assign b_room = (b_tail - b_head) != 3'd4;
  assign b_load = b_tail != b_head && (!b_valid || b_taken);
  assign b_valid_next = b_load | (b_valid & ~b_taken);

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_id[b_tail[1:0]] <= illegal_pop ? done_id[done_head[1:0]] : ins_id;
      b_error[b_tail[1:0]] <= illegal_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_tail <= '0;
      b_head <= '0;
      b_valid <= 1'b0;
    end else begin
      b_tail <= b_tail + {2'b00, b_push};
      b_head <= b_head + {2'b00, b_load};
      b_valid <= b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      axi_bid <= b_id[b_head[1:0]];
      axi_bresp <= b_error[b_head[1:0]] ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // idle from the state of the cycle before, under bist_hold, which stops every
  // new request: once empty, the write side stays empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_idle <= 1'b0;
    end else begin
      write_idle <= bist_hold
                    && !aw_full
                    && aw_tail == aw_head
                    && slice_count == 2'd0
                    && done_tail == done_head
                    && !ins_full
                    && b_tail == b_head
                    && !b_valid
                    && &line_free;
    end
  end

endmodule
