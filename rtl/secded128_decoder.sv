// SEC-DED decoder of a 128-bit codeword into 120 corrected data bits.
module secded128_decoder (
  input  logic         clk,
  input  logic [127:0] codeword,       // held for the cycle after it is checked
  output logic [119:0] data,           // corrected, one cycle after the codeword
  output logic         corrected,
  output logic         uncorrectable
);

  function automatic logic [7*120-1:0] position_table();
    logic [7*120-1:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[7*index +: 7] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [7*120-1:0] POSITIONS = position_table();

  logic [6:0] syndrome;
  logic       parity_error;
  logic [6:0] syndrome_q;
  logic       parity_error_q;

  // SYNDROME
  always_comb begin
    syndrome = codeword[126:120];
    for (int i = 0; i < 120; i++) begin
      syndrome = syndrome ^ ({7{codeword[i]}} & POSITIONS[7*i +: 7]);
    end
  end

  assign parity_error = ^codeword;

  // The syndrome is registered because the check and the correction do not
  // fit one cycle together.
  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    parity_error_q <= parity_error;
  end

  // CORRECTION
  // An odd number of flipped bits with a zero syndrome is the parity bit
  // itself, so the data passes unchanged.
  always_comb begin
    for (int i = 0; i < 120; i++) begin
      data[i] = codeword[i] ^ (parity_error_q && syndrome_q == POSITIONS[7*i +: 7]);
    end
  end

  assign corrected = parity_error_q;
  assign uncorrectable = !parity_error_q && syndrome_q != 7'd0;

endmodule
