module dfe_rbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             fill_valid,
  input  logic             fill_last,
  input  logic [6:0]       fill_line,
  input  logic [255:0]     fill_data,
  input  logic [31:0]      fill_check,
  output logic             fill_done,

  output logic             read_slot_high,
  input  logic             read_valid,
  input  logic             read_high,
  input  logic [6:0]       read_line,

  output logic             beat0_valid,
  output logic [255:0]     beat0_data,
  output logic [31:0]      beat0_check,
  output logic             beat1_valid,
  output logic [255:0]     beat1_data,
  output logic [31:0]      beat1_check,

  input  logic             bist_clk,
  input  logic [4:0][11:0] collar_bus,
  output logic [8:0]       collar_fail
);

  localparam int MACROS = 9;
  localparam int CHECK = 8;

  // slot phase
  // group A (data0-3 and check) writes while phase is low and reads while it
  // is high, group B (data4-7) the reverse
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign read_slot_high = phase;

  // beat alignment
  logic         direct;
  logic         skid_valid;
  logic         skid_last;
  logic [6:0]   skid_line;
  logic [255:0] skid_data;
  logic [31:0]  skid_check;
  logic         write_valid;
  logic         write_last;
  logic [6:0]   write_line;
  logic [255:0] write_data;
  logic [31:0]  write_check;

  // beat 0 passes straight through ahead of a group-A write slot and beat 1
  // ahead of a group-B one, any other beat waits a cycle in the skid
  assign direct = fill_valid && (fill_last == ~phase);

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= fill_valid && !direct;
  end

  always_ff @(posedge clk) begin
    if (fill_valid && !direct) begin
      skid_last <= fill_last;
      skid_line <= fill_line;
      skid_data <= fill_data;
      skid_check <= fill_check;
    end
  end

  assign write_valid = skid_valid || direct;
  assign write_last = skid_valid ? skid_last : fill_last;
  assign write_line = skid_valid ? skid_line : fill_line;
  assign write_data = skid_valid ? skid_data : fill_data;
  assign write_check = skid_valid ? skid_check : fill_check;

  // data launch, shared by the two macros of a lane
  logic [255:0] launch_data;

  always_ff @(posedge clk) begin
    if (write_valid)
      launch_data <= write_data;
  end

  // check word, written one slot after beat 1
  logic [31:0] check_low;
  logic [63:0] launch_check;
  logic        check_pending;
  logic [6:0]  check_line;

  always_ff @(posedge clk) begin
    if (write_valid && !write_last)
      check_low <= write_check;
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_last) begin
      launch_check <= {write_check, check_low};
      check_line <= write_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_pending <= 1'b0;
    else
      check_pending <= write_valid && write_last;
  end

  // address and control launch, one set per macro
  logic [MACROS-1:0] launch_ce;
  logic [MACROS-1:0] launch_we;
  logic [6:0]        launch_addr [MACROS];
  logic [MACROS-1:0] next_ce;
  logic [MACROS-1:0] next_we;
  logic [6:0]        next_addr [MACROS];
  logic              read_low_now;
  logic              read_high_now;

  assign read_low_now = read_valid && !read_high && !phase;
  assign read_high_now = read_valid && read_high && phase;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_ce[m] = read_low_now || (write_valid && !write_last);
      next_we[m] = !read_low_now;
      next_addr[m] = read_low_now ? read_line : write_line;
    end
    for (int m = 4; m < 8; m++) begin
      next_ce[m] = read_high_now || (write_valid && write_last);
      next_we[m] = !read_high_now;
      next_addr[m] = read_high_now ? read_line : write_line;
    end
    next_ce[CHECK] = read_low_now || check_pending;
    next_we[CHECK] = !read_low_now;
    next_addr[CHECK] = read_low_now ? read_line : check_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ce <= '0;
      launch_we <= '0;
    end else begin
      launch_ce <= next_ce;
      launch_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      launch_addr[m] <= next_addr[m];
    end
  end

  // macros and collars
  logic [63:0]       read_data [MACROS];
  logic [63:0]       macro_wdata [MACROS];
  logic [MACROS-1:0] collar_sel;
  logic [MACROS-1:0] collar_ce;
  logic [MACROS-1:0] collar_we;
  logic [6:0]        collar_addr [MACROS];
  logic [63:0]       collar_wdata [MACROS];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_wdata[m] = launch_data[64 * (m % 4) +: 64];
    end
    macro_wdata[CHECK] = launch_check;
  end

  dfe_sram_128x64 u_rbuf_data0 (
    .clk        (clk),
    .sel        (collar_sel[0]),
    .func_ce    (launch_ce[0]),
    .func_we    (launch_we[0]),
    .func_addr  (launch_addr[0]),
    .func_wdata (macro_wdata[0]),
    .bist_ce    (collar_ce[0]),
    .bist_we    (collar_we[0]),
    .bist_addr  (collar_addr[0]),
    .bist_wdata (collar_wdata[0]),
    .rdata      (read_data[0])
  );

  dfe_sram_128x64 u_rbuf_data1 (
    .clk        (clk),
    .sel        (collar_sel[1]),
    .func_ce    (launch_ce[1]),
    .func_we    (launch_we[1]),
    .func_addr  (launch_addr[1]),
    .func_wdata (macro_wdata[1]),
    .bist_ce    (collar_ce[1]),
    .bist_we    (collar_we[1]),
    .bist_addr  (collar_addr[1]),
    .bist_wdata (collar_wdata[1]),
    .rdata      (read_data[1])
  );

  dfe_sram_128x64 u_rbuf_data2 (
    .clk        (clk),
    .sel        (collar_sel[2]),
    .func_ce    (launch_ce[2]),
    .func_we    (launch_we[2]),
    .func_addr  (launch_addr[2]),
    .func_wdata (macro_wdata[2]),
    .bist_ce    (collar_ce[2]),
    .bist_we    (collar_we[2]),
    .bist_addr  (collar_addr[2]),
    .bist_wdata (collar_wdata[2]),
    .rdata      (read_data[2])
  );

  dfe_sram_128x64 u_rbuf_data3 (
    .clk        (clk),
    .sel        (collar_sel[3]),
    .func_ce    (launch_ce[3]),
    .func_we    (launch_we[3]),
    .func_addr  (launch_addr[3]),
    .func_wdata (macro_wdata[3]),
    .bist_ce    (collar_ce[3]),
    .bist_we    (collar_we[3]),
    .bist_addr  (collar_addr[3]),
    .bist_wdata (collar_wdata[3]),
    .rdata      (read_data[3])
  );

  dfe_sram_128x64 u_rbuf_data4 (
    .clk        (clk),
    .sel        (collar_sel[4]),
    .func_ce    (launch_ce[4]),
    .func_we    (launch_we[4]),
    .func_addr  (launch_addr[4]),
    .func_wdata (macro_wdata[4]),
    .bist_ce    (collar_ce[4]),
    .bist_we    (collar_we[4]),
    .bist_addr  (collar_addr[4]),
    .bist_wdata (collar_wdata[4]),
    .rdata      (read_data[4])
  );

  dfe_sram_128x64 u_rbuf_data5 (
    .clk        (clk),
    .sel        (collar_sel[5]),
    .func_ce    (launch_ce[5]),
    .func_we    (launch_we[5]),
    .func_addr  (launch_addr[5]),
    .func_wdata (macro_wdata[5]),
    .bist_ce    (collar_ce[5]),
    .bist_we    (collar_we[5]),
    .bist_addr  (collar_addr[5]),
    .bist_wdata (collar_wdata[5]),
    .rdata      (read_data[5])
  );

  dfe_sram_128x64 u_rbuf_data6 (
    .clk        (clk),
    .sel        (collar_sel[6]),
    .func_ce    (launch_ce[6]),
    .func_we    (launch_we[6]),
    .func_addr  (launch_addr[6]),
    .func_wdata (macro_wdata[6]),
    .bist_ce    (collar_ce[6]),
    .bist_we    (collar_we[6]),
    .bist_addr  (collar_addr[6]),
    .bist_wdata (collar_wdata[6]),
    .rdata      (read_data[6])
  );

  dfe_sram_128x64 u_rbuf_data7 (
    .clk        (clk),
    .sel        (collar_sel[7]),
    .func_ce    (launch_ce[7]),
    .func_we    (launch_we[7]),
    .func_addr  (launch_addr[7]),
    .func_wdata (macro_wdata[7]),
    .bist_ce    (collar_ce[7]),
    .bist_we    (collar_we[7]),
    .bist_addr  (collar_addr[7]),
    .bist_wdata (collar_wdata[7]),
    .rdata      (read_data[7])
  );

  dfe_sram_128x64 u_rbuf_check (
    .clk        (clk),
    .sel        (collar_sel[CHECK]),
    .func_ce    (launch_ce[CHECK]),
    .func_we    (launch_we[CHECK]),
    .func_addr  (launch_addr[CHECK]),
    .func_wdata (macro_wdata[CHECK]),
    .bist_ce    (collar_ce[CHECK]),
    .bist_we    (collar_we[CHECK]),
    .bist_addr  (collar_addr[CHECK]),
    .bist_wdata (collar_wdata[CHECK]),
    .rdata      (read_data[CHECK])
  );

  // columns from west to east: lane 0, lane 1, check, lane 2, lane 3
  for (genvar m = 0; m < MACROS; m++) begin : g_collar
    localparam int LANE = m % 4;
    localparam int COLUMN = m == CHECK ? 2 : (LANE < 2 ? LANE : LANE + 1);

    dfe_mbist_collar u_collar (
      .clk        (bist_clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .bus        (collar_bus[COLUMN]),
      .rd_data    (read_data[m]),
      .sel        (collar_sel[m]),
      .bist_ce    (collar_ce[m]),
      .bist_we    (collar_we[m]),
      .bist_addr  (collar_addr[m]),
      .bist_wdata (collar_wdata[m]),
      .fail       (collar_fail[m])
    );
  end

  // read data capture in the band
  logic read_low_out;
  logic read_high_out;
  logic [63:0] capture_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low_out <= 1'b0;
      read_high_out <= 1'b0;
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
    end else begin
      read_low_out <= launch_ce[0] && !launch_we[0];
      read_high_out <= launch_ce[4] && !launch_we[4];
      beat0_valid <= read_low_out;
      beat1_valid <= read_high_out;
    end
  end

  always_ff @(posedge clk) begin
    if (read_low_out) begin
      for (int m = 0; m < 4; m++) begin
        beat0_data[64 * m +: 64] <= read_data[m];
      end
      capture_check <= read_data[CHECK];
    end
  end

  // the high check bytes are kept with beat 1, because the next line's
  // beat 0 can replace capture_check while beat 1 still waits
  always_ff @(posedge clk) begin
    if (read_high_out) begin
      for (int m = 0; m < 4; m++) begin
        beat1_data[64 * m +: 64] <= read_data[m + 4];
      end
      beat1_check <= capture_check[63:32];
    end
  end

  assign beat0_check = capture_check[31:0];

  // line written once its check word is at the pins
  assign fill_done = launch_ce[CHECK] && launch_we[CHECK];

endmodule
