// SEC-DED encoder of 120 data bits into a 128-bit codeword.
module secded128_encoder (
  input  logic [119:0] data,
  output logic [127:0] codeword   // {overall parity, check[6:0], data}
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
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

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 120; i++) begin
      check = check ^ ({7{data[i]}} & POSITIONS[7*i +: 7]);
    end
  end

  assign codeword = {^{check, data}, check, data};

endmodule
