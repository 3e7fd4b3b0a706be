module dfe_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [11:0] bus,
  input  logic [63:0] rd_data,

  output logic        sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [6:0]  bist_addr,
  output logic [63:0] bist_wdata,
  output logic        fail
);

  logic select;
  logic data;
  logic compare;
  logic expect_one;
  logic mismatch;

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      select <= bus[11];
      bist_ce <= bus[9];
      bist_we <= bus[8];
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= bus[6:0];
    data <= bus[7];
  end

  // scan mode keeps the pins functional
  assign sel = select & ~scan_mode;
  assign bist_wdata = {64{data}};

  // compare after the read edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare <= 1'b0;
    else
      compare <= bist_ce & ~bist_we;
  end

  always_ff @(posedge clk)
    expect_one <= data;

  assign mismatch = compare & (rd_data != {64{expect_one}});

  // sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (bus[10])
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
