module dfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    stable <= meta;
  end

  // scan takes the reset straight from the port
  assign rst_sync_n = scan_mode ? rst_n : stable;

endmodule
