`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 3;
  localparam int RUN_CYCLES = 3600;
  localparam int FILL_LATENCY = 20;
  localparam int BARRIER_LATENCY = 30;
  localparam int ERROR_LIMIT = 10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic         west0_valid = 1'b0;
  logic         west0_ready;
  logic [255:0] west0_data = '0;
  logic         west1_valid = 1'b0;
  logic         west1_ready;
  logic [255:0] west1_data = '0;
  logic         rsp0_valid;
  logic         rsp0_ready = 1'b0;
  logic [127:0] rsp0_data;
  logic         rsp1_valid;
  logic         rsp1_ready = 1'b0;
  logic [127:0] rsp1_data;
  logic         mem_rd_valid;
  logic         mem_rd_ready = 1'b1;
  logic [38:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_fill_valid = 1'b0;
  logic [4:0]   mem_fill_id = '0;
  logic [255:0] mem_fill_data = '0;
  logic         mem_wr_valid;
  logic         mem_wr_ready = 1'b1;
  logic [1:0]   mem_wr_cmd;
  logic [38:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic [7:0]   mem_wr_epoch;
  logic         mem_durable_valid = 1'b0;
  logic [7:0]   mem_durable_epoch = '0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         ahb_irq;
  logic [31:0]  scan_out;

  // The engine is the only slave on its bus
  wire ahb_ready = ahb_readyout;

  windlass dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .west0_valid       (west0_valid),
    .west0_ready       (west0_ready),
    .west0_data        (west0_data),
    .west1_valid       (west1_valid),
    .west1_ready       (west1_ready),
    .west1_data        (west1_data),
    .rsp0_valid        (rsp0_valid),
    .rsp0_ready        (rsp0_ready),
    .rsp0_data         (rsp0_data),
    .rsp1_valid        (rsp1_valid),
    .rsp1_ready        (rsp1_ready),
    .rsp1_data         (rsp1_data),
    .mem_rd_valid      (mem_rd_valid),
    .mem_rd_ready      (mem_rd_ready),
    .mem_rd_addr       (mem_rd_addr),
    .mem_rd_id         (mem_rd_id),
    .mem_fill_valid    (mem_fill_valid),
    .mem_fill_id       (mem_fill_id),
    .mem_fill_data     (mem_fill_data),
    .mem_wr_valid      (mem_wr_valid),
    .mem_wr_ready      (mem_wr_ready),
    .mem_wr_cmd        (mem_wr_cmd),
    .mem_wr_addr       (mem_wr_addr),
    .mem_wr_data       (mem_wr_data),
    .mem_wr_epoch      (mem_wr_epoch),
    .mem_durable_valid (mem_durable_valid),
    .mem_durable_epoch (mem_durable_epoch),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_rdata         (ahb_rdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_irq           (ahb_irq),
    .pl_fail           (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (32'h0),
    .scan_out          (scan_out)
  );

  // X MONITORS
  // Outputs are judged from a few edges after each reset has risen, once the
  // reset synchronizers have released.
  bit core_judged = 0;
  bit fabric_judged = 0;
  int errors = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  int command_checks = 0;
  int unknown_cycles [string];

  function automatic void unknown(string name, string value);
    errors++;
    unknown_cycles[name]++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s is unknown at %0t, cycle %0d: %s", name, $realtime, cycle, value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_judged) begin
      core_checks++;
      if ($isunknown(west0_ready)) unknown("west0_ready", $sformatf("%b", west0_ready));
      if ($isunknown(west1_ready)) unknown("west1_ready", $sformatf("%b", west1_ready));
      if ($isunknown(rsp0_valid)) unknown("rsp0_valid", $sformatf("%b", rsp0_valid));
      if ($isunknown(rsp1_valid)) unknown("rsp1_valid", $sformatf("%b", rsp1_valid));
      if ($isunknown(mem_rd_valid)) unknown("mem_rd_valid", $sformatf("%b", mem_rd_valid));
      if ($isunknown(mem_wr_valid)) unknown("mem_wr_valid", $sformatf("%b", mem_wr_valid));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
      if (mem_wr_valid === 1'b1) begin
        command_checks++;
        if ($isunknown(mem_wr_cmd)) unknown("mem_wr_cmd", $sformatf("%b", mem_wr_cmd));
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_judged) begin
      fabric_checks++;
      if ($isunknown(ahb_readyout)) unknown("ahb_readyout", $sformatf("%b", ahb_readyout));
      if ($isunknown(ahb_resp)) unknown("ahb_resp", $sformatf("%b", ahb_resp));
      if ($isunknown(ahb_irq)) unknown("ahb_irq", $sformatf("%b", ahb_irq));
    end
  end

  // HOST MEMORY
  // Every fill request and barrier is answered after a fixed latency, at most
  // one of each a cycle. The bench samples and drives on the falling edge, so
  // that gate models that switch at the rising edge cannot race it.
  int          fill_due[$];
  logic [4:0]  fill_ids[$];
  logic [38:0] fill_lines[$];
  int          barrier_due[$];
  logic [7:0]  barrier_epochs[$];
  int          fills = 0;
  int          writes = 0;
  int          barriers = 0;
  int          discards = 0;
  int          acknowledges = 0;

  always @(negedge clk) begin
    mem_fill_valid <= 1'b0;
    mem_durable_valid <= 1'b0;
    if (core_judged && mem_rd_valid === 1'b1 && mem_rd_ready) begin
      fill_due.push_back(cycle + FILL_LATENCY);
      fill_ids.push_back(mem_rd_id);
      fill_lines.push_back(mem_rd_addr);
    end
    if (core_judged && mem_wr_valid === 1'b1 && mem_wr_ready) begin
      case (mem_wr_cmd)
        2'd0: writes++;
        2'd1: begin
          barriers++;
          barrier_due.push_back(cycle + BARRIER_LATENCY);
          barrier_epochs.push_back(mem_wr_epoch);
        end
        2'd2: discards++;
        default: ;
      endcase
    end
    if (fill_due.size() != 0 && fill_due[0] <= cycle) begin
      void'(fill_due.pop_front());
      mem_fill_valid <= 1'b1;
      mem_fill_id <= fill_ids.pop_front();
      mem_fill_data <= {4{25'h0, fill_lines.pop_front()}};
      fills++;
    end
    if (barrier_due.size() != 0 && barrier_due[0] <= cycle) begin
      void'(barrier_due.pop_front());
      mem_durable_valid <= 1'b1;
      mem_durable_epoch <= barrier_epochs.pop_front();
      acknowledges++;
    end
  end

  // RESPONSES
  // Every third cycle holds an east port off, so responses also wait.
  int responses = 0;

  always @(negedge clk) begin
    rsp0_ready = cycle % 3 != 0;
    rsp1_ready = cycle % 3 != 1;
    if (rsp0_valid === 1'b1 && rsp0_ready) responses++;
    if (rsp1_valid === 1'b1 && rsp1_ready) responses++;
  end

  // WEST REQUESTS
  // opcode [1:0], tag [17:2], byte address [61:18], operand [125:62],
  // compare [189:126]
  function automatic logic [255:0] request(logic [1:0] opcode, logic [15:0] tag, logic [43:0] address,
                                           logic [63:0] operand, logic [63:0] compare);
    return {66'h0, compare, operand, address, tag, opcode};
  endfunction

  int accepted = 0;

  task automatic send(bit port, logic [255:0] word);
    @(negedge clk);
    if (port) begin
      west1_valid = 1'b1;
      west1_data = word;
      while (west1_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      west1_valid = 1'b0;
    end else begin
      west0_valid = 1'b1;
      west0_data = word;
      while (west0_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      west0_valid = 1'b0;
    end
    accepted++;
  endtask

  // A few lines over all banks, each hit several times, one malformed
  // request, and both ports at once.
  task automatic traffic();
    for (int k = 0; k < 32; k++) begin
      logic [43:0] address;
      address = 44'h1_0000 + 44'((k % 8) * 32 + (k % 4) * 8);
      fork
        send(0, request(2'(k % 3), 16'(k), address, 64'(k + 1), 64'h0));
        send(1, request(2'((k + 1) % 3), 16'(k + 100), address + 44'h2000, 64'(k * 7), 64'h0));
      join
    end
    send(0, request(2'd3, 16'hbad, 44'h1_0000, 64'h0, 64'h0));
  endtask

  // DIRTY LINES BEFORE THE FIRST CLOSE
  // Fetch-adds at a third of full rate on both ports over 512 bytes, with
  // no close due, leave dirty lines in every bank's open map. The first close
  // of the run then finds them in its closed map.
  task automatic dirty_lines();
    fork
      for (int k = 0; k < 120; k++) begin
        send(0, request(2'd0, 16'(200 + k), 44'h2_0000 + 44'((k % 16) * 32 + (k / 16 % 4) * 8), 64'(k + 1), 64'h0));
        @(negedge clk);
      end
      for (int k = 0; k < 120; k++) begin
        send(1, request(2'd0, 16'(400 + k), 44'h2_0000 + 44'(((k + 8) % 16) * 32 + (k / 16 % 4) * 8), 64'(k + 3), 64'h0));
        @(negedge clk);
      end
    join
  endtask

  // CONTROL PORT
  int ahb_transfers = 0;
  int ahb_errors = 0;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    if (ahb_resp === 1'b1) ahb_errors++;
    ahb_transfers++;
  endtask

  // SEQUENCE
  // All flops start unknown. Both resets are low from the start and held for
  // their minimum length.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
        repeat (SETTLE_EDGES) @(posedge clk);
        core_judged = 1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.2 hresetn = 1'b1;
        repeat (SETTLE_EDGES) @(posedge hclk);
        fabric_judged = 1;
      end
    join

    // FIRST CLOSE ON DIRTY LINES
    // A fabric reset brings EPOCH_INTERVAL back to 100, and the open epoch
    // closes with dirty lines in every bank. The traffic goes on through the
    // close, so the banks are awake and issue in either clock phase.
    ahb_transfer(1, 12'h008, 32'hffff);
    while (west0_ready !== 1'b1 && cycle < 2000) @(posedge clk);
    if (west0_ready === 1'b1) begin
      int waited;
      fork
        dirty_lines();
        begin
          repeat (150) @(posedge clk);
          if (barriers != 0) begin
            $error("an epoch closed before the fabric reset, so the first close misses the dirty lines");
            errors++;
          end
          @(posedge hclk);
          #0.2 hresetn = 1'b0;
          repeat (20) @(posedge hclk);
          #0.2 hresetn = 1'b1;
        end
      join
      waited = 0;
      while (barriers == 0 && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      if (barriers == 0) begin
        $error("no epoch closed within %0d cycles of a fabric reset with dirty lines", waited);
        errors++;
      end
      repeat (50) @(posedge clk);
    end

    fork
      begin
        ahb_transfer(0, 12'h000, 0);
        ahb_transfer(1, 12'h008, 32'd40);
        ahb_transfer(0, 12'h00c, 0);
        ahb_transfer(0, 12'h100, 0);
        ahb_transfer(0, 12'h010, 0);
      end
      begin
        int waited;
        waited = 0;
        while (west0_ready !== 1'b1 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (west0_ready !== 1'b1) begin
          $error("the west ports did not open within %0d cycles of the reset", waited);
          errors++;
        end else begin
          traffic();
        end
      end
    join
    ahb_transfer(1, 12'h004, 32'h1);

    while (cycle < RUN_CYCLES) @(posedge clk);

    $display("checked: %0d core cycles, %0d fabric cycles, %0d write commands", core_checks, fabric_checks,
             command_checks);
    $display("traffic: %0d requests, %0d responses, %0d fills, %0d writes, %0d barriers, %0d acknowledges, %0d discards",
             accepted, responses, fills, writes, barriers, acknowledges, discards);
    $display("control port: %0d transfers, %0d error responses", ahb_transfers, ahb_errors);
    foreach (unknown_cycles[name]) begin
      $display("unknown: %s in %0d cycles", name, unknown_cycles[name]);
    end
    if (command_checks == 0 || responses == 0 || barriers == 0 || ahb_errors == 0) begin
      $error("the run did not reach every output it must check");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: no control output unknown after reset");
    end else begin
      $display("FAIL: %0d unknown values or missing steps", errors);
    end
    $finish;
  end

endmodule
