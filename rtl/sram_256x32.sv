// Wrapper of one 256x32 macro with its clock gate and BIST access.
module sram_256x32
  import windlass_pkg::*;
(
  input  logic          clk,
  input  logic          test_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [32-1:0] wdata,
  output logic [32-1:0] rdata,
  input  bist_t         bist,
  output logic          bist_fail
);

  logic                 macro_ce;
  logic                 macro_we;
  logic [7:0]           macro_addr;
  logic [32-1:0]   macro_wdata;
  logic                 gclk;
  logic                 check_q;
  logic                 expect_q;
  logic                 fail_q;

  // BIST MUX
  assign macro_ce = bist.enable ? (bist.check | bist.write) : ce;
  assign macro_we = bist.enable ? bist.write : we;
  assign macro_addr = bist.enable ? bist.addr : addr;
  assign macro_wdata = bist.enable ? {32{bist.pattern}} : wdata;

  // The macro clock runs only in cycles that read or write, because the
  // macro's clock pin draws its full energy on every edge.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (macro_ce),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gclk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    check_q <= bist.enable & bist.check & ~bist.write;
    expect_q <= bist.pattern;
  end

  always_ff @(posedge clk) begin
    if (bist.clear) begin
      fail_q <= 1'b0;
    end else if (check_q && rdata != {32{expect_q}}) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
