module dfe_ecc_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic [7:0]  syndrome,
  output logic        ce,
  output logic        ue
);

  // codeword position of each data bit
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int position;
    position = 2;
    for (int i = 0; i < 64; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      positions[i] = 7'(position);
    end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITION = data_positions();

  logic [6:0] position;
  logic       parity;

  // syndrome
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      logic sum;
      sum = check[k];
      for (int i = 0; i < 64; i++) begin
        sum = sum ^ (data[i] & POSITION[i][k]);
      end
      position[k] = sum;
    end
  end

  assign parity = ^{data, check};
  assign syndrome = {parity, position};

  // single error correction
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data_out[i] = data[i] ^ (parity && position == POSITION[i]);
    end
  end

  // positions 72 to 127 lie outside the codeword
  assign ce = parity && position < 7'd72;
  assign ue = (parity && position >= 7'd72) || (!parity && position != 7'd0);

endmodule
