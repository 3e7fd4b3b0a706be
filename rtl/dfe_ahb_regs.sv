module dfe_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        clk,
  input  logic        rst_n,

  output logic [2:0]  cfg_holdoff,
  output logic        cfg_bank_hint,

  output logic        inj_ecc_arm,
  output logic        inj_ecc_double,
  output logic [3:0]  inj_ecc_target,
  output logic [5:0]  inj_ecc_bit,
  input  logic        inj_ecc_fired,

  output logic        inj_lock_arm,
  output logic        inj_lock_persistent,
  output logic        inj_lock_target,
  output logic [5:0]  inj_lock_bit,
  input  logic        inj_lock_fired,

  input  logic        fault_lockstep,
  input  logic [5:0]  occupancy,

  output logic        bist_start,
  input  logic        bist_pending,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [19:0] bist_result,
  input  logic [11:0] bist_cycles,

  input  logic        read_event_valid,
  input  logic [2:0]  read_event_ce_count,
  input  logic [2:0]  read_event_ue_count,
  input  logic [13:0] read_event_log,
  input  logic [33:0] read_event_addr,

  input  logic        merge_event_valid,
  input  logic [2:0]  merge_event_ce_count,
  input  logic [2:0]  merge_event_ue_count,
  input  logic [13:0] merge_event_log,
  input  logic [33:0] merge_event_addr,

  output logic        fault_ecc_ce,
  output logic        fault_ecc_ue
);

  localparam logic [4:0] ID = 5'd0;
  localparam logic [4:0] CONFIG = 5'd1;
  localparam logic [4:0] STATUS = 5'd2;
  localparam logic [4:0] FAULT_CLEAR = 5'd3;
  localparam logic [4:0] ECC_CE_COUNT = 5'd4;
  localparam logic [4:0] ECC_UE_COUNT = 5'd5;
  localparam logic [4:0] ERR_ADDR_LO = 5'd6;
  localparam logic [4:0] ERR_ADDR_HI = 5'd7;
  localparam logic [4:0] ERR_INFO = 5'd8;
  localparam logic [4:0] INJECT_ECC = 5'd12;
  localparam logic [4:0] INJECT_LOCK = 5'd13;
  localparam logic [4:0] BIST_CTRL = 5'd16;
  localparam logic [4:0] BIST_STATUS = 5'd17;
  localparam logic [4:0] BIST_RESULT = 5'd18;
  localparam logic [4:0] BIST_CYCLES = 5'd19;

  localparam logic [31:0] ID_VALUE = 32'h0DFE_0100;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    A_IDLE,
    A_WAIT,
    A_TRANSFER,
    A_ERROR1,
    A_ERROR2
  } ahb_state_t;

  ahb_state_t  ahb_state;
  logic        transfer;
  logic        mapped;
  logic        legal;
  logic [4:0]  access_index;
  logic        access_write;

  logic        h_core_ready;
  logic        h_ready;
  logic        h_done;
  logic        h_error;

  logic        c_valid;
  logic [4:0]  c_addr;
  logic        c_write;
  logic [13:0] c_wdata;
  logic [31:0] c_rdata;
  logic        c_error;
  logic        write_access;
  logic        start_request;
  logic        start_refused;

  logic        read_valid;
  logic [2:0]  read_ce_count;
  logic [2:0]  read_ue_count;
  logic [13:0] read_log;
  logic [33:0] read_addr;
  logic        merge_valid;
  logic [2:0]  merge_ce_count;
  logic [2:0]  merge_ue_count;
  logic [13:0] merge_log;
  logic [33:0] merge_addr;

  logic        ce_flag;
  logic        ue_flag;
  logic [15:0] ce_count;
  logic [15:0] ue_count;
  logic [3:0]  ce_events;
  logic [3:0]  ue_events;
  logic [16:0] ce_sum;
  logic [16:0] ue_sum;
  logic        pick_merge;
  logic [13:0] chosen_log;
  logic [33:0] chosen_addr;
  logic        write_log;

  logic [33:0] log_addr;
  logic [13:0] log_info;
  logic        log_valid;

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);

  always_comb begin
    case (ahb_haddr[6:2])
      ID, CONFIG, STATUS, FAULT_CLEAR, ECC_CE_COUNT, ECC_UE_COUNT, ERR_ADDR_LO, ERR_ADDR_HI, ERR_INFO,
      INJECT_ECC, INJECT_LOCK, BIST_CTRL, BIST_STATUS, BIST_RESULT, BIST_CYCLES:
        mapped = ahb_haddr[11:7] == 5'd0;
      default:
        mapped = 1'b0;
    endcase
  end

  assign legal = mapped && ahb_haddr[1:0] == 2'b00 && ahb_hsize == 3'b010;

  // data phase
  always_ff @(posedge hclk) begin
    if (transfer && (ahb_state == A_IDLE || ahb_state == A_ERROR2)) begin
      access_index <= ahb_haddr[6:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_state <= A_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (ahb_state)
        A_IDLE, A_ERROR2: begin
          ahb_state <= A_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer && legal && h_core_ready) begin
            ahb_state <= A_WAIT;
            ahb_hreadyout <= 1'b0;
          end else if (transfer) begin
            ahb_state <= A_ERROR1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        A_WAIT: begin
          if (!h_core_ready) begin
            ahb_state <= A_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (h_ready) begin
            ahb_state <= A_TRANSFER;
          end
        end
        A_TRANSFER: begin
          if (h_done && h_error) begin
            ahb_state <= A_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (h_done) begin
            ahb_state <= A_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          ahb_state <= A_ERROR2;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  dfe_cdc #(
    .ADDR_WIDTH  (5),
    .WRITE_WIDTH (14),
    .READ_WIDTH  (32)
  ) u_cdc (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .h_core_ready (h_core_ready),
    .h_ready      (h_ready),
    .h_start      (ahb_state == A_WAIT),
    .h_addr       (access_index),
    .h_write      (access_write),
    .h_wdata      (ahb_hwdata[13:0]),
    .h_done       (h_done),
    .h_error      (h_error),
    .h_rdata      (ahb_hrdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .c_valid      (c_valid),
    .c_addr       (c_addr),
    .c_write      (c_write),
    .c_wdata      (c_wdata),
    .c_rdata      (c_rdata),
    .c_error      (c_error)
  );

  // core register access
  assign write_access = c_valid && c_write;
  assign start_request = write_access && c_addr == BIST_CTRL && c_wdata[0];
  assign start_refused = fault_lockstep || bist_pending || bist_busy;
  assign c_error = start_request && start_refused;

  always_comb begin
    c_rdata = 32'd0;
    case (c_addr)
      ID: c_rdata = ID_VALUE;
      CONFIG: c_rdata = {27'd0, cfg_bank_hint, 1'b0, cfg_holdoff};
      STATUS: c_rdata = {18'd0, occupancy, 1'b0, bist_fail, bist_done, bist_busy, bist_pending, ue_flag, ce_flag, fault_lockstep};
      ECC_CE_COUNT: c_rdata = {16'd0, ce_count};
      ECC_UE_COUNT: c_rdata = {16'd0, ue_count};
      ERR_ADDR_LO: c_rdata = log_addr[31:0];
      ERR_ADDR_HI: c_rdata = {30'd0, log_addr[33:32]};
      ERR_INFO: c_rdata = {log_valid, 16'd0, log_info[1:0], log_info[13], 1'b0, log_info[12:10], log_info[9:2]};
      INJECT_ECC: c_rdata = {18'd0, inj_ecc_bit, 2'd0, inj_ecc_target, inj_ecc_double, inj_ecc_arm};
      INJECT_LOCK: c_rdata = {22'd0, inj_lock_bit, 1'b0, inj_lock_target, inj_lock_persistent, inj_lock_arm};
      BIST_STATUS: c_rdata = {28'd0, bist_fail, bist_done, bist_busy, bist_pending};
      BIST_RESULT: c_rdata = {12'd0, bist_result};
      BIST_CYCLES: c_rdata = {20'd0, bist_cycles};
      default: c_rdata = 32'd0;
    endcase
  end

  // configuration and injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_holdoff <= 3'd3;
      cfg_bank_hint <= 1'b1;
      inj_ecc_arm <= 1'b0;
      inj_ecc_double <= 1'b0;
      inj_ecc_target <= 4'd0;
      inj_ecc_bit <= 6'd0;
      inj_lock_arm <= 1'b0;
      inj_lock_persistent <= 1'b0;
      inj_lock_target <= 1'b0;
      inj_lock_bit <= 6'd0;
      bist_start <= 1'b0;
    end else begin
      if (write_access && c_addr == CONFIG) begin
        cfg_holdoff <= c_wdata[2:0];
        cfg_bank_hint <= c_wdata[4];
      end

      if (write_access && c_addr == INJECT_ECC) begin
        inj_ecc_arm <= c_wdata[0];
        inj_ecc_double <= c_wdata[1];
        inj_ecc_target <= c_wdata[5:2];
        inj_ecc_bit <= c_wdata[13:8];
      end else if (inj_ecc_fired) begin
        inj_ecc_arm <= 1'b0;
      end

      if (write_access && c_addr == INJECT_LOCK) begin
        inj_lock_arm <= c_wdata[0];
        inj_lock_persistent <= c_wdata[1];
        inj_lock_target <= c_wdata[2];
        inj_lock_bit <= c_wdata[9:4];
      end else if (inj_lock_fired) begin
        inj_lock_arm <= 1'b0;
      end

      bist_start <= start_request && !start_refused;
    end
  end

  // ecc events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid <= read_event_valid;
      merge_valid <= merge_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ce_count <= read_event_ce_count;
    read_ue_count <= read_event_ue_count;
    read_log <= read_event_log;
    read_addr <= read_event_addr;
    merge_ce_count <= merge_event_ce_count;
    merge_ue_count <= merge_event_ue_count;
    merge_log <= merge_event_log;
    merge_addr <= merge_event_addr;
  end

  assign ce_events = (read_valid ? {1'b0, read_ce_count} : 4'd0) + (merge_valid ? {1'b0, merge_ce_count} : 4'd0);
  assign ue_events = (read_valid ? {1'b0, read_ue_count} : 4'd0) + (merge_valid ? {1'b0, merge_ue_count} : 4'd0);
  assign ce_sum = {1'b0, ce_count} + {13'd0, ce_events};
  assign ue_sum = {1'b0, ue_count} + {13'd0, ue_events};

  // uncorrectable first, then the read path
  assign pick_merge = merge_valid && (!read_valid || (merge_log[13] && !read_log[13]));
  assign chosen_log = pick_merge ? merge_log : read_log;
  assign chosen_addr = pick_merge ? merge_addr : read_addr;
  assign write_log = (read_valid || merge_valid) && (chosen_log[13] || !ue_flag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_flag <= 1'b0;
      ue_flag <= 1'b0;
      ce_count <= 16'd0;
      ue_count <= 16'd0;
      log_valid <= 1'b0;
      log_info <= 14'd0;
      log_addr <= 34'd0;
      fault_ecc_ce <= 1'b0;
      fault_ecc_ue <= 1'b0;
    end else begin
      if (ce_events != 4'd0)
        ce_flag <= 1'b1;
      else if (write_access && c_addr == FAULT_CLEAR && c_wdata[1])
        ce_flag <= 1'b0;

      if (ue_events != 4'd0)
        ue_flag <= 1'b1;
      else if (write_access && c_addr == FAULT_CLEAR && c_wdata[2])
        ue_flag <= 1'b0;

      ce_count <= ce_sum[16] ? 16'hFFFF : ce_sum[15:0];
      ue_count <= ue_sum[16] ? 16'hFFFF : ue_sum[15:0];

      if (write_log) begin
        log_valid <= 1'b1;
        log_info <= chosen_log;
        log_addr <= chosen_addr;
      end

      fault_ecc_ce <= ce_flag;
      fault_ecc_ue <= ue_flag;
    end
  end

endmodule
