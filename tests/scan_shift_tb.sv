`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 8192;

  // CLOCKS
  // Both clocks shift at 100 MHz in phase, as in the shift mode constraints.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // PORTS
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         west0_ready;
  logic         west1_ready;
  logic         rsp0_valid;
  logic [127:0] rsp0_data;
  logic         rsp1_valid;
  logic [127:0] rsp1_data;
  logic         mem_rd_valid;
  logic [38:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_wr_valid;
  logic [1:0]   mem_wr_cmd;
  logic [38:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic [7:0]   mem_wr_epoch;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         ahb_irq;

  windlass dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .hclk              (hclk),
    .hresetn           (1'b1),
    .west0_valid       (1'b0),
    .west0_ready       (west0_ready),
    .west0_data        (256'h0),
    .west1_valid       (1'b0),
    .west1_ready       (west1_ready),
    .west1_data        (256'h0),
    .rsp0_valid        (rsp0_valid),
    .rsp0_ready        (1'b0),
    .rsp0_data         (rsp0_data),
    .rsp1_valid        (rsp1_valid),
    .rsp1_ready        (1'b0),
    .rsp1_data         (rsp1_data),
    .mem_rd_valid      (mem_rd_valid),
    .mem_rd_ready      (1'b0),
    .mem_rd_addr       (mem_rd_addr),
    .mem_rd_id         (mem_rd_id),
    .mem_fill_valid    (1'b0),
    .mem_fill_id       (5'h0),
    .mem_fill_data     (256'h0),
    .mem_wr_valid      (mem_wr_valid),
    .mem_wr_ready      (1'b0),
    .mem_wr_cmd        (mem_wr_cmd),
    .mem_wr_addr       (mem_wr_addr),
    .mem_wr_data       (mem_wr_data),
    .mem_wr_epoch      (mem_wr_epoch),
    .mem_durable_valid (1'b0),
    .mem_durable_epoch (8'h0),
    .ahb_sel           (1'b0),
    .ahb_addr          (12'h0),
    .ahb_trans         (2'b00),
    .ahb_write         (1'b0),
    .ahb_size          (3'd2),
    .ahb_wdata         (32'h0),
    .ahb_rdata         (ahb_rdata),
    .ahb_ready         (1'b1),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_irq           (ahb_irq),
    .pl_fail           (1'b0),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT
  // The bench drives scan_in and samples scan_out on the falling edge. A bit
  // driven at cycle t leaves a chain of length L at cycle t + L, inverted once
  // for each SDFH stage, since each flop passes QN to the next.
  bit in_bits [CHAINS][MAX_CYCLES];
  bit out_bits [CHAINS][MAX_CYCLES];
  int flops;
  int longest;
  int cycles;

  initial begin
    int lengths [CHAINS];
    int expected [CHAINS];
    int sorted [CHAINS];
    int found;
    int total;
    int errors;

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("FAIL: give the number of scan flops as +flops=N");
      $finish;
    end
    longest = (flops + CHAINS - 1) / CHAINS;
    cycles = 2 * longest + 32 + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][t] = scan_out[c];
        in_bits[c][t] = 1'($urandom);
        scan_in[c] = in_bits[c][t];
      end
    end

    // LENGTHS
    // The length of a chain is the one delay at which every bit of the last
    // window comes out as it went in.
    errors = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      found = 0;
      lengths[c] = 0;
      for (int length = 1; length <= cycles - WINDOW; length++) begin
        bit agrees;
        agrees = 1;
        for (int t = cycles - WINDOW; t < cycles && agrees; t++) begin
          agrees = out_bits[c][t] == (in_bits[c][t - length] ^ length[0]);
        end
        if (agrees) begin
          found++;
          lengths[c] = length;
        end
      end
      if (found != 1) begin
        $display("chain %0d: %s", c, found == 0 ? "no delay reproduces the pattern, the chain is broken"
                                                : "several delays reproduce the pattern");
        errors++;
      end else begin
        $display("chain %0d: %0d flops", c, lengths[c]);
        total += lengths[c];
      end
    end

    // BALANCE
    // The chains must hold every scan flop once, in lengths that differ by one
    // at most.
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = flops / CHAINS + (c < flops % CHAINS ? 1 : 0);
      sorted[c] = lengths[c];
    end
    sorted.rsort();
    for (int c = 0; c < CHAINS; c++) begin
      if (sorted[c] != expected[c]) begin
        $display("chain lengths are not %0d flops in 32 balanced chains", flops);
        errors++;
        break;
      end
    end
    if (total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
    end

    if (errors == 0) begin
      $display("PASS: %0d chains shift %0d flops, %0d to %0d a chain", CHAINS, total, sorted[CHAINS-1], sorted[0]);
    end else begin
      $display("FAIL: %0d chain faults over %0d scan flops", errors, flops);
    end
    $finish;
  end

endmodule
