module dfe_sram_128x64 (
  input  logic        clk,
  input  logic        sel,

  input  logic        func_ce,
  input  logic        func_we,
  input  logic [6:0]  func_addr,
  input  logic [63:0] func_wdata,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // collar mux
  assign macro_ce = sel ? bist_ce : func_ce;
  assign macro_we = sel ? bist_we : func_we;
  assign macro_addr = sel ? bist_addr : func_addr;
  assign macro_wdata = sel ? bist_wdata : func_wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
