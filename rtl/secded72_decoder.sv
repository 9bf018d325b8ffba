// Syndrome decode and single-bit correction of a (72,64) Hsiao code word.
module secded72_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic [7:0]  syndrome,
  input  logic [7:0]  stored_syndrome,   // registered syndrome of the word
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
  logic [63:0] flip;
  logic [63:0] stored_match;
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
  // The class is taken from the syndrome once registered, because the column
  // match and its OR do not fit behind the syndrome in one cycle.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      stored_match[j] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        stored_match[j] = stored_match[j] & (stored_syndrome[k] == ROW[k][j]);
      end
    end
  end

  assign check_bit_error = stored_syndrome != 8'd0 && (stored_syndrome & (stored_syndrome - 8'd1)) == 8'd0;
  assign corrected = (|stored_match) | check_bit_error;
  assign uncorrectable = (stored_syndrome != 8'd0) & ~corrected;

endmodule
