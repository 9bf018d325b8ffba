// Syndrome decode and single-bit correction of a (72,64) Hsiao code word.
module secded72_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Must match the rows in secded72_encoder.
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

  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  secded72_encoder u_encoder (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // DATA BIT MATCH
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        flip[j] = flip[j] & (syndrome[k] == ROW[k][j]);
      end
    end
  end

  assign data_out = data ^ flip;

  // ERROR CLASS
  assign check_bit_error = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
