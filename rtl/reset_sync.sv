// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      held <= 1'b0;
    end else begin
      stage <= 1'b1;
      held <= stage;
    end
  end

  // Scan shift drives the reset straight from the pin, so that the
  // synchronizer flops need not be on a chain.
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
