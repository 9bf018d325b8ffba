// Check bits of a (72,64) Hsiao SEC-DED code word.
module secded72_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Rows of the parity-check matrix. Every column has odd weight and every
  // row covers 26 data bits, so each check bit is a 26-input parity tree.
  localparam logic [63:0] ROW [8] = '{
    64'hF1000000001FFFFF,
    64'hE300000FFFE0003F,
    64'hC7003FF003E007C1,
    64'h8F0FC0F03C207842,
    64'h1F71C711C4438884,
    64'h3EB65926488C9108,
    64'h7CDAAA4A91152210,
    64'hF8ED348D221A4420
  };

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check[k] = ^(data & ROW[k]);
    end
  end

endmodule
