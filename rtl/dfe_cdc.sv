module dfe_cdc #(
  parameter int ADDR_WIDTH = 5,
  parameter int WRITE_WIDTH = 32,
  parameter int READ_WIDTH = 32
) (
  input  logic                  hclk,
  input  logic                  hresetn,
  output logic                  h_core_ready,
  output logic                  h_ready,
  input  logic                  h_start,
  input  logic [ADDR_WIDTH-1:0] h_addr,
  input  logic                  h_write,
  input  logic [WRITE_WIDTH-1:0] h_wdata,
  output logic                  h_done,
  output logic                  h_error,
  output logic [READ_WIDTH-1:0] h_rdata,

  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  c_valid,
  output logic [ADDR_WIDTH-1:0] c_addr,
  output logic                  c_write,
  output logic [WRITE_WIDTH-1:0] c_wdata,
  input  logic [READ_WIDTH-1:0] c_rdata,
  input  logic                  c_error
);

  typedef enum logic [1:0] {
    H_RECOVER,
    H_IDLE,
    H_REQUEST
  } h_state_t;

  h_state_t              h_state;
  logic [2:0]            h_settle;
  logic                  request;
  logic [ADDR_WIDTH-1:0] held_addr;
  logic                  held_write;
  logic [WRITE_WIDTH-1:0] held_wdata;
  logic                  ack_seen;

  logic                  fabric_ready;
  logic                  c_end_ready;
  logic                  request_seen;
  logic [1:0]            c_settle;
  logic                  request_low_seen;
  logic                  capture;
  logic                  ack;
  logic [READ_WIDTH-1:0] response_data;
  logic                  response_error;

  // reset copies
  dfe_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (h_core_ready)
  );

  dfe_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_ready)
  );

  // handshake synchronizers
  dfe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  dfe_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // hclk end
  assign h_ready = h_state == H_IDLE && h_core_ready && !ack_seen;

  // wait eight cycles after a reset or an abort because an older acknowledge can still be on its way back
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      h_state <= H_RECOVER;
      h_settle <= 3'd0;
      request <= 1'b0;
      h_done <= 1'b0;
    end else begin
      h_done <= 1'b0;
      case (h_state)
        H_RECOVER: begin
          h_settle <= h_settle + 3'd1;
          if (h_settle == 3'd7)
            h_state <= H_IDLE;
        end
        H_IDLE: begin
          if (h_start && h_ready) begin
            request <= 1'b1;
            h_state <= H_REQUEST;
          end
        end
        default: begin
          if (!h_core_ready) begin
            request <= 1'b0;
            h_done <= 1'b1;
            h_settle <= 3'd0;
            h_state <= H_RECOVER;
          end else if (ack_seen) begin
            request <= 1'b0;
            h_done <= 1'b1;
            h_state <= H_IDLE;
          end
        end
      endcase
    end
  end

  // held request, no reset
  always_ff @(posedge hclk) begin
    if (h_start && h_ready && hresetn) begin
      held_addr <= h_addr;
      held_write <= h_write;
      held_wdata <= h_wdata;
    end
  end

  // response capture, qualified by ack_seen
  always_ff @(posedge hclk) begin
    if (h_state == H_REQUEST) begin
      if (!h_core_ready)
        h_error <= 1'b1;
      else if (ack_seen)
        h_error <= response_error;
      if (ack_seen)
        h_rdata <= response_data;
    end
  end

  // clk end
  assign c_end_ready = rst_n && fabric_ready;
  assign capture = c_end_ready && request_seen && !ack && !c_valid && request_low_seen;

  // a request seen within three cycles of a reset was sent before it and gets an error without effect
  always_ff @(posedge clk) begin
    if (!c_end_ready) begin
      c_settle <= 2'd0;
      request_low_seen <= 1'b0;
    end else begin
      if (c_settle != 2'd3)
        c_settle <= c_settle + 2'd1;
      if (c_settle == 2'd3 && !request_seen)
        request_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!c_end_ready) begin
      c_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      c_valid <= capture;
      if (c_valid || (request_seen && !request_low_seen))
        ack <= 1'b1;
      else if (!request_seen)
        ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      c_addr <= held_addr;
      c_write <= held_write;
      c_wdata <= held_wdata;
    end
  end

  // response registers, no reset
  always_ff @(posedge clk) begin
    if (c_end_ready && c_valid) begin
      response_data <= c_rdata;
      response_error <= c_error;
    end else if (c_end_ready && request_seen && !request_low_seen && !ack) begin
      response_error <= 1'b1;
    end
  end

endmodule
