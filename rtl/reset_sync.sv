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
  // synchronizer flops need not be on a chain. The bypass is built from kit
  // cells: synthesized, it gained a consensus term through which the pin
  // still reached every register with test_mode held at 0.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (held),
    .Y  (rst_n_out)
  );

endmodule
