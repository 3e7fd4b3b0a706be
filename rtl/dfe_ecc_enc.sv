module dfe_ecc_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // data bits that each check bit covers
  function automatic logic [6:0][63:0] coverage_masks();
    logic [6:0][63:0] masks;
    int position;
    masks = '0;
    position = 2;
    for (int i = 0; i < 64; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      for (int k = 0; k < 7; k++) begin
        masks[k][i] = position[k];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] MASK = coverage_masks();

  logic [6:0] hamming;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      hamming[k] = ^(data & MASK[k]);
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
