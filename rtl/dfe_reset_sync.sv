module dfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    stable <= meta;
  end

  // no scan bypass: synthesis maps a bypass mux in a hazard-free form whose extra
  // term lets rst_n reach register logic even with scan_mode low, and both
  // stages are scan flops, so the chains control the core reset in test
  assign rst_sync_n = stable;

endmodule
