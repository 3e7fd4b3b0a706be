module dfe_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         old_valid,
  output logic         old_ready,
  input  logic [255:0] old_data,
  input  logic [31:0]  old_check,
  input  logic         old_last,
  input  logic [6:0]   old_line,
  input  logic [33:0]  old_addr,

  output logic         merge_read_valid,
  output logic [6:0]   merge_read_line,
  input  logic         merge_read_ready,
  input  logic [511:0] read_data,
  input  logic [63:0]  read_check,
  input  logic [63:0]  read_strobe,
  input  logic [7:0]   read_strobe_check,

  output logic         merge_claim,
  output logic         merge_write_valid,
  output logic         merge_write_second,
  output logic [6:0]   merge_write_line,
  output logic [255:0] merge_write_data,
  output logic [63:0]  merge_write_check,

  output logic         rmw_done_valid,
  output logic [6:0]   rmw_done_buf,

  output logic         merge_event_valid,
  output logic [2:0]   merge_event_ce_count,
  output logic [2:0]   merge_event_ue_count,
  output logic [13:0]  merge_event_log,
  output logic [33:0]  merge_event_addr,

  output logic         merge_idle
);

  localparam logic [1:0] SOURCE_OLD = 2'd1;
  localparam logic [1:0] SOURCE_NEW = 2'd2;
  localparam logic [1:0] SOURCE_STROBE = 2'd3;

  // old line intake
  logic        busy;
  logic        collecting;
  logic        old_take;
  logic [33:0] line_addr;
  logic [9:1]  step;
  logic        read_take;

  assign old_ready = ~busy;
  assign old_take = old_valid & old_ready;
  assign read_take = merge_read_valid & merge_read_ready;

  always_ff @(posedge clk) begin
    if (old_take && !old_last) begin
      line_addr <= old_addr;
      merge_read_line <= old_line;
    end
  end

  // step k is high k cycles after the write buffer took the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      collecting <= 1'b0;
      merge_read_valid <= 1'b0;
      step <= '0;
    end else begin
      step <= {step[8:1], read_take};
      if (old_take) begin
        collecting <= ~old_last;
      end
      if (old_take && old_last) begin
        busy <= 1'b1;
        merge_read_valid <= 1'b1;
      end else begin
        if (read_take) begin
          merge_read_valid <= 1'b0;
        end
        if (step[7]) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // check bytes of new beat 1, which the next read replaces
  logic [31:0] new_check;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      new_check <= read_check[63:32];
    end
  end

  // shared correction: old beats on arrival, new beats 5 and 6 cycles after the read
  logic [255:0]    decode_data;
  logic [31:0]     decode_check;
  logic [255:0]    decode_out;
  logic [3:0][7:0] decode_syndrome;
  logic [3:0]      decode_ce;
  logic [3:0]      decode_ue;

  always_comb begin
    if (step[5]) begin
      decode_data = read_data[255:0];
      decode_check = read_check[31:0];
    end else if (step[6]) begin
      decode_data = read_data[511:256];
      decode_check = new_check;
    end else begin
      decode_data = old_data;
      decode_check = old_check;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_decode
    dfe_ecc_dec u_dec (
      .data     (decode_data[64 * j +: 64]),
      .check    (decode_check[8 * j +: 8]),
      .data_out (decode_out[64 * j +: 64]),
      .syndrome (decode_syndrome[j]),
      .ce       (decode_ce[j]),
      .ue       (decode_ue[j])
    );
  end

  logic [7:0][63:0] old_word;
  logic [7:0]       old_ue;
  logic [3:0][63:0] new_word;
  logic [3:0]       new_ue;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (old_take) begin
        old_word[j + (old_last ? 4 : 0)] <= decode_out[64 * j +: 64];
        old_ue[j + (old_last ? 4 : 0)] <= decode_ue[j];
      end
    end
    if (step[5] || step[6]) begin
      new_word <= decode_out;
      new_ue <= decode_ue;
    end
  end

  // strobe word against its flop check byte
  logic [63:0] strobe_out;
  logic [7:0]  strobe_syndrome;
  logic        strobe_decode_ce;
  logic        strobe_decode_ue;
  logic [63:0] strobe_word;
  logic        strobe_ue;

  dfe_ecc_dec u_strobe_dec (
    .data     (read_strobe),
    .check    (read_strobe_check),
    .data_out (strobe_out),
    .syndrome (strobe_syndrome),
    .ce       (strobe_decode_ce),
    .ue       (strobe_decode_ue)
  );

  always_ff @(posedge clk) begin
    if (step[4]) begin
      strobe_word <= strobe_out;
      strobe_ue <= strobe_decode_ue;
    end
  end

  // merge by byte and encode, beat 0 at step 6 and beat 1 at step 7
  logic [3:0][63:0] merged;
  logic [3:0][7:0]  merged_check;
  logic [3:0]       poison;
  logic [31:0]      held_check;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] word;
      logic [7:0] strobes;
      word = 3'(j + (step[7] ? 4 : 0));
      strobes = strobe_word[8 * word +: 8];
      for (int b = 0; b < 8; b++) begin
        merged[j][8 * b +: 8] = strobes[b] ? new_word[j][8 * b +: 8] : old_word[word][8 * b +: 8];
      end
      poison[j] = strobe_ue
                  || (!(&strobes) && old_ue[word])
                  || ((|strobes) && new_ue[j]);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_encode
    logic [7:0] check;

    dfe_ecc_enc u_enc (
      .data  (merged[j]),
      .check (check)
    );

    // poisoned check bits decode as a double error
    assign merged_check[j] = check ^ {6'd0, poison[j], poison[j]};
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      held_check <= merged_check;
    end
  end

  assign merge_claim = step[5] | step[6];
  assign merge_write_valid = step[6] | step[7];
  assign merge_write_second = step[7];
  assign merge_write_line = merge_read_line;
  assign merge_write_data = merged;
  assign merge_write_check = {merged_check, held_check};

  // line written back once the check macro has been written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_done_valid <= 1'b0;
    end else begin
      rmw_done_valid <= step[9];
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      rmw_done_buf <= merge_read_line;
    end
  end

  // ecc events, one source per cycle
  logic            flags_valid;
  logic [1:0]      flags_source;
  logic [2:0]      flags_base;
  logic [3:0]      flags_ce;
  logic [3:0]      flags_ue;
  logic [3:0][7:0] flags_syndrome;
  logic            strobe_pending;
  logic            strobe_ce;
  logic            strobe_flag_ue;
  logic [7:0]      strobe_flag_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
      strobe_pending <= 1'b0;
    end else begin
      flags_valid <= old_take | step[5] | step[6];
      if (step[4]) begin
        strobe_pending <= 1'b1;
      end else if (!flags_valid) begin
        strobe_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    flags_source <= old_take ? SOURCE_OLD : SOURCE_NEW;
    flags_base <= (old_take ? old_last : step[6]) ? 3'd4 : 3'd0;
    flags_ce <= decode_ce;
    flags_ue <= decode_ue;
    flags_syndrome <= decode_syndrome;
    if (step[4]) begin
      strobe_ce <= strobe_decode_ce;
      strobe_flag_ue <= strobe_decode_ue;
      strobe_flag_syndrome <= strobe_syndrome;
    end
  end

  logic [3:0]      event_ce;
  logic [3:0]      event_ue;
  logic [3:0][7:0] event_syndrome;
  logic [2:0]      event_base;
  logic [1:0]      event_source;
  logic [1:0]      pick;
  logic            pick_ue;

  always_comb begin
    if (flags_valid) begin
      event_ce = flags_ce;
      event_ue = flags_ue;
      event_syndrome = flags_syndrome;
      event_base = flags_base;
      event_source = flags_source;
    end else begin
      event_ce = {3'd0, strobe_pending & strobe_ce};
      event_ue = {3'd0, strobe_pending & strobe_flag_ue};
      event_syndrome = {24'd0, strobe_flag_syndrome};
      event_base = 3'd0;
      event_source = SOURCE_STROBE;
    end
  end

  // uncorrectable first, then the lowest word
  always_comb begin
    pick = '0;
    pick_ue = |event_ue;
    for (int j = 3; j >= 0; j--) begin
      if (pick_ue ? event_ue[j] : event_ce[j]) begin
        pick = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_event_valid <= 1'b0;
    end else begin
      merge_event_valid <= |{event_ce, event_ue};
    end
  end

  always_ff @(posedge clk) begin
    merge_event_ce_count <= 3'(event_ce[0]) + 3'(event_ce[1]) + 3'(event_ce[2]) + 3'(event_ce[3]);
    merge_event_ue_count <= 3'(event_ue[0]) + 3'(event_ue[1]) + 3'(event_ue[2]) + 3'(event_ue[3]);
    merge_event_log <= {pick_ue, event_base + 3'(pick), event_syndrome[pick], event_source};
    merge_event_addr <= line_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_idle <= 1'b0;
    end else begin
      merge_idle <= ~busy & ~collecting & ~old_take & ~(|step) & ~flags_valid & ~strobe_pending;
    end
  end

endmodule
