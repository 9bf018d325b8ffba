`timescale 1ns/1ps

module windlass_tb;
  import windlass_pkg::*;
  import tb_pkg::*;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_EVERY_CYCLE = 1;
  localparam int TRAFFIC_QUARTER = 2;
  localparam int TRAFFIC_RANDOM = 3;
  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 5;

  // CLOCKS AND RESETS
  logic    clk;
  logic    hclk;
  logic    rst_n;
  logic    hresetn;
  realtime clk_high;
  realtime clk_low;
  int      cycle;

  // WEST AND EAST PORTS
  logic         west0_valid;
  logic         west0_ready;
  logic [255:0] west0_data;
  logic         west1_valid;
  logic         west1_ready;
  logic [255:0] west1_data;
  logic         rsp0_valid;
  logic         rsp0_ready;
  logic [127:0] rsp0_data;
  logic         rsp1_valid;
  logic         rsp1_ready;
  logic [127:0] rsp1_data;

  // EAST MEMORY PORT
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [38:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_fill_valid;
  logic [4:0]   mem_fill_id;
  logic [255:0] mem_fill_data;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [1:0]   mem_wr_cmd;
  logic [38:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic [7:0]   mem_wr_epoch;
  logic         mem_durable_valid;
  logic [7:0]   mem_durable_epoch;

  // CONTROL PORT, POWER LOSS AND TEST
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic [31:0]  ahb_rdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         ahb_irq;
  logic         pl_fail;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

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
    .pl_fail           (pl_fail),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  reference_model model (
    .cycle (cycle)
  );

  host_memory memory (
    .clk               (clk),
    .cycle             (cycle),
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
    .mem_durable_epoch (mem_durable_epoch)
  );

  ahb_master ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_ready    (ahb_ready),
    .ahb_resp     (ahb_resp)
  );

  // The engine is the only slave on its bus, except where a test sets
  // ahb_other_ready to stand for another slave that owns the data phase.
  logic ahb_other_ready;
  assign ahb_ready = ahb_readyout || ahb_other_ready;

  // RUN SETTINGS
  string test;
  int    seed;
  int    pl_skew;
  int    cycle_limit;

  // TRAFFIC
  logic [255:0] west_queue0[$];
  logic [255:0] west_queue1[$];
  int           traffic_mode;
  int           traffic_percent;
  line_addr_t   working_lines[$];
  int           add_percent;
  int           swap_percent;
  int           malformed_percent;
  logic [15:0]  next_tag0;
  logic [15:0]  next_tag1;
  int           rsp_ready_percent0;
  int           rsp_ready_percent1;

  // MONITOR STATE
  bit           judge;
  int           errors;
  int           first_error_cycle;
  int           accepts0;
  int           accepts1;
  int           responses0;
  int           responses1;
  int           last_progress_cycle;
  bit           rsp_waiting0;
  bit           rsp_waiting1;
  int           first_valid0;
  int           first_valid1;
  logic [127:0] rsp_held0;
  logic [127:0] rsp_held1;
  int           hold_checks_from;
  bit           pl_high;
  int           pl_rise_cycle;
  int           pl_events;
  int           core_resets;
  int           fabric_resets;
  bit           measuring;
  int           window_responses;
  int           window_stall_cycles;
  int           reset_handshake_checks;
  int           latency_checks;
  int           hit_latency_max;
  int           register_checks;
  int           idle_cycles_checked;
  int           error_counts_expected[4];   // ECC_ERRORS bytes at the end, -1 where unknown
  int           boundary_cycles[$];         // accept cycle of each acknowledged epoch's boundary

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    cycle = 0;
    west0_valid = 1'b0;
    west1_valid = 1'b0;
    west0_data = '0;
    west1_data = '0;
    rsp0_ready = 1'b1;
    rsp1_ready = 1'b1;
    pl_fail = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ahb_other_ready = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    traffic_percent = 100;
    add_percent = 40;
    swap_percent = 30;
    malformed_percent = 0;
    next_tag0 = 16'h0000;
    next_tag1 = 16'h8000;
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;
    judge = 0;
    errors = 0;
    first_error_cycle = -1;
    accepts0 = 0;
    accepts1 = 0;
    responses0 = 0;
    responses1 = 0;
    last_progress_cycle = 0;
    rsp_waiting0 = 0;
    rsp_waiting1 = 0;
    first_valid0 = 0;
    first_valid1 = 0;
    hold_checks_from = 0;
    pl_high = 0;
    pl_rise_cycle = -1000;
    pl_events = 0;
    core_resets = 0;
    fabric_resets = 0;
    measuring = 0;
    window_responses = 0;
    window_stall_cycles = 0;
    reset_handshake_checks = 0;
    latency_checks = 0;
    hit_latency_max = 0;
    register_checks = 0;
    idle_cycles_checked = 0;
    error_counts_expected = '{0, 0, 0, 0};
  end

  // CLOCK GENERATION
  // The core period comes from the command line. It is split into whole
  // picoseconds, so that 0.909 ns stays 0.909 ns and not 0.910 ns.
  initial begin
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high = realtime'(period_ps / 2) / 1000.0;
    clk_low = realtime'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2) hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ERROR HANDLING
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + memory.errors + ahb.errors;
  endfunction

  task automatic fail_now(string message);
    fail(message);
    report_counts();
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge clk) begin
    if (total_errors() != 0) begin
      if (first_error_cycle < 0) begin
        first_error_cycle = cycle;
      end
      if (total_errors() >= ERROR_LIMIT || cycle > first_error_cycle + 20) begin
        report_counts();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // WATCHDOGS
  always @(negedge clk) begin
    if (cycle > cycle_limit) begin
      fail_now($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    end
    // A replay of answered entries sends no response, so memory traffic also
    // counts as progress.
    if (judge && cycle % 64 == 0 && cycle - last_progress_cycle > STALL_LIMIT
        && cycle - memory.last_activity_cycle > STALL_LIMIT && model.outstanding() != 0) begin
      model.report_outstanding();
      fail_now($sformatf("no request accepted or answered and no memory transfer for %0d cycles", STALL_LIMIT));
    end
  end

  // REQUEST GENERATION
  function automatic logic [255:0] make_request(bit port);
    line_addr_t  line;
    word_addr_t  word;
    logic [1:0]  op;
    word_t       operand;
    word_t       compare;
    logic [43:0] byte_addr;
    logic [15:0] rtag;
    int          pick;

    line = working_lines[$urandom_range(working_lines.size() - 1)];
    word = word_of(line, $urandom_range(3));
    pick = $urandom_range(99);
    op = pick < add_percent ? OP_FETCH_ADD : pick < add_percent + swap_percent ? OP_SWAP : OP_COMPARE_SWAP;
    operand = {$urandom, $urandom};
    if (op == OP_FETCH_ADD && $urandom_range(1) == 0) begin
      operand = 64'($urandom_range(255));
    end
    compare = $urandom_range(1) == 0 ? model.head_value(word) : {$urandom, $urandom};
    byte_addr = byte_address(word);
    if ($urandom_range(99) < malformed_percent) begin
      if ($urandom_range(1) == 0) begin
        op = 2'd3;
      end else begin
        byte_addr[2:0] = 3'($urandom_range(1, 7));
      end
    end
    rtag = port ? next_tag1 : next_tag0;
    if (port) begin
      next_tag1 = next_tag1 + 16'd1;
    end else begin
      next_tag0 = next_tag0 + 16'd1;
    end
    return request_word(op, rtag, byte_addr, operand, compare);
  endfunction

  function automatic bit traffic_slot(bit port);
    if (working_lines.size() == 0) begin
      return 0;
    end
    case (traffic_mode)
      TRAFFIC_EVERY_CYCLE: return 1;
      TRAFFIC_QUARTER:     return (cycle % 4) == (port ? 2 : 0);
      TRAFFIC_RANDOM:      return $urandom_range(99) < traffic_percent;
      default:             return 0;
    endcase
  endfunction

  // WEST, EAST AND RESET MONITORS
  always @(posedge clk) begin
    bit take0;
    bit take1;
    bit done0;
    bit done1;
    bit hold_checks;

    take0 = judge && west0_valid && west0_ready;
    take1 = judge && west1_valid && west1_ready;
    done0 = judge && rsp0_valid && rsp0_ready;
    done1 = judge && rsp1_valid && rsp1_ready;
    hold_checks = judge && rst_n && !pl_high && !memory.expect_discard && cycle >= hold_checks_from;

    // NO TRANSFER IN RESET
    if (judge && !rst_n) begin
      reset_handshake_checks++;
      if (take0 || take1) begin
        fail("west handshake completed while rst_n is low");
      end
      if (done0 || done1) begin
        fail("east response handshake completed while rst_n is low");
      end
    end
    if ((take0 || take1) && pl_high && cycle > pl_rise_cycle + POWER_LOSS_GRACE) begin
      fail("west handshake completed while pl_fail is high");
    end
    if ((take0 || take1) && memory.too_early()) begin
      fail("west handshake completed before the discard that follows a reset or power loss");
    end

    // ACCEPTED REQUESTS, WEST0 FIRST
    if (take0) begin
      model.accept(0, west0_data);
      accepts0++;
      last_progress_cycle = cycle;
    end
    if (take1) begin
      model.accept(1, west1_data);
      accepts1++;
      last_progress_cycle = cycle;
    end

    // RESPONSES
    if (hold_checks && rsp_waiting0 && (!rsp0_valid || rsp0_data != rsp_held0)) begin
      fail("east port 0 response withdrawn or changed before it was taken");
    end
    if (hold_checks && rsp_waiting1 && (!rsp1_valid || rsp1_data != rsp_held1)) begin
      fail("east port 1 response withdrawn or changed before it was taken");
    end
    if (judge && rsp0_valid && !rsp_waiting0) begin
      first_valid0 = cycle;
    end
    if (judge && rsp1_valid && !rsp_waiting1) begin
      first_valid1 = cycle;
    end
    if (done0) begin
      model.check_response(0, rsp0_data, first_valid0);
      responses0++;
      last_progress_cycle = cycle;
    end
    if (done1) begin
      model.check_response(1, rsp1_data, first_valid1);
      responses1++;
      last_progress_cycle = cycle;
    end
    rsp_waiting0 = judge && rsp0_valid && !rsp0_ready;
    rsp_waiting1 = judge && rsp1_valid && !rsp1_ready;
    rsp_held0 = rsp0_data;
    rsp_held1 = rsp1_data;

    // THROUGHPUT WINDOW
    if (measuring) begin
      window_responses += int'(done0) + int'(done1);
      if ((west0_valid && !west0_ready) || (west1_valid && !west1_ready)) begin
        window_stall_cycles++;
      end
    end

    // NEXT WEST TRANSFERS
    // A valid stays up, with its data, until it is taken.
    if (!west0_valid || take0) begin
      if (west_queue0.size() != 0) begin
        west0_valid <= 1'b1;
        west0_data <= west_queue0.pop_front();
      end else if (traffic_slot(0)) begin
        west0_valid <= 1'b1;
        west0_data <= make_request(0);
      end else begin
        west0_valid <= 1'b0;
      end
    end
    if (!west1_valid || take1) begin
      if (west_queue1.size() != 0) begin
        west1_valid <= 1'b1;
        west1_data <= west_queue1.pop_front();
      end else if (traffic_slot(1)) begin
        west1_valid <= 1'b1;
        west1_data <= make_request(1);
      end else begin
        west1_valid <= 1'b0;
      end
    end

    rsp0_ready <= $urandom_range(99) < rsp_ready_percent0;
    rsp1_ready <= $urandom_range(99) < rsp_ready_percent1;
  end

  // Every handshake output is forced low by the core reset itself
  always @(negedge clk) begin
    if (judge && !rst_n) begin
      if (west0_ready || west1_ready || rsp0_valid || rsp1_valid || mem_rd_valid || mem_wr_valid) begin
        fail($sformatf("handshake output high while rst_n is low: ready %b%b rsp %b%b rd %b wr %b",
                       west1_ready, west0_ready, rsp1_valid, rsp0_valid, mem_rd_valid, mem_wr_valid));
      end
    end
  end

  // The control port holds off transfers while its own reset is asserted
  always @(negedge hclk) begin
    if (judge && !hresetn && (ahb_readyout || ahb_irq)) begin
      fail($sformatf("ahb_readyout %b ahb_irq %b while hresetn is low, both must be low", ahb_readyout, ahb_irq));
    end
  end

  // DURABLE IMAGE AT EVERY ACKNOWLEDGE
  // The first atomic outside the image marks the epoch's boundary, and its
  // accept cycle is kept for the close period checks.
  always @(negedge clk) begin
    if (memory.ack_now && memory.ack_check) begin
      if (model.check_durable(memory.durable_image,
                              $sformatf("acknowledge of epoch %0d", memory.mem_durable_epoch)) >= 0
          && model.prefix < model.history.size()) begin
        boundary_cycles.push_back(model.history[model.prefix].accept_cycle);
      end
    end
  end

  // BASIC STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(bit port, logic [1:0] op, word_addr_t word, word_t operand, word_t compare);
    logic [255:0] data;
    if (port) begin
      data = request_word(op, next_tag1, byte_address(word), operand, compare);
      next_tag1 = next_tag1 + 16'd1;
      west_queue1.push_back(data);
    end else begin
      data = request_word(op, next_tag0, byte_address(word), operand, compare);
      next_tag0 = next_tag0 + 16'd1;
      west_queue0.push_back(data);
    end
  endtask

  task automatic send_raw(bit port, logic [1:0] op, logic [43:0] byte_addr);
    logic [255:0] data;
    if (port) begin
      data = request_word(op, next_tag1, byte_addr, 64'd1, 64'd0);
      next_tag1 = next_tag1 + 16'd1;
      west_queue1.push_back(data);
    end else begin
      data = request_word(op, next_tag0, byte_addr, 64'd1, 64'd0);
      next_tag0 = next_tag0 + 16'd1;
      west_queue0.push_back(data);
    end
  endtask

  task automatic wait_answered(int limit);
    int start;
    start = cycle;
    while (west_queue0.size() != 0 || west_queue1.size() != 0 || west0_valid || west1_valid
           || model.outstanding() != 0) begin
      if (cycle - start > limit) begin
        model.report_outstanding();
        fail_now($sformatf("requests not answered within %0d cycles", limit));
      end
      @(posedge clk);
    end
  endtask

  task automatic stop_traffic();
    traffic_mode = TRAFFIC_OFF;
  endtask

  task automatic wait_open(int limit);
    int start;
    start = cycle;
    while (!(west0_ready && west1_ready)) begin
      if (cycle - start > limit) begin
        fail_now($sformatf("west ports not open within %0d cycles", limit));
      end
      @(posedge clk);
    end
  endtask

  task automatic set_working_set(line_addr_t first, int count);
    working_lines.delete();
    for (int i = 0; i < count; i++) begin
      working_lines.push_back(first + line_addr_t'(i));
    end
  endtask

  task automatic add_conflict_set(int first_index, int indexes, int first_tag, int tags);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < indexes; i++) begin
        for (int t = 0; t < tags; t++) begin
          working_lines.push_back(make_line(b, first_index + i, first_tag + t));
        end
      end
    end
  endtask

  // CONTROL PORT
  task automatic write_register(logic [11:0] address, logic [31:0] value);
    ahb.write_register(address, value);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    ahb.read_register(address, value);
  endtask

  // The snapshot fields read as zero until the first snapshot after a reset
  // has arrived, and while the core is in reset.
  function automatic void check_status_word(logic [31:0] status);
    if ((!status[STATUS_VALID] || status[STATUS_CORE_IN_RESET]) && status[23:0] != '0) begin
      fail($sformatf("STATUS reads %h, bits 23:0 must be zero without a valid snapshot or in core reset", status));
    end
  endfunction

  task automatic wait_command_delivered();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      check_status_word(status);
      tries++;
      if (tries > 200) begin
        fail_now("a command written to CONTROL stays pending");
      end
    end while (status[STATUS_COMMAND_PENDING]);
  endtask

  task automatic command(int bit_number, logic [31:0] extra);
    write_register(REG_CONTROL, (32'd1 << bit_number) | extra);
    wait_command_delivered();
  endtask

  task automatic set_epoch_interval(int interval);
    logic [31:0] value;
    write_register(REG_EPOCH_INTERVAL, 32'(interval));
    read_register(REG_EPOCH_INTERVAL, value);
    register_checks++;
    if (value[15:0] != 16'(interval)) begin
      fail($sformatf("EPOCH_INTERVAL reads %0d after writing %0d", value[15:0], interval));
    end
  endtask

  task automatic force_close();
    command(CONTROL_CLOSE, 0);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    check_status_word(status);
  endtask

  // DURABILITY
  task automatic wait_all_durable(int limit);
    int start;
    start = cycle;
    force_close();
    while (!model.all_durable()) begin
      if (cycle - start > limit) begin
        logic [31:0] status;
        read_status(status);
        model.report_not_durable();
        fail_now($sformatf("sequence %0d of %0d durable after %0d cycles, open epoch %0d, durable epoch %0d",
                           model.prefix, model.history.size(), limit, status[STATUS_OPEN_EPOCH_LSB +: 8],
                           status[STATUS_DURABLE_EPOCH_LSB +: 8]));
      end
      if ((cycle - start) % 400 == 399) begin
        force_close();
      end
      @(posedge clk);
    end
  endtask

  // RESETS
  // A core reset cuts off every request in flight. The memory's durable image,
  // with every write that already has its barrier, is the new base.
  task automatic core_reset_begin(realtime phase);
    int waiting;
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    core_resets++;
    memory.suspend_hold_checks = 1;
    model.core_reset();
    waiting = memory.pending_barriers();
    for (int k = 1; k <= waiting; k++) begin
      void'(model.check_durable(memory.image_after_barriers(k), $sformatf("core reset, barrier %0d", k)));
    end
    model.rebase(memory.image_after_barriers(waiting));
    memory.engine_reset();
  endtask

  task automatic core_reset_end(realtime phase);
    #(phase);
    rst_n = 1'b1;
    hold_checks_from = cycle + 2;
    memory.suspend_hold_checks = pl_high;
  endtask

  task automatic core_reset(int length, realtime phase);
    core_reset_begin(phase);
    repeat (length) @(posedge clk);
    core_reset_end(phase);
  endtask

  task automatic fabric_reset(int length, realtime phase);
    @(posedge hclk);
    #(phase);
    hresetn = 1'b0;
    fabric_resets++;
    repeat (length) @(posedge hclk);
    #(phase);
    hresetn = 1'b1;
  endtask

  // The address phase is put on the bus in the last cycle of the reset, so
  // that it stands at the first hclk edge after hresetn rises.
  task automatic fabric_reset_first_access(int length, realtime phase, bit write, logic [11:0] address,
                                           logic [31:0] write_data, output logic [31:0] read_data,
                                           output bit okay, output bit completed);
    @(posedge hclk);
    #(phase);
    hresetn = 1'b0;
    fabric_resets++;
    repeat (length - 1) @(posedge hclk);
    ahb.launch_in_reset = 1;
    fork
      ahb.transfer(write, address, write_data, read_data, okay, completed);
      begin
        @(posedge hclk);
        #(phase);
        hresetn = 1'b1;
      end
    join
    ahb.launch_in_reset = 0;
  endtask

  // The bus's data phase before the transfer belongs to another slave, whose
  // HREADY stands high at the first two edges after hresetn rises. The
  // transfer's address phase is at edge 1 or 2, and from then on HREADY
  // follows ahb_readyout.
  task automatic first_access_behind_other_slave(int length, int address_edge, bit write, logic [11:0] address,
                                                 logic [31:0] write_data, output logic [31:0] read_data,
                                                 output bit okay, output bit completed);
    @(posedge hclk);
    #(0.6);
    hresetn = 1'b0;
    fabric_resets++;
    repeat (length - 1) @(posedge hclk);
    ahb.launch_in_reset = address_edge == 1;
    fork
      ahb.transfer(write, address, write_data, read_data, okay, completed);
      begin
        @(posedge hclk);
        #(0.6);
        hresetn = 1'b1;
        ahb_other_ready = 1'b1;
        repeat (address_edge) @(posedge hclk);
        #(0.1);
        ahb_other_ready = 1'b0;
      end
    join
    ahb.launch_in_reset = 0;
  endtask

  // POWER LOSS
  // The engine sees pl_fail after its synchronizer, about three cycles after
  // the pin rises. skew places the memory's own power-loss instant before or
  // after that, but always while pl_fail is high.
  task automatic power_loss(int hold, int skew);
    int instant;
    @(posedge clk);
    #(0.3);
    pl_fail = 1'b1;
    pl_high = 1;
    pl_rise_cycle = cycle;
    pl_events++;
    instant = skew < -2 ? 1 : 3 + skew;
    if (hold < instant + 1) begin
      hold = instant + 1;
    end
    memory.power_loss_cycle = cycle + instant;
    model.power_loss(cycle);
    memory.suspend_hold_checks = 1;
    memory.engine_power_loss();
    wait_cycles(hold);
    #(0.2);
    pl_fail = 1'b0;
    pl_high = 0;
    memory.suspend_hold_checks = !rst_n;
  endtask

  task automatic wait_accepting(int limit);
    int start;
    int accepted_earlier;
    start = cycle;
    accepted_earlier = model.accepted;
    while (model.accepted == accepted_earlier) begin
      if (cycle - start > limit) begin
        fail_now($sformatf("no request accepted within %0d cycles of recovery", limit));
      end
      @(posedge clk);
    end
  endtask

  // START AND END OF A RUN
  // The run starts from whatever state the flops hold, so nothing is judged
  // until both resets have been asserted.
  task automatic start_run();
    wait_cycles(3);
    #(0.21);
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge clk);
    judge = 1;
    memory.judge = 1;
    memory.engine_reset();
    model.rebase(memory.durable_image);
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    #(0.4);
    hresetn = 1'b1;
    hold_checks_from = cycle + 2;
    memory.suspend_hold_checks = 0;
    wait_open(1500);
  endtask

  task automatic report_counts();
    $display("checked: %0d responses (%0d values, %0d BAD_REQUEST, %0d REPLAYED, %0d DATA_ERROR)",
             model.responses_checked, model.values_checked, model.bad_requests_checked,
             model.replayed_checked, model.data_errors_checked);
    $display("checked: %0d durable images over %0d words, sequence %0d of %0d durable",
             model.epochs_checked, model.durable_words_checked, model.prefix, model.history.size());
    $display("traffic: %0d accepted, %0d malformed, %0d on west0, %0d on west1, %0d lost to core resets",
             model.accepted, model.malformed, accepts0, accepts1, model.lost_to_reset);
    $display("responses: %0d on rsp0, %0d on rsp1", responses0, responses1);
    $display("memory: %0d fills, %0d writes, %0d dropped, %0d barriers, %0d cancelled, %0d discards, %0d acknowledges",
             memory.fills_accepted, memory.writes_accepted, memory.writes_dropped, memory.barriers_accepted,
             memory.barriers_cancelled, memory.discards_accepted, memory.acks_sent);
    $display("events: %0d power losses, %0d core resets, %0d fabric resets, %0d AHB transfers, %0d aborted",
             pl_events, core_resets, fabric_resets, ahb.transfers, ahb.aborted);
    $display("checks: %0d reset cycles, %0d hit latencies (max %0d, %0d over all responses), %0d register values, %0d idle cycles",
             reset_handshake_checks, latency_checks, hit_latency_max, model.latency_max, register_checks,
             idle_cycles_checked);
    $display("cycles: %0d", cycle);
  endtask

  // ECC_ERRORS is read until it shows the expected bytes, since the
  // snapshot trails the core by up to two round trips.
  task automatic expect_error_counts(int expected[4], string what);
    logic [31:0] counts;
    bit          matched;
    int          tries;
    tries = 0;
    do begin
      read_register(REG_ECC_ERRORS, counts);
      matched = 1;
      for (int i = 0; i < 4; i++) begin
        if (expected[i] >= 0 && int'(counts[8*i +: 8]) != expected[i]) begin
          matched = 0;
        end
      end
      tries++;
    end while (!matched && tries < 30);
    register_checks++;
    if (!matched) begin
      fail($sformatf("%s: ECC_ERRORS %h, counts %0d %0d %0d %0d expected (log corrected, log uncorrectable, bank corrected, bank uncorrectable, -1 not checked)",
                     what, counts, expected[0], expected[1], expected[2], expected[3]));
    end
  endtask

  // HIT LATENCY
  function automatic void count_hit_latency();
    latency_checks++;
    if (model.latency_last > hit_latency_max) begin
      hit_latency_max = model.latency_last;
    end
  endfunction

  // Every bank takes a hit accepted in an even and in an odd cycle, each
  // alone, with all epochs durable and no close due, so that nothing
  // contends with it. The hit is retried with a shifted start until both
  // parities have been seen.
  localparam int LATENCY_INDEX = 240;

  task automatic check_hit_latency();
    logic [31:0] interval;
    word_addr_t  word;
    bit          seen[NUM_BANKS][2];
    int          parity;
    int          shift;
    string       latencies;

    read_register(REG_EPOCH_INTERVAL, interval);
    set_epoch_interval(60000);
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, LATENCY_INDEX, 1), 0), 64'd1, '0);
    end
    wait_answered(1000);

    shift = 0;
    latencies = "";
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int last[2];
      seen[bank] = '{0, 0};
      for (int tries = 0; !(seen[bank][0] && seen[bank][1]); tries++) begin
        if (tries == 6) begin
          fail_now($sformatf("bank %0d: no hit accepted in an %s cycle within 6 tries", bank,
                             seen[bank][0] ? "odd" : "even"));
        end
        word = word_of(make_line(bank, LATENCY_INDEX, 1), tries % 4);
        wait_cycles(8 + shift % 2);
        shift++;
        send(tries % 2, OP_FETCH_ADD, word, 64'(tries + 1), '0);
        wait_answered(300);
        parity = model.history[model.last_index()].accept_cycle % 2;
        seen[bank][parity] = 1;
        last[parity] = model.latency_last;
        count_hit_latency();
        if (model.latency_last > HIT_LATENCY_MAX) begin
          fail($sformatf("bank %0d: hit accepted in an %s cycle took %0d cycles to the east valid, at most %0d",
                         bank, parity ? "odd" : "even", model.latency_last, HIT_LATENCY_MAX));
        end
      end
      latencies = {latencies, $sformatf(" %0d/%0d", last[0], last[1])};
    end
    $display("latency: hits accepted in even/odd cycles, by bank:%s", latencies);
    set_epoch_interval(int'(interval[15:0]));
  endtask

  task automatic finish_run(int durable_limit);
    logic [31:0] value;
    stop_traffic();
    wait_answered(15000);
    wait_all_durable(durable_limit);
    check_hit_latency();
    wait_all_durable(durable_limit);
    wait_cycles(10);

    // NO UNEXPECTED ERROR EVENTS
    expect_error_counts(error_counts_expected, "end of run");
    if (error_counts_expected[COUNT_LOG_UNCORRECTABLE] == 0 && error_counts_expected[COUNT_BANK_UNCORRECTABLE] == 0) begin
      read_register(REG_IRQ_STATUS, value);
      register_checks++;
      if (value[IRQ_UNCORRECTABLE]) begin
        fail($sformatf("IRQ_STATUS %h shows an uncorrectable error in a run without one", value));
      end
    end
    if (model.responses_checked == 0 || model.values_checked == 0 || model.epochs_checked == 0) begin
      fail("the run checked no response value or no durable image");
    end
    report_counts();
    if (total_errors() != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TEST HELPERS
  localparam line_addr_t WORKING_SET_FIRST = 39'h400;

  task automatic wait_until_count(ref int counter, input int target, input int limit, input string what);
    int start;
    start = cycle;
    while (counter < target) begin
      if (cycle - start > limit) begin
        fail_now($sformatf("%s did not happen within %0d cycles", what, limit));
      end
      @(posedge clk);
    end
  endtask

  // West port 0 has taken every request that the test gave it
  task automatic wait_west_taken(int limit, string what);
    int start;
    start = cycle;
    while (west_queue0.size() != 0 || west0_valid) begin
      if (cycle - start > limit) begin
        fail_now($sformatf("%s: not all taken at west port 0 within %0d cycles", what, limit));
      end
      @(posedge clk);
    end
  endtask

  // West port 0 has offered a request without taking any for quiet cycles
  task automatic wait_west_stalled(int quiet, int limit, string what);
    int start;
    int waited;
    start = cycle;
    waited = 0;
    while (waited < quiet) begin
      if (cycle - start > limit) begin
        fail_now($sformatf("%s: west port 0 still taking requests after %0d cycles", what, limit));
      end
      @(posedge clk);
      waited = (west0_valid && !west0_ready) ? waited + 1 : 0;
    end
  endtask

  task automatic wait_recovered(int limit);
    wait_cycles(POWER_LOSS_GRACE + 4);
    wait_accepting(limit);
  endtask

  // Status reaches the fabric side through the crossing a few cycles late,
  // so the count is read again until it shows the events.
  task automatic check_error_counts(int byte_index, int at_least, string what);
    logic [31:0] counts;
    int          tries;
    tries = 0;
    do begin
      read_register(REG_ECC_ERRORS, counts);
      tries++;
    end while (int'(counts[8*byte_index +: 8]) < at_least && tries < 20);
    register_checks++;
    if (int'(counts[8*byte_index +: 8]) < at_least) begin
      fail($sformatf("ECC_ERRORS %s count is %0d, at least %0d expected (register %h)",
                     what, counts[8*byte_index +: 8], at_least, counts));
    end
  endtask

  function automatic int barriers_since(int from_cycle);
    int count;
    count = 0;
    foreach (memory.barrier_cycles[i]) begin
      if (memory.barrier_cycles[i] >= from_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Closes in a window of steady traffic show which interval the core uses
  task automatic check_close_rate(int window, int at_least, int at_most, string what);
    int start;
    int closes;
    start = cycle;
    wait_cycles(window);
    closes = barriers_since(start);
    register_checks++;
    if (closes < at_least || closes > at_most) begin
      fail($sformatf("%s: %0d barriers in %0d cycles, %0d to %0d expected", what, closes, window,
                     at_least, at_most));
    end
  endtask

  // MACRO FAULTS
  // The macro models take their stuck-at faults from these plusargs. The
  // bench reads the same settings to know which errors and fails to expect.
  function automatic bit macro_fault(string name, output int address, output logic [255:0] mask,
                                     output int value);
    string setting;
    int    fields;
    int    colons;
    address = 0;
    mask = '0;
    value = 0;
    if (!$value$plusargs({"stuck_", name, "=%s"}, setting)) begin
      return 0;
    end
    colons = 0;
    for (int i = 0; i < setting.len(); i++) begin
      colons += int'(setting[i] == ":");
    end
    if (colons == 2) begin
      fields = $sscanf(setting, "%d:%h:%d", address, mask, value);
    end else begin
      fields = $sscanf(setting, "%d:%h", address, mask);
    end
    return fields == colons + 1 && mask != '0;
  endfunction

  function automatic bit macro_faulty(string name);
    int           address;
    logic [255:0] mask;
    int           value;
    return macro_fault(name, address, mask, value);
  endfunction

  // BIST_FAIL bit 3b is the data macro of bank b, 3b+1 its check-bit macro,
  // 3b+2 its tag macro, and the log macros follow the banks.
  function automatic logic [31:0] expected_bist_fail();
    logic [31:0] bits;
    bits = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bits[3*bank] = macro_faulty("fakeram7_256x256");
      bits[3*bank + 1] = macro_faulty("fakeram7_256x32");
      bits[3*bank + 2] = macro_faulty("fakeram7_256x34");
    end
    bits[3*NUM_BANKS +: 4] = {4{macro_faulty("fakeram_256x128")}};
    return bits;
  endfunction

  task automatic wait_bist_done(int start, output logic [31:0] status);
    do begin
      read_status(status);
      if (cycle - start > 8000) begin
        fail_now("BIST not done within 8000 cycles");
      end
    end while (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]);
  endtask

  task automatic check_bist_result(logic [31:0] status);
    logic [31:0] value;
    logic [31:0] expected;
    expected = expected_bist_fail();
    register_checks++;
    if (status[STATUS_BIST_PASS] != (expected == '0)) begin
      fail($sformatf("BIST_PASS is %b, BIST_FAIL %h expected, STATUS %h", status[STATUS_BIST_PASS], expected, status));
    end
    // The fail flags are sticky, so every snapshot after the run must show
    // the same value. Reads spread over several round trips check that.
    for (int k = 0; k < 8; k++) begin
      read_register(REG_BIST_FAIL, value);
      register_checks++;
      if (value != expected) begin
        fail($sformatf("BIST_FAIL reads %h in read %0d after the run, %h expected from the stuck bits of this run",
                       value, k, expected));
      end
      repeat (5) @(posedge hclk);
    end
    $display("bist: BIST_FAIL %h, pass %b", value, status[STATUS_BIST_PASS]);
  endtask

  // FULL LOAD
  task automatic test_workload();
    int          window;
    int          start;
    int          log_free_min;
    int          figure;
    logic [31:0] value;

    if (!$value$plusargs("window=%d", window)) begin
      window = 2000;
    end
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(500);

    log_free_min = LOG_DEPTH;
    window_responses = 0;
    window_stall_cycles = 0;
    start = cycle;
    measuring = 1;
    fork
      while (measuring) begin
        read_register(REG_LOG_FREE, value);
        if (measuring && int'(value) < log_free_min) begin
          log_free_min = int'(value);
        end
      end
    join_none
    wait_cycles(window);
    measuring = 0;

    figure = (window_responses * 1000 + window / 2) / window;
    $display("FIGURE atomics_per_kcycle %0d", figure);
    $display("workload: %0d responses in %0d cycles from cycle %0d, %0d stall cycles, log peak %0d of %0d",
             window_responses, window, start, window_stall_cycles, LOG_DEPTH - log_free_min, LOG_DEPTH);
    finish_run(3000);
  endtask

  // QUARTER LOAD
  task automatic test_quarter();
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_QUARTER;
    wait_cycles(2400);
    if (model.epochs_checked < 10) begin
      fail($sformatf("quarter load: only %0d durable images checked", model.epochs_checked));
    end
    finish_run(3000);
  endtask

  // IDLE
  task automatic test_idle();
    int idle_length;
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(400);
    stop_traffic();
    wait_answered(2000);
    wait_all_durable(2000);
    wait_cycles(30);

    // NOTHING MOVES
    idle_length = 2500;
    $display("idle: from %0t to %0t", $realtime, $realtime + idle_length * (clk_high + clk_low));
    repeat (idle_length) begin
      @(posedge clk);
      idle_cycles_checked++;
      if (rsp0_valid || rsp1_valid || mem_rd_valid || mem_wr_valid) begin
        fail("an output valid rose in an idle cycle");
      end
      if (!west0_ready || !west1_ready) begin
        fail("a west port closed while idle");
      end
    end

    sleeping_banks();

    // WAKE UP
    traffic_mode = TRAFFIC_QUARTER;
    wait_cycles(300);
    finish_run(3000);
  endtask

  // SLEEPING BANKS
  // Each bank gets three atomics on one index, each alone after 64 idle
  // cycles, by which time every bank clock gate has closed: a miss, a hit on
  // the line it filled, and a miss on another tag, which also pushes the
  // line that the hit made dirty. No epoch closes in between, so a bank wakes
  // only for its request.
  localparam int SLEEP_INDEX = 230;
  localparam int SLEEP_IDLE_CYCLES = 64;

  task automatic sleeping_bank_request(int bank, int line_tag, int word, bit expect_hit, int step);
    int parity;
    wait_cycles(SLEEP_IDLE_CYCLES + step % 2);
    send(step % 2, step % 3 == 1 ? OP_SWAP : OP_FETCH_ADD, word_of(make_line(bank, SLEEP_INDEX, line_tag), word),
         {$urandom, $urandom}, '0);
    wait_answered(1000);
    if (expect_hit) begin
      parity = model.history[model.last_index()].accept_cycle % 2;
      count_hit_latency();
      if (model.latency_last > HIT_LATENCY_MAX) begin
        fail($sformatf("bank %0d asleep: hit accepted in an %s cycle took %0d cycles to the east valid, at most %0d",
                       bank, parity ? "odd" : "even", model.latency_last, HIT_LATENCY_MAX));
      end
    end
  endtask

  task automatic sleeping_banks();
    int answered;
    set_epoch_interval(60000);
    answered = model.responses_checked;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      sleeping_bank_request(bank, 3, bank % 4, 0, 3 * bank);
      sleeping_bank_request(bank, 3, (bank + 1) % 4, 1, 3 * bank + 1);
      sleeping_bank_request(bank, 4, bank % 4, 0, 3 * bank + 2);
    end
    if (model.responses_checked - answered != 3 * NUM_BANKS) begin
      fail($sformatf("sleeping banks: %0d responses checked, %0d expected", model.responses_checked - answered,
                     3 * NUM_BANKS));
    end
    $display("idle: %0d sleeping banks woken by a miss, a hit and a miss with a dirty victim", NUM_BANKS);
    set_epoch_interval(EPOCH_INTERVAL_RESET);
  endtask

  // BANK HAZARDS
  // Tag 2 of index 7 is dirty in the bank. With the write channel stopped,
  // tag 1 takes its place, so the write-back of tag 2 waits in the memory
  // port, and the fill of tag 2 that comes next must wait for it.
  task automatic fill_against_write_back(int bank);
    memory.wr_hold = 1;
    send(0, OP_FETCH_ADD, word_of(make_line(bank, 7, 1), 2), 64'd11, '0);
    wait_answered(1000);
    send(0, OP_FETCH_ADD, word_of(make_line(bank, 7, 2), 2), 64'd12, '0);
    wait_cycles(150);
    if (model.outstanding() == 0) begin
      fail($sformatf("bank %0d: an atomic on a line whose write-back cannot leave was answered before the write-back",
                     bank));
    end
    memory.wr_hold = 0;
    wait_answered(1000);
    send(1, OP_FETCH_ADD, word_of(make_line(bank, 7, 1), 2), 64'd13, '0);
    send(1, OP_FETCH_ADD, word_of(make_line(bank, 7, 2), 2), 64'd14, '0);
    wait_answered(1000);
  endtask

  // FILL AGAINST A WRITE-BACK HELD IN THE BANK
  // With the write channel stopped, three write-backs take the memory port's
  // output and skid registers and the bank's line landing, so the write-back
  // of tag 1 at the last index stays in the bank's push buffer. Tag 1 comes
  // back behind the miss of tag 2 there, and its fill must wait for that
  // write. Clean misses ahead of the pair place tag 1 in the given miss
  // buffer entry. For entry 0 the first of two is answered before tag 1
  // arrives, which frees its entry.
  localparam int HELD_WRITE_BANK = 3;
  localparam int HELD_WRITE_INDEX = 160;

  task automatic fill_against_held_write_back(int entry);
    int         base;
    int         ahead;
    int         first;
    int         last;
    int         start;
    word_addr_t word;

    base = HELD_WRITE_INDEX + 8 * entry;
    ahead = entry == 0 ? 2 : entry - 1;
    word = word_of(make_line(HELD_WRITE_BANK, base + 3, 1), 0);

    // DIRTY LINES
    for (int i = 0; i < 4; i++) begin
      send(0, OP_FETCH_ADD, word_of(make_line(HELD_WRITE_BANK, base + i, 1), 0), 64'(16 * entry + i + 1), '0);
    end
    wait_answered(1000);

    // STAGED WRITE-BACKS
    memory.wr_hold = 1;
    for (int i = 0; i < 3; i++) begin
      send(0, OP_FETCH_ADD, word_of(make_line(HELD_WRITE_BANK, base + i, 2), 0), 64'd1, '0);
    end
    wait_answered(1000);

    // MISSES AHEAD, THEN TAG 2 AND TAG 1
    for (int i = 0; i < ahead; i++) begin
      send(0, OP_FETCH_ADD, word_of(make_line(HELD_WRITE_BANK, base + 4 + i, 1), 0), 64'd1, '0);
    end
    send(0, OP_FETCH_ADD, word_of(make_line(HELD_WRITE_BANK, base + 3, 2), 0), 64'd1, '0);
    wait_west_taken(200, "misses ahead of a held write-back");
    first = model.last_index() - ahead;
    if (entry == 0) begin
      start = cycle;
      while (!model.history[first].answered) begin
        if (cycle - start > 500) begin
          fail_now("first miss ahead of a held write-back not answered within 500 cycles");
        end
        @(posedge clk);
      end
    end
    send(0, OP_FETCH_ADD, word, 64'd5, '0);
    wait_west_taken(200, "atomic behind a held write-back");
    last = model.last_index();

    // All but the last atomic must be answered with the write channel
    // stopped, so that the last one asks for its fill from the given entry
    // while the others hold no fill request.
    start = cycle;
    while (model.outstanding() > 1) begin
      if (cycle - start > 1000) begin
        model.report_outstanding();
        fail_now($sformatf("miss buffer entry %0d: the misses ahead of a held write-back not answered within 1000 cycles",
                           entry));
      end
      @(posedge clk);
    end
    wait_cycles(2 * memory.fill_latency + 40);
    if (model.history[last].answered) begin
      fail($sformatf("bank %0d, miss buffer entry %0d: an atomic on a line whose write-back waits in the bank was answered before the write-back",
                     HELD_WRITE_BANK, entry));
    end
    memory.wr_hold = 0;
    wait_answered(1000);
  endtask

  task automatic test_hazards();
    line_addr_t a;
    line_addr_t b;
    line_addr_t c;
    line_addr_t line;
    word_addr_t word;
    int         fill_latency;
    logic [1:0] op;

    fill_latency = memory.fill_latency;
    set_epoch_interval(60000);
    a = make_line(2, 7, 1);
    b = make_line(2, 7, 2);
    c = make_line(2, 7, 3);

    // WARM LINES
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 9, 1), 0), 64'd1, '0);
    end
    send(0, OP_FETCH_ADD, word_of(a, 0), 64'd1, '0);
    wait_answered(1000);

    // UNCONTENDED HIT LATENCY
    for (int i = 0; i < 16; i++) begin
      line = i < NUM_BANKS ? make_line(i, 9, 1) : a;
      word = word_of(line, i % 4);
      op = 2'(i % 3);
      send(i[0], op, word, {$urandom, $urandom}, i[1] ? model.head_value(word) : ~model.head_value(word));
      wait_answered(300);
      count_hit_latency();
      if (model.latency_last > HIT_LATENCY_MAX) begin
        fail($sformatf("hit on word %h took %0d cycles from west handshake to east valid, at most %0d",
                       word, model.latency_last, HIT_LATENCY_MAX));
      end
    end

    // SAME WORD BACK TO BACK
    word = word_of(a, 1);
    for (int i = 0; i < 6; i++) begin
      send(0, OP_FETCH_ADD, word, 64'(i + 1), '0);
      send(1, i % 3 == 2 ? OP_COMPARE_SWAP : OP_FETCH_ADD, word, 64'(100 + i), 64'(i));
    end
    send(0, OP_SWAP, word, 64'h1234, '0);
    send(0, OP_COMPARE_SWAP, word, 64'h5678, 64'h1234);
    send(0, OP_COMPARE_SWAP, word, 64'h9abc, 64'h1234);
    send(0, OP_FETCH_ADD, word, 64'hffff_ffff_ffff_ffff, '0);
    wait_answered(1000);

    // TWO TAGS ON ONE INDEX BACK TO BACK
    send(0, OP_FETCH_ADD, word_of(b, 0), 64'd5, '0);
    send(0, OP_FETCH_ADD, word_of(a, 0), 64'd6, '0);
    send(1, OP_FETCH_ADD, word_of(b, 1), 64'd7, '0);
    send(1, OP_SWAP, word_of(c, 2), 64'd8, '0);
    send(0, OP_FETCH_ADD, word_of(a, 3), 64'd9, '0);
    send(1, OP_FETCH_ADD, word_of(b, 0), 64'd10, '0);
    send(0, OP_COMPARE_SWAP, word_of(c, 2), 64'd11, 64'd8);
    wait_answered(2000);

    // TWO TAGS DURING A FILL
    memory.fill_latency = 120;
    send(0, OP_FETCH_ADD, word_of(c, 0), 64'd1, '0);
    wait_cycles(25);
    send(0, OP_FETCH_ADD, word_of(a, 0), 64'd2, '0);
    send(1, OP_FETCH_ADD, word_of(c, 1), 64'd3, '0);
    wait_cycles(3);
    send(0, OP_FETCH_ADD, word_of(b, 2), 64'd4, '0);
    send(1, OP_FETCH_ADD, word_of(make_line(2, 9, 1), 1), 64'd5, '0);
    send(1, OP_FETCH_ADD, word_of(c, 0), 64'd6, '0);
    wait_answered(2000);
    memory.fill_latency = fill_latency;

    // CLEAN AND DIRTY VICTIMS
    wait_all_durable(3000);
    send(0, OP_FETCH_ADD, word_of(a, 1), 64'd1, '0);
    wait_answered(1000);
    send(1, OP_FETCH_ADD, word_of(b, 1), 64'd1, '0);
    wait_answered(1000);

    // FILL AGAINST A WRITE-BACK OF THE SAME LINE
    fill_against_write_back(2);

    // FULL MISS BUFFER AND QUEUE
    memory.fill_latency = 100;
    for (int i = 0; i < 7; i++) begin
      send(i[0], OP_FETCH_ADD, word_of(make_line(5, 40 + i, 1), 0), 64'd1, '0);
    end
    for (int i = 0; i < 4; i++) begin
      send(0, OP_SWAP, word_of(make_line(5, 40 + i, 1), 1), 64'(i), '0);
      send(1, OP_FETCH_ADD, word_of(make_line(5, 40 + i, 2), 1), 64'(i), '0);
    end
    wait_answered(3000);
    memory.fill_latency = fill_latency;

    // MALFORMED REQUESTS
    send_raw(0, 2'd3, byte_address(word_of(a, 0)));
    send(0, OP_FETCH_ADD, word_of(a, 0), 64'd1, '0);
    send_raw(1, OP_FETCH_ADD, byte_address(word_of(a, 0)) | 44'd4);
    send_raw(1, OP_SWAP, byte_address(word_of(a, 0)) | 44'd1);
    send(1, OP_FETCH_ADD, word_of(a, 0), 64'd2, '0);
    send_raw(0, 2'd3, byte_address(word_of(a, 1)) | 44'd2);
    send(0, OP_COMPARE_SWAP, word_of(a, 1), 64'd3, '0);
    wait_answered(1000);
    if (model.bad_requests_checked != 4) begin
      fail($sformatf("%0d BAD_REQUEST responses, 4 expected", model.bad_requests_checked));
    end

    // FILL AGAINST A WRITE-BACK IN THE OTHER BANKS
    // The memory port picks the fill request to hold by the bank bits of the
    // staged write, so every bank is tried.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank != 2) begin
        send(0, OP_FETCH_ADD, word_of(make_line(bank, 7, 1), 1), 64'd1, '0);
        wait_answered(1000);
        send(1, OP_FETCH_ADD, word_of(make_line(bank, 7, 2), 1), 64'd1, '0);
        wait_answered(1000);
        fill_against_write_back(bank);
      end
    end

    // FILL AGAINST A WRITE-BACK HELD IN THE BANK, FROM EVERY MISS BUFFER ENTRY
    for (int entry = 0; entry < MISS_SLOTS; entry++) begin
      fill_against_held_write_back(entry);
    end
    $display("hazards: %0d fills seen shortly after a write of the same line", memory.fills_after_recent_write);

    // SECOND SPINE SLOT INTO AN IDLE BANK
    // Two requests taken in one cycle go down the spine side by side, so the
    // bank of the west1 request sees it alone in the second slot. The idle
    // bank must open its clock gate for it in either phase of its read and
    // write cycles, also when nothing follows in the next cycle. A burst on
    // the same bank comes a cycle later and fills its queue, so that a queue
    // credit lost or gained on the way shows.
    for (int k = 0; k < 4 * NUM_BANKS; k++) begin
      int bank;
      bank = k % NUM_BANKS;
      wait_cycles(20 + k / NUM_BANKS);
      send(0, OP_FETCH_ADD, word_of(make_line(bank + 1, 12 + k, 1), k % 4), 64'(k + 1), '0);
      send(1, OP_FETCH_ADD, word_of(make_line(bank, 12 + k, 1), k % 4), 64'(k + 1), '0);
      send(0, OP_FETCH_ADD, word_of(make_line(bank + 1, 12 + k, 1), (k + 1) % 4), 64'(k + 1), '0);
      send(1, OP_FETCH_ADD, word_of(make_line(bank + 2, 12 + k, 1), k % 4), 64'(k + 1), '0);
      for (int i = 0; i < 5; i++) begin
        send(0, OP_FETCH_ADD, word_of(make_line(bank, 12 + k, 1), i % 4), 64'd1, '0);
        send(1, OP_FETCH_ADD, word_of(make_line(bank, 40 + k, 1), i % 4), 64'd1, '0);
      end
      wait_answered(2000);

      // No epoch closes by its interval here, so every round over the banks
      // is made durable before the next, or the rounds of eight banks would
      // fill the log.
      if (bank == NUM_BANKS - 1) begin
        wait_all_durable(3000);
      end
    end

    set_epoch_interval(EPOCH_INTERVAL_RESET);
    finish_run(3000);
  endtask

  // HELD RESPONSES OVER A CLOSE
  // With both east ports stopped, a bank's responses fill its response path
  // and the atomics behind them wait in its queue when the epoch closes. The
  // bank may report the epoch flushed only once those are applied and their
  // line pushed, so the image at the acknowledge must hold them as well as
  // the later atomic of the same epoch in the next bank.
  localparam int HELD_CLOSE_INDEX = 120;
  localparam int HELD_CLOSE_ATOMICS = 16;

  task automatic held_responses_over_close(int bank);
    line_addr_t line;
    line_addr_t later;
    int         target;

    line = make_line(bank, HELD_CLOSE_INDEX, 1);
    later = make_line(bank + 1, HELD_CLOSE_INDEX, 1);
    send(0, OP_FETCH_ADD, word_of(line, 0), 64'd1, '0);
    send(1, OP_FETCH_ADD, word_of(later, 0), 64'd1, '0);
    wait_answered(1000);

    rsp_ready_percent0 = 0;
    rsp_ready_percent1 = 0;
    for (int i = 0; i < HELD_CLOSE_ATOMICS; i++) begin
      send(0, OP_FETCH_ADD, word_of(line, i % 4), 64'(i + 1), '0);
    end
    wait_cycles(40);
    if (west_queue0.size() != 0 || west0_valid) begin
      fail_now($sformatf("bank %0d: %0d atomics with the east ports stopped did not all reach the bank",
                         bank, HELD_CLOSE_ATOMICS));
    end
    send(1, OP_FETCH_ADD, word_of(later, 1), 64'd5, '0);
    wait_cycles(10);
    target = memory.acks_sent + 1;
    force_close();
    wait_cycles(100);
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;
    wait_until_count(memory.acks_sent, target, 1500, "acknowledge of the epoch closed over held responses");
    wait_answered(1000);
  endtask

  // FLUSH UNDER FULL LOAD
  // Four lines of a bank are dirty when the epoch closes, and both west
  // ports then offer atomics on two other lines of that bank in every cycle,
  // so its queue never empties. Flush reads take every eighth slot, so the
  // four lines still leave and the barrier goes out while the load goes on.
  localparam int LOAD_INDEX = 130;
  localparam int FLUSH_UNDER_LOAD_CYCLES = 400;
  int flush_under_load_max = 0;

  task automatic flush_under_load(int bank);
    int target;
    int start;

    for (int i = 0; i < 6; i++) begin
      send(i[0], OP_FETCH_ADD, word_of(make_line(bank, LOAD_INDEX + i, 1), 0), 64'd1, '0);
    end
    wait_answered(1000);
    wait_all_durable(3000);
    for (int i = 0; i < 4; i++) begin
      send(i[0], OP_FETCH_ADD, word_of(make_line(bank, LOAD_INDEX + i, 1), 1), 64'(i + 1), '0);
    end
    wait_answered(1000);

    working_lines.delete();
    working_lines.push_back(make_line(bank, LOAD_INDEX + 4, 1));
    working_lines.push_back(make_line(bank, LOAD_INDEX + 5, 1));
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(40);
    target = memory.barriers_accepted + 1;
    start = cycle;
    force_close();
    wait_until_count(memory.barriers_accepted, target, FLUSH_UNDER_LOAD_CYCLES,
                     $sformatf("bank %0d: barrier of an epoch closed under full load on the bank", bank));
    if (cycle - start > flush_under_load_max) begin
      flush_under_load_max = cycle - start;
    end
    stop_traffic();
    wait_answered(2000);
  endtask

  // EVERY INDEX OVER A CLOSE
  // A bank holds a dirty line at each of its 256 indexes when the epoch
  // closes, half of them with a second update. Atomics of the closed epoch
  // wait in its queue behind stopped east ports while the flush starts, and
  // once the ports run again, atomics of the next epoch update every other
  // line of the upper half, most of them before their flush read and some
  // while it is in flight. At the acknowledge every line must be durable
  // with its value at the close, and the epoch must have written exactly
  // those 256 lines, once each.
  localparam int EVERY_INDEX_TAG = 7;
  localparam int EVERY_INDEX_HELD = 250;

  task automatic flush_every_index(int bank);
    line_addr_t line;
    int         writes;
    int         target;

    wait_all_durable(3000);
    for (int i = 0; i < 256; i++) begin
      line = make_line(bank, i, EVERY_INDEX_TAG);
      send(i % 2, i % 3 == 0 ? OP_SWAP : OP_FETCH_ADD, word_of(line, i % 4), {$urandom, $urandom}, '0);
      if (i % 2 == 0) begin
        send((i / 2) % 2, OP_FETCH_ADD, word_of(line, (i / 2) % 4), 64'(i + 1), '0);
      end
    end
    wait_answered(20000);

    // HELD IN THE QUEUE
    line = make_line(bank, EVERY_INDEX_HELD, EVERY_INDEX_TAG);
    rsp_ready_percent0 = 0;
    rsp_ready_percent1 = 0;
    for (int i = 0; i < 12; i++) begin
      send(0, OP_FETCH_ADD, word_of(line, i % 4), 64'(i + 1), '0);
    end
    wait_cycles(40);
    writes = memory.writes_accepted;
    target = memory.acks_sent + 1;
    force_close();
    wait_cycles(60);
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;

    // NEXT EPOCH ON THE UPPER LINES
    // Only even lines take a copy on write, so a clear that strays to an odd
    // neighbour in the same group leaves that line out of the epoch.
    for (int i = 130; i < 256; i += 2) begin
      send(i % 4 == 0, OP_FETCH_ADD, word_of(make_line(bank, i, EVERY_INDEX_TAG), (i + 1) % 4), 64'd1, '0);
    end
    wait_until_count(memory.acks_sent, target, 6000,
                     $sformatf("bank %0d: acknowledge of an epoch with all 256 indexes dirty", bank));
    if (memory.writes_accepted - writes != 256) begin
      fail($sformatf("bank %0d: %0d writes for an epoch with 256 dirty lines", bank, memory.writes_accepted - writes));
    end
    wait_answered(2000);
    wait_all_durable(3000);
  endtask

  // ONE ATOMIC HELD ALONE OVER A CLOSE, IN EVERY QUEUE PLACE
  // A bank may report an epoch flushed only once no atomic of that epoch is
  // left in its queue, whichever place of the queue holds it. With both east
  // ports stopped, two responses fill the output and skid registers of port
  // 0, and each bank's responses then fill its landing in the east strip and
  // its own response queue, so the next atomic of each bank waits alone in
  // its queue when the epoch closes, with nothing else left for the flush.
  // Once the ports run again it dirties its line, which the flush must push
  // before the barrier. An atomic on the same line after the acknowledge then
  // finds the line clean: had the flush ended early, its copy on write would
  // push the line for the closed epoch after that epoch's barrier, which the
  // host memory model fails. A queue place is the count of atomics the bank
  // has taken, modulo the queue depth, and each try gives every bank an odd
  // number of atomics, so over as many tries as the queue has places the
  // held atomic of every bank stands once in each.
  localparam int HELD_ALONE_INDEX = 140;
  localparam int ARBITER_ROOM = 2;                      // output and skid registers of an east port
  localparam int BANK_RESPONSE_ROOM = RSP_CREDITS + 6;  // landing entries and the bank's response queue

  task automatic held_alone_over_close();
    line_addr_t line[NUM_BANKS];
    int         taken[NUM_BANKS];
    bit         seen[NUM_BANKS][QUEUE_DEPTH];
    int         target;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line[bank] = make_line(bank, HELD_ALONE_INDEX, 1);
      send(bank[0], OP_FETCH_ADD, word_of(line[bank], 0), 64'd1, '0);
      taken[bank] = 1;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        seen[bank][e] = 0;
      end
    end
    wait_answered(1000);
    wait_all_durable(3000);

    for (int t = 0; t < QUEUE_DEPTH; t++) begin
      rsp_ready_percent0 = 0;
      rsp_ready_percent1 = 0;
      for (int i = 0; i < ARBITER_ROOM; i++) begin
        send(0, OP_FETCH_ADD, word_of(line[0], 2), 64'd1, '0);
        taken[0]++;
      end
      wait_cycles(30);
      for (int r = 0; r <= BANK_RESPONSE_ROOM; r++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (r == BANK_RESPONSE_ROOM) begin
            seen[bank][taken[bank] % QUEUE_DEPTH] = 1;
          end
          send(0, OP_FETCH_ADD, word_of(line[bank], r % 4), 64'(r + 1), '0);
          taken[bank]++;
        end
      end
      wait_west_taken(400, $sformatf("try %0d: %0d atomics with the east ports stopped", t,
                                     ARBITER_ROOM + NUM_BANKS * (BANK_RESPONSE_ROOM + 1)));
      wait_cycles(40);
      target = memory.acks_sent + 1;
      force_close();
      wait_cycles(100);
      rsp_ready_percent0 = 100;
      rsp_ready_percent1 = 100;
      wait_until_count(memory.acks_sent, target, 1500,
                       $sformatf("try %0d: acknowledge of an epoch closed with one atomic held in each bank's queue", t));
      wait_answered(1000);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(bank[0], OP_FETCH_ADD, word_of(line[bank], 1), 64'd1, '0);
        taken[bank]++;
      end
      wait_answered(1000);
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (!seen[bank][e]) begin
          fail($sformatf("test error: bank %0d never held its atomic in queue place %0d (relative)", bank, e));
        end
      end
    end
  endtask

  // THE NEXT EPOCH IN EVERY QUEUE PLACE
  // Every atomic of an epoch has been answered when it closes, and each bank
  // holds four dirty lines of it. The write channel is held over the close,
  // so no bank can end its flush. With east port 0 stopped, atomics of the
  // next epoch then fill each bank's response path and every place of its
  // queue, and the rest wait at west port 0. Once the write channel runs
  // again, the flushes end and the barrier must go out while east port 0 is
  // still stopped. A bank that took any of the queued atomics for the closed
  // epoch would hold the barrier until their answers could leave.
  localparam int NEXT_FILL_INDEX = 144;   // four dirty lines, then the line of the next epoch
  localparam int NEXT_FILL_BARRIER_CYCLES = 600;

  task automatic next_epoch_in_every_queue_place();
    line_addr_t next[NUM_BANKS];
    int         target;
    int         start;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      next[bank] = make_line(bank, NEXT_FILL_INDEX + 4, 1);
      send(bank[0], OP_FETCH_ADD, word_of(next[bank], 0), 64'd1, '0);
    end
    wait_answered(1000);
    wait_all_durable(3000);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int i = 0; i < 4; i++) begin
        send(i[0], OP_FETCH_ADD, word_of(make_line(bank, NEXT_FILL_INDEX + i, 1), i), 64'(i + 1), '0);
      end
    end
    wait_answered(1000);

    memory.wr_hold = 1;
    rsp_ready_percent0 = 0;
    target = memory.barriers_accepted + 1;
    force_close();
    for (int r = 0; r < ARBITER_ROOM + BANK_RESPONSE_ROOM + QUEUE_DEPTH; r++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(0, OP_FETCH_ADD, word_of(next[bank], r % 4), 64'(r + 1), '0);
      end
    end
    wait_west_stalled(40, 1000, "atomics of the next epoch behind a stopped east port");
    start = cycle;
    memory.wr_hold = 0;
    wait_until_count(memory.barriers_accepted, target, NEXT_FILL_BARRIER_CYCLES,
                     "barrier of an answered epoch while the next epoch's atomics fill every bank queue");
    $display("epochs: barrier %0d cycles after the write channel ran again, with every bank queue full of the next epoch",
             cycle - start);
    rsp_ready_percent0 = 100;
    wait_answered(3000);
  endtask

  // CLOSE PERIOD UNDER STEADY TRAFFIC
  // West0 offers a fetch-add in every cycle over 24 lines that hit, and
  // barriers are acknowledged after 8 cycles, so each flush is far shorter
  // than the interval. With an accept in every cycle, the spacing of two
  // epoch boundaries in accept cycles is the spacing of their closes.
  localparam int PERIOD_LINES = 24;
  localparam int PERIOD_INDEX = 60;

  task automatic close_period_under_load();
    int         intervals[3];
    line_addr_t lines[PERIOD_LINES];
    int         barrier_latency;

    intervals = '{100, 250, 333};
    barrier_latency = memory.barrier_latency;
    memory.barrier_latency = 8;
    for (int i = 0; i < PERIOD_LINES; i++) begin
      lines[i] = make_line(i % NUM_BANKS, PERIOD_INDEX + i / NUM_BANKS, 1);
      send(i[0], OP_FETCH_ADD, word_of(lines[i], 0), 64'd1, '0);
    end
    wait_answered(1000);

    foreach (intervals[n]) begin
      int    count;
      int    first;
      int    first_accept;
      int    last_accept;
      int    closes[$];
      string spacings;
      bit    off_period;

      set_epoch_interval(intervals[n]);
      wait_all_durable(3000);
      wait_cycles(60);
      boundary_cycles.delete();
      count = 3 * intervals[n] + 40;
      first = model.last_index() + 1;
      for (int k = 0; k < count; k++) begin
        send(0, OP_FETCH_ADD, word_of(lines[k % PERIOD_LINES], (k / PERIOD_LINES) % 4), 64'(k % 251 + 1), '0);
      end
      wait_west_taken(count + 300, $sformatf("steady traffic at interval %0d", intervals[n]));
      wait_answered(1000);
      wait_all_durable(3000);

      first_accept = model.history[first].accept_cycle;
      last_accept = model.history[model.last_index()].accept_cycle;
      if (last_accept - first_accept != count - 1) begin
        fail($sformatf("test error: %0d fetch-adds at interval %0d took %0d cycles at west0, so the boundaries do not time the closes",
                       count, intervals[n], last_accept - first_accept + 1));
      end
      foreach (boundary_cycles[i]) begin
        if (boundary_cycles[i] > first_accept && boundary_cycles[i] <= last_accept) begin
          closes.push_back(boundary_cycles[i]);
        end
      end
      register_checks++;
      if (closes.size() < 3) begin
        fail($sformatf("EPOCH_INTERVAL %0d: %0d closes in %0d cycles of steady traffic, at least 3 expected",
                       intervals[n], closes.size(), count));
      end
      spacings = "";
      off_period = 0;
      for (int i = 1; i < closes.size(); i++) begin
        int spacing;
        spacing = closes[i] - closes[i - 1];
        spacings = {spacings, $sformatf(" %0d", spacing)};
        off_period |= spacing < intervals[n] - 1 || spacing > intervals[n] + 1;
      end
      $display("epochs: interval %0d, closes under steady traffic%s cycles apart", intervals[n], spacings);
      if (off_period) begin
        fail($sformatf("EPOCH_INTERVAL %0d: epochs closed%s cycles apart under steady traffic, the interval within one cycle expected",
                       intervals[n], spacings));
      end
    end
    memory.barrier_latency = barrier_latency;
  endtask

  // EPOCHS
  task automatic test_epochs();
    int          fill_latency;
    int          barrier_latency;
    int          target;
    logic [31:0] status;
    logic [7:0]  first_epoch;

    fill_latency = memory.fill_latency;
    barrier_latency = memory.barrier_latency;
    set_epoch_interval(60000);

    // CLOSE WHILE MISSES ARE PARKED
    memory.fill_latency = 200;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 30, 1), bank % 4), 64'(bank + 1), '0);
    end
    wait_cycles(20);
    force_close();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 31, 1), 0), 64'd1, '0);
      send(!bank[0], OP_SWAP, word_of(make_line(bank, 30, 1), (bank + 1) % 4), 64'(bank), '0);
    end
    target = memory.acks_sent + 1;
    wait_until_count(memory.acks_sent, target, 1500, "acknowledge of the epoch closed over parked misses");
    wait_answered(1500);
    target = memory.barriers_accepted + 1;
    force_close();
    wait_until_count(memory.barriers_accepted, target, 1500, "barrier of the following epoch");
    wait_cycles(10);
    power_loss(30, pl_skew);
    memory.fill_latency = fill_latency;
    send(0, OP_FETCH_ADD, word_of(make_line(1, 30, 1), 0), 64'd1, '0);
    wait_recovered(3000);
    wait_answered(1500);

    // COPY ON WRITE
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(150);
    force_close();
    wait_cycles(60);
    force_close();
    wait_cycles(60);
    stop_traffic();
    wait_answered(2000);

    // ATOMICS STAMPED JUST BEFORE A CLOSE
    working_lines.delete();
    working_lines.push_back(make_line(3, 50, 1));
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(3 * k + 5);
      force_close();
    end
    stop_traffic();
    wait_answered(2000);

    // FOUR CLOSED EPOCHS WAIT FOR THEIR ACKNOWLEDGE
    memory.barrier_latency = 400;
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 20;
    for (int k = 0; k < 7; k++) begin
      wait_cycles(25);
      force_close();
    end
    stop_traffic();
    wait_answered(2000);
    memory.barrier_latency = barrier_latency;
    wait_all_durable(4000);
    $display("epochs: at most %0d barriers waited at once", memory.barriers_max_pending);

    // EVERY BANK OVER A CLOSE
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      held_responses_over_close(bank);
      flush_under_load(bank);
    end
    wait_all_durable(3000);
    $display("epochs: barrier under full load on one bank at most %0d cycles after the close command",
             flush_under_load_max);

    // EVERY QUEUE PLACE OVER A CLOSE
    cycle_limit += 10000;
    held_alone_over_close();
    next_epoch_in_every_queue_place();
    wait_all_durable(3000);

    // EVERY INDEX OF A BANK OVER A CLOSE
    flush_every_index(0);
    flush_every_index(5);

    // CLOSE PERIOD
    close_period_under_load();

    // EPOCH NUMBERS WRAP IN THE TAGS
    read_status(status);
    first_epoch = status[STATUS_OPEN_EPOCH_LSB +: 8];
    memory.barrier_latency = 12;
    set_epoch_interval(6);
    set_working_set(WORKING_SET_FIRST, 16);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 25;
    wait_cycles(900);
    stop_traffic();
    wait_answered(2000);
    memory.barrier_latency = barrier_latency;
    set_epoch_interval(EPOCH_INTERVAL_RESET);
    read_status(status);
    register_checks++;
    $display("epochs: open epoch went from %0d to %0d", first_epoch, status[STATUS_OPEN_EPOCH_LSB +: 8]);
    if (8'(status[STATUS_OPEN_EPOCH_LSB +: 8] - first_epoch) < 8'd16) begin
      fail($sformatf("open epoch went from %0d to %0d, at least 16 closes expected",
                     first_epoch, status[STATUS_OPEN_EPOCH_LSB +: 8]));
    end
    finish_run(3000);
  endtask

  // A compare-swap is logged in the log word that holds the run's stuck log
  // bit, with a one on that bit of its compare value, so its replay must
  // correct the entry or the swap is lost. Without a stuck bit the same
  // entry replays with no error.
  task automatic replay_corrected_entry();
    int           address;
    logic [255:0] mask;
    int           value;
    bit           faulty;
    int           stuck_bit;
    int           compare_lsb;
    int           fillers;
    int           expected[4];
    logic [31:0]  counts;
    log_entry_t   probe;
    word_addr_t   scratch;
    word_addr_t   word;
    word_t        old_value;

    // Place of the compare field in a log entry, whose bits 119:0 the low
    // log macro holds
    probe = '0;
    probe.compare = '1;
    compare_lsb = 0;
    while (!probe[compare_lsb]) begin
      compare_lsb++;
    end

    faulty = macro_fault("fakeram_256x128", address, mask, value);
    stuck_bit = compare_lsb + 48;
    if (faulty) begin
      stuck_bit = -1;
      for (int i = 0; i < 128; i++) begin
        if (mask[i]) begin
          stuck_bit = stuck_bit < 0 ? i : 999;
        end
      end
      if (value != 0 || stuck_bit < compare_lsb || stuck_bit >= compare_lsb + 64) begin
        fail_now($sformatf("stuck log bits %h: one bit of the compare field (%0d to %0d), stuck at 0, expected",
                           mask, compare_lsb, compare_lsb + 63));
      end
    end else begin
      address = 5;
    end

    // The swap and the compare-swap take the two sequence numbers before and
    // at the even entry of that log word. Up to a log's worth of fillers go
    // first, and retire as their epochs close.
    scratch = word_of(make_line(0, 90, 1), 0);
    word = word_of(make_line(1, 90, 1), 0);
    fillers = ((2 * address - 1 - int'(model.next_seq())) % LOG_DEPTH + LOG_DEPTH) % LOG_DEPTH;
    for (int i = 0; i < fillers; i++) begin
      send(0, OP_FETCH_ADD, scratch, 64'd1, '0);
    end
    wait_answered(5000);
    wait_all_durable(5000);
    set_epoch_interval(60000);
    old_value = {$urandom, $urandom} | (64'd1 << (stuck_bit - compare_lsb));
    send(0, OP_SWAP, word, old_value, '0);
    send(0, OP_COMPARE_SWAP, word, 64'($urandom), old_value);
    wait_answered(2000);
    if (int'(model.next_seq() - 16'd1) % LOG_DEPTH != 2 * address) begin
      fail_now($sformatf("test error: the compare-swap took sequence %0d, not the log word %0d",
                         model.next_seq() - 16'd1, address));
    end

    read_register(REG_ECC_ERRORS, counts);
    for (int i = 0; i < 4; i++) begin
      expected[i] = int'(counts[8*i +: 8]);
    end
    expected[COUNT_LOG_CORRECTED] += int'(faulty);
    power_loss(30, 0);
    wait_cycles(20);
    wait_open(3000);
    expect_error_counts(expected, "replay of the log entry on the stuck bit");

    // The next atomic on the word reads the swapped value
    send(1, OP_FETCH_ADD, word, 64'd0, '0);
    wait_answered(1000);
    set_epoch_interval(EPOCH_INTERVAL_RESET);
    $display("powerloss: compare-swap replayed from log word %0d, %s", address,
             faulty ? $sformatf("stuck bit %0d", stuck_bit) : "no stuck bit");
  endtask

  // POWER LOSS
  task automatic test_powerloss();
    int target;
    int offsets[5];
    int skews[5];

    offsets = '{-3, -1, 0, 1, 3};
    skews = '{0, 2, -2, 1, -1};
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 60;
    wait_cycles(250);

    // MID-FLUSH
    target = memory.barriers_accepted + 1;
    wait_until_count(memory.barriers_accepted, target, 400, "first barrier");
    target = memory.writes_accepted + 3;
    wait_until_count(memory.writes_accepted, target, 400, "writes of the next flush");
    power_loss(40, pl_skew);
    wait_recovered(3000);
    wait_cycles(150);

    // RESPONSE HELD ACROSS A CLOSE
    // Three atomics are applied while port 0 is stopped, so their responses
    // wait in the east strip. Their epoch's acknowledge must wait for those
    // responses, or the power loss would drop them after their log entries
    // retired, and replay could never answer them.
    stop_traffic();
    wait_answered(3000);
    rsp_ready_percent0 = 0;
    for (int bank = 0; bank < 3; bank++) begin
      send(0, OP_FETCH_ADD, word_of(make_line(bank, 70, 1), 0), 64'd1, '0);
    end
    wait_cycles(60);
    force_close();
    wait_cycles(300);
    power_loss(40, pl_skew);
    rsp_ready_percent0 = 100;
    traffic_mode = TRAFFIC_RANDOM;
    wait_recovered(3000);
    wait_cycles(150);

    // BETWEEN BARRIER AND ACKNOWLEDGE
    target = memory.barriers_accepted + 1;
    wait_until_count(memory.barriers_accepted, target, 400, "barrier");
    wait_cycles(20);
    power_loss(30, -2);
    wait_recovered(3000);
    wait_cycles(150);

    // ACKNOWLEDGE RACING THE POWER LOSS
    for (int k = 0; k < 5; k++) begin
      target = memory.barriers_accepted + 1;
      wait_until_count(memory.barriers_accepted, target, 400, "barrier");
      wait_cycles(memory.barrier_latency - 4 - skews[k] + offsets[k]);
      power_loss(25, skews[k]);
      wait_recovered(3000);
      wait_cycles(120);
    end

    // DURING TAG INVALIDATION
    power_loss(20, 0);
    wait_cycles(100);
    power_loss(20, 1);
    wait_recovered(3000);
    wait_cycles(120);

    // DURING REPLAY
    rsp_ready_percent0 = 0;
    rsp_ready_percent1 = 0;
    wait_cycles(80);
    power_loss(20, 0);
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;
    target = model.replayed_checked + 1;
    wait_until_count(model.replayed_checked, target, 2000, "first REPLAYED response");
    wait_cycles(2);
    power_loss(15, -1);
    wait_recovered(3000);
    wait_cycles(200);

    // EVERY BANK ASLEEP
    // With all earlier epochs durable, every bank takes updates that stay in
    // the open epoch, and the engine then idles until every bank clock gate
    // has closed. The power loss must still clear the tags of the sleeping
    // banks, or the replay would apply those updates a second time. The
    // atomics sent after it read every word back.
    stop_traffic();
    wait_answered(3000);
    wait_all_durable(3000);
    set_epoch_interval(60000);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 110, 1), 0), 64'(bank + 1), '0);
      send(!bank[0], OP_SWAP, word_of(make_line(bank, 110, 1), 1), {$urandom, $urandom}, '0);
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 110, 1), 0), 64'd3, '0);
      send(!bank[0], OP_COMPARE_SWAP, word_of(make_line(bank, 111, 1), 2), {$urandom, $urandom},
           model.head_value(word_of(make_line(bank, 111, 1), 2)));
    end
    wait_answered(2000);
    wait_cycles(100);
    power_loss(30, pl_skew);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 110, 1), 0), 64'd0, '0);
      send(!bank[0], OP_FETCH_ADD, word_of(make_line(bank, 110, 1), 1), 64'd0, '0);
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, 111, 1), 2), 64'd0, '0);
    end
    wait_recovered(3000);
    wait_answered(2000);
    set_epoch_interval(EPOCH_INTERVAL_RESET);

    // CORRECTED LOG ENTRY IN THE REPLAY
    // The earlier replays may have met the stuck bit as well, so the log's
    // corrected count is checked only over this step.
    stop_traffic();
    wait_answered(3000);
    replay_corrected_entry();
    if (macro_faulty("fakeram_256x128")) begin
      error_counts_expected[COUNT_LOG_CORRECTED] = -1;
    end

    // EVERY DATA BIT OF THE BANKS
    data_bit_sweep();
    finish_run(4000);
  endtask

  // RESETS
  task automatic check_interval(logic [31:0] value, bit okay, bit completed, int expected, string where);
    register_checks++;
    if (!completed || !okay) begin
      fail($sformatf("%s: transfer completed %b okay %b", where, completed, okay));
    end else if (value[15:0] != 16'(expected)) begin
      fail($sformatf("%s: EPOCH_INTERVAL reads %0d, %0d expected", where, value[15:0], expected));
    end
  endtask

  task automatic expect_error_response(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] unused;
    bit          okay;
    bit          completed;
    ahb.transfer_sized(write, address, size, 32'd77, unused, okay, completed);
    register_checks++;
    if (!completed || okay) begin
      fail($sformatf("%s: completed %b with %s, ERROR expected", what, completed, okay ? "OKAY" : "ERROR"));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] unused;
    bit          okay;
    bit          completed;
    int          offsets[7];

    set_working_set(WORKING_SET_FIRST, 64);

    // CORE RESET ALONE IN MID-TRAFFIC
    // The west valids stay up through the reset, so the first cycle after it
    // already offers a request.
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(200);
    core_reset(CORE_RESET_CYCLES, 0.35);
    wait_accepting(1500);
    wait_cycles(200);

    // FABRIC RESET ALONE IN MID-TRAFFIC
    // The close rate shows which interval the core uses. A small working set
    // keeps each flush short, so that the rate follows the interval.
    set_working_set(WORKING_SET_FIRST, 16);
    traffic_mode = TRAFFIC_QUARTER;
    set_epoch_interval(30);
    check_close_rate(250, 5, 20, "interval 30");
    fabric_reset_first_access(FABRIC_RESET_CYCLES, 0.6, 0, REG_EPOCH_INTERVAL, '0, value, okay, completed);
    check_interval(value, okay, completed, EPOCH_INTERVAL_RESET, "read at the first edge after a fabric reset");
    wait_cycles(100);
    check_close_rate(350, 1, 5, "interval 100 after a fabric reset");

    // BOTH RESETS TOGETHER
    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    set_epoch_interval(30);
    fork
      core_reset(CORE_RESET_CYCLES, 0.15);
      fabric_reset(FABRIC_RESET_CYCLES, 0.15);
    join
    read_register(REG_EPOCH_INTERVAL, value);
    check_interval(value, 1, 1, EPOCH_INTERVAL_RESET, "after both resets");
    wait_accepting(1500);
    wait_cycles(100);

    // FABRIC RESET IN EACH CYCLE OF AN AHB TRANSFER
    for (int k = 0; k < 4; k++) begin
      fork
        ahb.transfer(1, REG_EPOCH_INTERVAL, 32'd55, unused, okay, completed);
        begin
          repeat (k) @(posedge hclk);
          fabric_reset_first_access(FABRIC_RESET_CYCLES, 0.3 + 0.6 * k, 1, REG_EPOCH_INTERVAL, 32'(60 + k),
                                    value, okay, completed);
        end
      join
      read_register(REG_EPOCH_INTERVAL, value);
      check_interval(value, 1, 1, 60 + k, $sformatf("after a write at the first edge after a fabric reset %0d cycles into a transfer", k));
    end
    set_epoch_interval(EPOCH_INTERVAL_RESET);

    // FIRST ACCESS AFTER A FABRIC RESET BEHIND ANOTHER SLAVE
    // A transfer at the first or second edge after hresetn rises is held
    // until the port leaves reset, and is then carried out.
    stop_traffic();
    wait_answered(2000);
    for (int k = 0; k < 4; k++) begin
      int address_edge;
      address_edge = 1 + k / 2;
      if (k % 2 == 0) begin
        first_access_behind_other_slave(FABRIC_RESET_CYCLES + k, address_edge, 0, REG_ID, '0, value, okay, completed);
        register_checks++;
        if (!completed || !okay || value != ID_VALUE) begin
          fail($sformatf("ID read with its address phase at edge %0d after hresetn rises: completed %b okay %b, reads %h, %h expected",
                         address_edge, completed, okay, value, ID_VALUE));
        end
      end else begin
        first_access_behind_other_slave(FABRIC_RESET_CYCLES + k, address_edge, 1, REG_EPOCH_INTERVAL,
                                        32'(70 + k), unused, okay, completed);
        read_register(REG_EPOCH_INTERVAL, value);
        register_checks++;
        if (!completed || !okay || value[15:0] != 16'(70 + k)) begin
          fail($sformatf("EPOCH_INTERVAL write of %0d with its address phase at edge %0d after hresetn rises: completed %b okay %b, reads %0d after it",
                         70 + k, address_edge, completed, okay, value[15:0]));
        end
      end
    end
    set_epoch_interval(EPOCH_INTERVAL_RESET);

    // CORE RESET IN EACH CYCLE OF A CONFIGURATION CROSSING
    set_working_set(WORKING_SET_FIRST, 16);
    traffic_mode = TRAFFIC_QUARTER;
    offsets = '{0, 1, 2, 3, 5, 8, 12};
    for (int k = 0; k < 7; k++) begin
      write_register(REG_EPOCH_INTERVAL, 32'(30 + 4 * (k % 2)));
      wait_cycles(offsets[k]);
      core_reset(CORE_RESET_CYCLES, 0.1 + 0.11 * k);
      wait_accepting(1500);
      wait_cycles(150);
      check_close_rate(300, 6, 30, $sformatf("interval 30 after a core reset %0d cycles into its crossing",
                                             offsets[k]));
    end

    // FABRIC RESET IN EACH CYCLE OF A CONFIGURATION CROSSING
    for (int k = 0; k < 4; k++) begin
      fork
        write_register(REG_EPOCH_INTERVAL, 32'd30);
        begin
          repeat (k + 2) @(posedge hclk);
          fabric_reset(FABRIC_RESET_CYCLES, 0.2 + 0.5 * k);
        end
      join
      wait_cycles(60);
      check_close_rate(350, 1, 5, $sformatf("interval 100 after a fabric reset %0d cycles into a crossing", k));
    end

    // CONTROL PORT DURING A CORE RESET
    set_epoch_interval(45);
    fork
      core_reset(CORE_RESET_CYCLES, 0.5);
      begin
        // The fabric sees the core reset two or three hclk cycles late
        wait_cycles(6);
        read_status(value);
        register_checks++;
        if (!value[STATUS_CORE_IN_RESET] || value[23:0] != '0) begin
          fail($sformatf("STATUS reads %h during a core reset, CORE_IN_RESET set and bits 23:0 zero expected",
                         value));
        end
        expect_error_response(1, REG_CONTROL, 3'b010, "close command during a core reset");
        read_register(REG_EPOCH_INTERVAL, value);
        check_interval(value, 1, 1, 45, "read during a core reset");

        // The reads as the reset clears come before the first snapshot
        // after it, and read_status checks that they show zero fields.
        read_status(value);
        for (int tries = 0; value[STATUS_CORE_IN_RESET] || !value[STATUS_VALID]; tries++) begin
          if (tries == 30) begin
            fail_now($sformatf("STATUS %h: no valid snapshot within 30 reads of a core reset", value));
          end
          read_status(value);
        end
      end
    join
    wait_accepting(1500);
    wait_cycles(150);
    check_close_rate(300, 4, 20, "interval 45 after a core reset");

    // STATUS READS IN EVERY HCLK CYCLE OVER A CORE RESET
    // The fall of rst_n moves across the hclk period from try to try, and
    // every read that shows CORE_IN_RESET must show zero fields.
    for (int k = 0; k < 5; k++) begin
      logic [31:0] values[$];
      int          in_reset;
      bit          fields_before;
      fork
        ahb.read_stream(REG_STATUS, 16, values);
        begin
          repeat (3) @(posedge hclk);
          #(0.15 + 0.45 * k);
          core_reset(CORE_RESET_CYCLES, 0.05);
        end
      join
      in_reset = 0;
      fields_before = values[0][23:0] != '0;
      foreach (values[i]) begin
        check_status_word(values[i]);
        in_reset += int'(values[i][STATUS_CORE_IN_RESET]);
      end
      register_checks++;
      if (in_reset == 0 || !fields_before) begin
        fail($sformatf("test error: try %0d of STATUS reads over a core reset saw CORE_IN_RESET in %0d reads, first read %h",
                       k, in_reset, values[0]));
      end
      wait_accepting(1500);
      wait_cycles(60);
    end

    // CONTROL PORT ERRORS
    read_register(REG_ID, value);
    register_checks++;
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h, %h expected", value, ID_VALUE));
    end
    write_register(REG_ID, 32'h0);
    read_register(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h after a write, a read-only register ignores writes", value));
    end
    expect_error_response(1, REG_EPOCH_INTERVAL | 12'h2, 3'b010, "write to an unaligned address");
    expect_error_response(1, 12'h100, 3'b010, "write to an unlisted address");
    expect_error_response(0, 12'h7fc, 3'b010, "read of an unlisted address");
    expect_error_response(0, REG_EPOCH_INTERVAL, 3'b000, "byte read");
    expect_error_response(1, REG_EPOCH_INTERVAL, 3'b001, "halfword write");
    read_register(REG_EPOCH_INTERVAL, value);
    check_interval(value, 1, 1, 45, "after a refused halfword write");
    set_epoch_interval(EPOCH_INTERVAL_RESET);

    // FIRST STATUS READ AFTER A FABRIC RESET
    // A snapshot needs a whole round trip, so a read at the first edge after
    // the reset still finds STATUS_VALID clear and the snapshot fields zero.
    fabric_reset_first_access(FABRIC_RESET_CYCLES, 0.6, 0, REG_STATUS, '0, value, okay, completed);
    register_checks++;
    if (!completed || !okay) begin
      fail($sformatf("STATUS read at the first edge after a fabric reset: completed %b okay %b", completed, okay));
    end else if (value[STATUS_VALID] || value[23:0] != '0) begin
      fail($sformatf("STATUS reads %h at the first edge after a fabric reset, before any snapshot", value));
    end
    for (int tries = 0; !value[STATUS_VALID]; tries++) begin
      if (tries == 12) begin
        fail_now("STATUS_VALID not set within 12 reads after a fabric reset");
      end
      read_status(value);
    end

    finish_run(3000);
  endtask

  // ECC
  // One atomic at a time, so that every read that meets an error is an
  // event of its own cycle.
  task automatic serial(bit port, logic [1:0] op, word_addr_t word, word_t operand, word_t compare);
    send(port, op, word, operand, compare);
    wait_answered(1000);
  endtask

  // The data macros of the run hold stuck-at-0 bits at one index, one bit of
  // word 2, two of word 3 and optionally one of word 0. A word stored with a
  // one on a stuck bit reads with an error, so the values written choose the
  // error class: a one on one bit gives a single error, ones on both bits of
  // word 3 a double one. Word 0 has a decoder of its own, so its bit is best
  // one whose syndrome holds check bit 7, such as bit 5.
  task automatic stuck_data_bits();
    int           index;
    logic [255:0] mask;
    int           value;
    int           word0_bit;
    int           word2_bit;
    int           word3_bits[$];
    logic [31:0]  counts;
    int           expected[4];
    line_addr_t   lines[NUM_BANKS];
    word_addr_t   word2;
    word_addr_t   word3;
    word_addr_t   word0;
    word_t        value0;
    word_t        value2;
    word_t        value3;
    word_t        single3;
    word_t        double3;
    int           line_tag;

    if (!macro_fault("fakeram7_256x256", index, mask, value)) begin
      fail_now("the ecc test needs stuck data bits, +stuck_fakeram7_256x256=INDEX:MASK");
    end
    word0_bit = -1;
    word2_bit = -1;
    for (int i = 0; i < 256; i++) begin
      if (mask[i] && i / 64 == 0 && word0_bit < 0) begin
        word0_bit = i;
      end else if (mask[i] && i / 64 == 2 && word2_bit < 0) begin
        word2_bit = i % 64;
      end else if (mask[i] && i / 64 == 3) begin
        word3_bits.push_back(i % 64);
      end else if (mask[i]) begin
        word2_bit = -2;
      end
    end
    if (value != 0 || word2_bit < 0 || word3_bits.size() != 2) begin
      fail_now($sformatf("stuck data bits %h: one bit of word 2, two of word 3 and at most one of word 0, stuck at 0, expected",
                         mask));
    end
    single3 = 64'd1 << word3_bits[0];
    double3 = single3 | (64'd1 << word3_bits[1]);

    read_register(REG_ECC_ERRORS, counts);
    for (int i = 0; i < 4; i++) begin
      expected[i] = int'(counts[8*i +: 8]);
    end

    // SINGLE ERRORS
    // The first atomic fills the line and adds one to word 0, and the fill
    // must bring words 2 and 3, and word 0 after the add, with zeros on the
    // stuck bits, so the tag is picked to give that.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line_tag = 0;
      do begin
        line_tag++;
        lines[bank] = make_line(bank, index, line_tag);
        value0 = model.head_value(word_of(lines[bank], 0)) + 64'd1;
        value2 = model.head_value(word_of(lines[bank], 2));
        value3 = model.head_value(word_of(lines[bank], 3));
      end while ((value2[word2_bit] || (value3 & double3) != '0 || (word0_bit >= 0 && value0[word0_bit]))
                 && line_tag < 1000);
      if (value2[word2_bit] || (value3 & double3) != '0 || (word0_bit >= 0 && value0[word0_bit])) begin
        fail_now($sformatf("no line of bank %0d at index %0d starts with zeros on the stuck bits", bank, index));
      end
      word2 = word_of(lines[bank], 2);
      word3 = word_of(lines[bank], 3);
      value2 = {$urandom, $urandom} | (64'd1 << word2_bit);
      value3 = ({$urandom, $urandom} & ~double3) | single3;
      serial(0, OP_FETCH_ADD, word_of(lines[bank], 0), 64'd1, '0);
      serial(0, OP_SWAP, word2, value2, '0);
      serial(1, OP_SWAP, word3, value3, '0);
      serial(0, OP_FETCH_ADD, word2, 64'd0, '0);
      serial(1, OP_FETCH_ADD, word3, 64'd0, '0);

      // The last three reads meet the single error of word 2
      expected[COUNT_BANK_CORRECTED] += 3;

      // A one on the stuck bit of word 0, read back by the next atomic
      if (word0_bit >= 0) begin
        word0 = word_of(lines[bank], 0);
        value0 = {$urandom, $urandom} | (64'd1 << word0_bit);
        serial(0, OP_SWAP, word0, value0, '0);
        serial(1, OP_FETCH_ADD, word0, 64'd0, '0);
        expected[COUNT_BANK_CORRECTED] += 2;
      end
    end
    expect_error_counts(expected, "single errors in words 2 and 3");

    // DOUBLE ERROR IN WORD 3
    // The atomic on word 3 is answered DATA_ERROR, and one on word 2 of the
    // same line goes ahead with the corrected value.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      word2 = word_of(lines[bank], 2);
      word3 = word_of(lines[bank], 3);
      serial(0, OP_SWAP, word3, model.head_value(word3) | double3, '0);
      model.expect_data_error(word3);
      serial(1, OP_FETCH_ADD, word3, 64'd1, '0);
      serial(0, OP_FETCH_ADD, word2, 64'd0, '0);

      // All three reads meet a single error, the last two also the double
      expected[COUNT_BANK_CORRECTED] += 3;
      expected[COUNT_BANK_UNCORRECTABLE] += 2;
    end
    expect_error_counts(expected, "double errors in word 3");
    $display("ecc: stuck data bits at index %0d, word 0 bit %0d, word 2 bit %0d, word 3 bits %0d and %0d",
             index, word0_bit, word2_bit, word3_bits[0], word3_bits[1]);
  endtask

  // A line that the run has not touched yet may start from zeros in host
  // memory. The reference model takes them as its base.
  task automatic zero_line(line_addr_t line);
    for (int w = 0; w < 4; w++) begin
      memory.volatile_image[word_of(line, w)] = '0;
      memory.durable_image[word_of(line, w)] = '0;
      model.base_image[word_of(line, w)] = '0;
    end
  endtask

  // The counts are cleared only once they show every earlier event, so no
  // event still crossing to the fabric is lost in the clear.
  task automatic clear_error_counts();
    logic [31:0] value;
    write_register(REG_ECC_ERRORS, 32'hffff_ffff);
    read_register(REG_ECC_ERRORS, value);
    register_checks++;
    if (value != '0) begin
      fail($sformatf("ECC_ERRORS reads %h after clearing", value));
    end
  endtask

  // EVERY DATA BIT
  // With all 256 data bits of one index stuck at 0, a word stored as a
  // single one reads with a single error at that bit. Every bank walks the
  // one through each word of its line at that index, and each swap returns
  // the value before it, corrected. The last value of each word is also
  // read by the flush of a close, so the durable image holds the corrected
  // line.
  task automatic data_bit_sweep();
    int           index;
    logic [255:0] mask;
    int           value;
    int           expected[4];
    logic [31:0]  interval;
    line_addr_t   line;
    word_addr_t   word;

    if (!macro_fault("fakeram7_256x256", index, mask, value) || mask != '1 || value != 0) begin
      fail_now("the data bit sweep needs a whole data word stuck at 0, +stuck_fakeram7_256x256=INDEX:<64 digits f>");
    end
    cycle_limit += 100000;
    read_register(REG_EPOCH_INTERVAL, interval);
    set_epoch_interval(60000);
    wait_all_durable(3000);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line = make_line(bank, index, 1);
      zero_line(line);
      for (int w = 0; w < 4; w++) begin
        word = word_of(line, w);
        clear_error_counts();
        for (int j = 0; j < 64; j++) begin
          serial(j % 2, OP_SWAP, word, 64'd1 << j, '0);
        end
        wait_all_durable(3000);
        serial(0, OP_SWAP, word, '0, '0);

        // 63 swaps, the flush read and the last swap
        expected = '{-1, -1, 65, 0};
        expect_error_counts(expected, $sformatf("bank %0d word %0d, a single error at each data bit", bank, w));
      end
    end
    wait_all_durable(3000);
    clear_error_counts();
    set_epoch_interval(int'(interval[15:0]));
    $display("ecc: single errors at all 256 data bits of index %0d in %0d banks", index, NUM_BANKS);
  endtask

  // EVERY CHECK BIT AND EVERY EVEN SYNDROME
  // With the check bits of one index stuck at 0, a word reads with errors on
  // the check bits that its code sets, so the value stored chooses the error
  // pattern. One set bit is a single error and is corrected. An even count,
  // two to eight, is uncorrectable: the atomic is answered DATA_ERROR with
  // the word as stored, and the word keeps its error through every later
  // write-back. Each line with such words is left for a fresh line of the
  // index, whose miss pushes it as the victim, and the durable image then
  // holds its words as stored.
  localparam int EVEN_GROUPS_CHECKED = 12;

  task automatic check_bit_sweep();
    int           index;
    logic [255:0] mask;
    int           value;
    word_t        by_check[256];
    logic [7:0]   even[$];
    int           expected[4];
    int           line_tag;
    int           groups;
    bit           line_bad;     // the line at the index holds an uncorrectable word
    bit           line_dirty;
    line_addr_t   line;
    word_addr_t   word;

    if (!macro_fault("fakeram7_256x32", index, mask, value) || mask != 256'hffff_ffff || value != 0) begin
      fail_now("the check bit sweep needs a whole check word stuck at 0, +stuck_fakeram7_256x32=INDEX:ffffffff");
    end
    cycle_limit += 120000;
    ecc_words_by_check(by_check);
    for (int s = 1; s < 256; s++) begin
      if ($countones(s) % 2 == 0) begin
        even.push_back(8'(s));
      end
    end
    wait_all_durable(3000);
    line_tag = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      clear_error_counts();
      expected = '{-1, -1, 0, 0};

      // SINGLE ERRORS
      line = make_line(bank, index, line_tag++);
      zero_line(line);
      for (int w = 0; w < 4; w++) begin
        word = word_of(line, w);
        for (int k = 0; k < 8; k++) begin
          serial(k % 2, OP_SWAP, word, by_check[1 << k], '0);
        end
        serial(0, OP_SWAP, word, '0, '0);
        expected[COUNT_BANK_CORRECTED] += 8;
      end
      expect_error_counts(expected, $sformatf("bank %0d, a single error at each check bit", bank));
      line_bad = 0;
      line_dirty = 1;

      // EVEN SYNDROMES
      // Bank 0 meets all 127 in every word, every other bank a seventh.
      groups = 0;
      for (int g = 0; g < even.size(); g++) begin
        if (bank != 0 && g % (NUM_BANKS - 1) != bank - 1) begin
          continue;
        end
        line = make_line(bank, index, line_tag++);
        zero_line(line);
        for (int w = 0; w < 4; w++) begin
          serial(w % 2, OP_SWAP, word_of(line, w), by_check[even[(g + 32 * w) % even.size()]], '0);
        end
        for (int w = 0; w < 4; w++) begin
          model.expect_data_error_as_read(word_of(line, w));
          serial(!w[0], OP_FETCH_ADD, word_of(line, w), 64'd1, '0);
        end

        // The miss reads the line before, and the other seven reads this one
        expected[COUNT_BANK_UNCORRECTABLE] += int'(line_bad) + 7;
        line_bad = 1;
        line_dirty = 1;
        groups++;
        if (groups % EVEN_GROUPS_CHECKED == 0) begin
          wait_all_durable(3000);
          expected[COUNT_BANK_UNCORRECTABLE]++;
          line_dirty = 0;
          expect_error_counts(expected, $sformatf("bank %0d, %0d groups of double errors in the check bits", bank, groups));
          clear_error_counts();
          expected = '{-1, -1, 0, 0};
        end
      end
      wait_all_durable(3000);
      expected[COUNT_BANK_UNCORRECTABLE] += int'(line_dirty && line_bad);
      expect_error_counts(expected, $sformatf("bank %0d, %0d groups of double errors in the check bits", bank, groups));
    end
    $display("ecc: single errors at all 8 check bits and %0d even syndromes at index %0d", even.size(), index);
  endtask

  // FLUSH READS BEHIND ATOMICS ON WORDS WITH DOUBLE ERRORS
  // A flush read that comes right behind an atomic of the next epoch on the
  // same line pushes the line as that atomic leaves it and must leave it
  // clean. An atomic on a word with an uncorrectable error is not applied
  // and its line goes back as read, which the flush read must take the same
  // way. Word 0 of 32 lines of each bank, two groups of the flush search,
  // holds a double error, and the lines of one bank are dirty when the epoch
  // closes. The write channel is held over the close, so the flush
  // stops after its first few lines. Then, with the channel running, the bank
  // takes an atomic on word 0 of each line in turn, in every third slot, and
  // atomics on a clean line between them. Under that load the flush reads
  // take every eighth slot, and the flush moves to the lowest dirty line, so
  // the slots before some of its reads hold an atomic on word 0 of the line
  // that it reads, whatever the phase. After the acknowledge of the closed
  // epoch an atomic on word 1 of each line must find it clean: a line left
  // dirty is pushed by its copy on write for the closed epoch after that
  // epoch's barrier, which the host memory model fails.
  localparam int BAD_FLUSH_INDEX = 96;    // first of the lines, at the start of a group of the flush search
  localparam int BAD_FLUSH_LINES = 32;
  localparam int BAD_FLUSH_OTHER_INDEX = 140;

  task automatic flush_behind_bad_words();
    line_addr_t lines[NUM_BANKS][BAD_FLUSH_LINES];
    line_addr_t other[NUM_BANKS];
    int         target;

    cycle_limit += 20000;
    wait_all_durable(3000);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      other[bank] = make_line(bank, BAD_FLUSH_OTHER_INDEX, 3);
      send(bank[0], OP_FETCH_ADD, word_of(other[bank], 0), 64'd1, '0);
      for (int j = 0; j < BAD_FLUSH_LINES; j++) begin
        lines[bank][j] = make_line(bank, BAD_FLUSH_INDEX + j, 3);
      end
    end
    wait_answered(1000);

    // The armed double error lands on word 0 of the next line that each
    // bank writes.
    for (int j = 0; j < BAD_FLUSH_LINES; j++) begin
      command(CONTROL_ARM_BANK, 32'd1 << CONTROL_DOUBLE_BIT);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(bank[0], OP_FETCH_ADD, word_of(lines[bank][j], 1), 64'(j + 1), '0);
      end
      wait_answered(1000);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        model.expect_data_error(word_of(lines[bank][j], 0));
      end
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      wait_all_durable(3000);
      for (int j = 0; j < BAD_FLUSH_LINES; j++) begin
        send(j % 2, OP_FETCH_ADD, word_of(lines[bank][j], 1), 64'd2, '0);
      end
      wait_answered(1000);
      memory.wr_hold = 1;
      target = memory.acks_sent + 1;
      force_close();
      memory.wr_hold = 0;
      for (int j = 0; j < BAD_FLUSH_LINES; j++) begin
        send(0, OP_FETCH_ADD, word_of(lines[bank][j], 0), 64'd4, '0);
        send(0, OP_FETCH_ADD, word_of(other[bank], 1 + j % 3), 64'd1, '0);
        send(0, OP_FETCH_ADD, word_of(other[bank], 1 + (j + 1) % 3), 64'd1, '0);
      end
      wait_answered(2000);
      wait_until_count(memory.acks_sent, target, 2000,
                       $sformatf("bank %0d: acknowledge of an epoch closed over lines with double errors", bank));
      for (int j = 0; j < BAD_FLUSH_LINES; j++) begin
        send(j % 2, OP_FETCH_ADD, word_of(lines[bank][j], 1), 64'd8, '0);
      end
      wait_answered(1000);
    end
    wait_all_durable(3000);
    $display("ecc: flush reads behind atomics on words with double errors, %0d lines in %0d banks",
             BAD_FLUSH_LINES, NUM_BANKS);
  endtask

  task automatic test_ecc();
    line_addr_t  lines[4][NUM_BANKS];
    logic [31:0] value;
    int          start;
    word_addr_t  word;
    logic [31:0] arm;

    set_epoch_interval(60000);
    for (int s = 0; s < 4; s++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lines[s][bank] = make_line(bank, 60 + s, 1);
        send(bank[0], OP_FETCH_ADD, word_of(lines[s][bank], 2), 64'd1, '0);
      end
    end
    wait_answered(2000);
    wait_all_durable(2000);
    write_register(REG_ECC_ERRORS, 32'hffff_ffff);
    read_register(REG_ECC_ERRORS, value);
    register_checks++;
    if (value != '0) begin
      fail($sformatf("ECC_ERRORS reads %h after clearing", value));
    end

    // SINGLE ERRORS IN DATA AND CHECK BITS
    // The armed error lands on word 0 of the next line written, which is the
    // line of the word 1 atomic, and the word 0 atomic then reads it back.
    for (int s = 0; s < 2; s++) begin
      arm = s == 1 ? (32'd1 << CONTROL_ON_CHECK) : 32'd0;
      wait_cycles(60);
      read_register(REG_ECC_ERRORS, value);
      command(CONTROL_ARM_BANK, arm);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(0, OP_FETCH_ADD, word_of(lines[s][bank], 1), 64'd3, '0);
        wait_answered(300);
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(1, OP_FETCH_ADD, word_of(lines[s][bank], 0), 64'd5, '0);
        wait_answered(300);
      end
      check_error_counts(COUNT_BANK_CORRECTED, int'(value[8*COUNT_BANK_CORRECTED +: 8]) + NUM_BANKS,
                         s == 1 ? "bank corrected after a single error in the check bits"
                                : "bank corrected after a single error in the data");
    end
    read_register(REG_ECC_ERRORS, value);
    if (value[8*COUNT_BANK_UNCORRECTABLE +: 8] != 8'd0) begin
      fail($sformatf("single errors counted as uncorrectable, ECC_ERRORS %h", value));
    end

    // DOUBLE ERRORS IN DATA AND CHECK BITS
    for (int s = 2; s < 4; s++) begin
      int    data_errors;
      string place;
      place = s == 3 ? "check bits" : "data";
      data_errors = model.data_errors_checked;
      arm = (32'd1 << CONTROL_DOUBLE_BIT) | (s == 3 ? (32'd1 << CONTROL_ON_CHECK) : 32'd0);
      command(CONTROL_ARM_BANK, arm);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(0, OP_FETCH_ADD, word_of(lines[s][bank], 1), 64'd3, '0);
        wait_answered(300);
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        word = word_of(lines[s][bank], 0);
        model.maybe_poison(word);
        send(1, OP_FETCH_ADD, word, 64'd5, '0);
        wait_answered(300);
        send(0, OP_SWAP, word, 64'd7, '0);
        wait_answered(300);
      end
      data_errors = model.data_errors_checked - data_errors;
      $display("ecc: %0d DATA_ERROR responses after double errors in the %s", data_errors, place);
      // Every bank corrupts the next line that it writes, and both atomics on
      // word 0 of that line find the error.
      if (data_errors != 2 * NUM_BANKS) begin
        fail($sformatf("%0d DATA_ERROR responses after double errors in the %s, %0d expected",
                       data_errors, place, 2 * NUM_BANKS));
      end
    end
    check_error_counts(COUNT_BANK_UNCORRECTABLE, 2, "bank uncorrectable");

    // INTERRUPT
    read_register(REG_IRQ_STATUS, value);
    register_checks++;
    if (!value[IRQ_UNCORRECTABLE]) begin
      fail($sformatf("IRQ_STATUS %h does not show the uncorrectable errors", value));
    end
    write_register(REG_IRQ_ENABLE, 32'd1 << IRQ_UNCORRECTABLE);
    repeat (4) @(posedge hclk);
    if (!ahb_irq) begin
      fail("ahb_irq low with a pending and enabled interrupt");
    end
    write_register(REG_IRQ_STATUS, 32'd1 << IRQ_UNCORRECTABLE);
    repeat (4) @(posedge hclk);
    if (ahb_irq) begin
      fail("ahb_irq high after its status bit was cleared");
    end
    write_register(REG_IRQ_ENABLE, 32'd0);

    // SINGLE ERROR IN THE LOG
    wait_all_durable(3000);
    command(CONTROL_ARM_LOG, 32'd0);
    send(0, OP_FETCH_ADD, word_of(make_line(4, 70, 1), 0), 64'd9, '0);
    wait_answered(300);
    power_loss(20, 0);
    wait_cycles(20);
    wait_open(3000);
    check_error_counts(COUNT_LOG_CORRECTED, 1, "log corrected");

    // DOUBLE ERROR IN THE LOG
    // The replay skips the entry, so its update is lost.
    wait_all_durable(3000);
    command(CONTROL_ARM_LOG, 32'd1 << CONTROL_DOUBLE_BIT);
    send(0, OP_FETCH_ADD, word_of(make_line(4, 71, 1), 0), 64'd9, '0);
    wait_answered(300);
    model.revoke(model.last_index());
    power_loss(20, 0);
    wait_cycles(20);
    wait_open(3000);
    check_error_counts(COUNT_LOG_UNCORRECTABLE, 1, "log uncorrectable");
    send(1, OP_FETCH_ADD, word_of(make_line(4, 71, 1), 0), 64'd1, '0);
    send(1, OP_FETCH_ADD, word_of(make_line(4, 70, 1), 0), 64'd1, '0);
    wait_answered(1000);

    // STUCK BITS IN WORDS 2 AND 3
    // The flush of these lines meets the errors again, so it goes before
    // the clear.
    stuck_data_bits();
    wait_all_durable(3000);

    // EVERY CHECK BIT
    check_bit_sweep();

    // FLUSH READS BEHIND DOUBLE ERRORS
    flush_behind_bad_words();

    // CLEAR
    write_register(REG_ECC_ERRORS, 32'hffff_ffff);
    read_register(REG_ECC_ERRORS, value);
    register_checks++;
    if (value != '0) begin
      fail($sformatf("ECC_ERRORS reads %h after clearing", value));
    end
    write_register(REG_IRQ_STATUS, 32'd1 << IRQ_UNCORRECTABLE);

    // BIST WITH STUCK BITS
    // Every macro type with a stuck bit in this run must fail, and no other.
    wait_all_durable(3000);
    wait_cycles(50);
    start = cycle;
    command(CONTROL_BIST_START, 32'd0);
    wait_bist_done(start, value);
    check_bist_result(value);
    set_epoch_interval(EPOCH_INTERVAL_RESET);
    finish_run(3000);
  endtask

  // HIT BESIDE A STOPPED EAST PORT
  // A bank holds one to four responses for a stopped east port and then
  // takes a hit for the other port, which must still come within the hit
  // latency. The first two wait in the stopped port's output and skid
  // registers and the rest in the bank's landing, so the bank sends on its
  // remaining credits.
  localparam int STOPPED_PORT_INDEX = 220;

  task automatic hit_beside_stopped_port();
    line_addr_t line;
    int         answered;

    set_epoch_interval(60000);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      send(bank[0], OP_FETCH_ADD, word_of(make_line(bank, STOPPED_PORT_INDEX, 1), 0), 64'd1, '0);
    end
    wait_answered(1000);
    wait_all_durable(3000);

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bit stopped;
      stopped = bank[0];
      line = make_line(bank, STOPPED_PORT_INDEX, 1);
      for (int waiting = 1; waiting <= 4; waiting++) begin
        if (stopped) begin
          rsp_ready_percent1 = 0;
        end else begin
          rsp_ready_percent0 = 0;
        end
        for (int i = 0; i < waiting; i++) begin
          send(stopped, OP_FETCH_ADD, word_of(line, i % 2), 64'(i + 1), '0);
        end
        wait_cycles(30);
        answered = stopped ? responses0 : responses1;
        send(!stopped, OP_FETCH_ADD, word_of(line, 2 + waiting % 2), 64'd1, '0);
        for (int k = 0; k < 4 * HIT_LATENCY_MAX && (stopped ? responses0 : responses1) == answered; k++) begin
          @(posedge clk);
        end
        if ((stopped ? responses0 : responses1) == answered) begin
          fail($sformatf("bank %0d: hit for port %0d not answered within %0d cycles while %0d responses wait at port %0d",
                         bank, !stopped, 4 * HIT_LATENCY_MAX, waiting, stopped));
        end else begin
          count_hit_latency();
        end
        if (model.latency_last > HIT_LATENCY_MAX && (stopped ? responses0 : responses1) != answered) begin
          fail($sformatf("bank %0d: hit for port %0d took %0d cycles to the east valid while %0d responses wait at port %0d, at most %0d",
                         bank, !stopped, model.latency_last, waiting, stopped, HIT_LATENCY_MAX));
        end
        rsp_ready_percent0 = 100;
        rsp_ready_percent1 = 100;
        wait_answered(1000);
      end
    end
    set_epoch_interval(EPOCH_INTERVAL_RESET);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] value;
    int          free_min;
    int          accepted_earlier;
    int          fill_latency;
    int          barrier_latency;
    int          target;

    fill_latency = memory.fill_latency;
    barrier_latency = memory.barrier_latency;
    set_working_set(WORKING_SET_FIRST, 64);

    // LOG FULL
    // With acknowledges held back, four closed epochs wait, the open one
    // grows, and nothing retires, so the log fills.
    memory.barrier_latency = 3000;
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    free_min = LOG_DEPTH;
    for (int i = 0; i < 250 && free_min >= LOG_RESERVE; i++) begin
      read_register(REG_LOG_FREE, value);
      if (int'(value) < free_min) begin
        free_min = int'(value);
      end
    end
    register_checks++;
    if (free_min >= LOG_RESERVE) begin
      fail($sformatf("log never filled with acknowledges held back, %0d entries free", free_min));
    end
    wait_cycles(20);
    accepted_earlier = model.accepted;
    wait_cycles(100);
    if (model.accepted > accepted_earlier + 2) begin
      fail($sformatf("%0d requests accepted with a full log", model.accepted - accepted_earlier));
    end

    // How far the log fills depends on what was in flight when the ports
    // closed, so the settled count is held to the reserve and its margin.
    read_register(REG_LOG_FREE, value);
    register_checks++;
    if (int'(value) >= LOG_RESERVE || int'(value) < LOG_RESERVE - LOG_LATE_MAX) begin
      fail($sformatf("%0d log entries free with the ports closed and nothing retired, %0d to %0d expected",
                     value, LOG_RESERVE - LOG_LATE_MAX, LOG_RESERVE - 1));
    end
    $display("backpressure: log full with %0d entries free", value);
    memory.barrier_latency = barrier_latency;
    target = memory.acks_sent + 4;
    wait_until_count(memory.acks_sent, target, 3000, "acknowledges after the log filled");
    wait_cycles(200);

    // WRITE CHANNEL STOPPED
    memory.wr_hold = 1;
    wait_cycles(300);
    memory.wr_hold = 0;
    wait_cycles(200);

    // RESPONSE READY LOW
    rsp_ready_percent0 = 0;
    wait_cycles(200);
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 0;
    wait_cycles(100);
    rsp_ready_percent0 = 50;
    rsp_ready_percent1 = 50;
    wait_cycles(300);
    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;

    // WRITE CHANNEL READY LOW
    add_conflict_set(100, 2, 1, 3);
    memory.wr_ready_percent = 30;
    wait_cycles(500);
    memory.wr_ready_percent = 100;

    // FILL LATENCY ABOVE 256 CYCLES
    memory.fill_latency = 300;
    memory.fill_jitter = 40;
    memory.rd_ready_percent = 50;
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 50;
    wait_cycles(900);
    stop_traffic();
    wait_answered(4000);
    memory.fill_latency = fill_latency;
    memory.fill_jitter = 0;
    memory.rd_ready_percent = 100;

    hit_beside_stopped_port();
    finish_run(4000);
  endtask

  // BIST START AGAINST A WEST REQUEST
  // With every epoch durable and no close due, a fetch-add on west0 is
  // offered a number of clk cycles after the CONTROL write that starts the
  // BIST, one more in each try. Early offers reach the engine before the
  // start pulse, which is then refused, since the fetch-add's epoch stays
  // open. From the first try whose start is taken the sweep goes on for
  // RACE_TAKEN tries, which covers the edge that takes the start and the
  // edges after it. In a try whose start is taken the fetch-add must wait for
  // the whole run, and the durable image after a power loss must hold it,
  // which a request logged while the BIST owns the log macros would not.
  localparam int RACE_OFFSETS = 80;
  localparam int RACE_TAKEN = 3;

  task automatic bist_start_against_request();
    word_addr_t  word;
    logic [31:0] status;
    int          offer;
    int          accepted;
    int          taken;
    int          refused;
    int          waited;
    int          acks;
    word_t       expected;
    word_t       durable;

    word = word_of(make_line(2, 200, 3), 1);
    taken = 0;
    refused = 0;
    set_epoch_interval(65535);
    for (int offset = 0; offset < RACE_OFFSETS && taken < RACE_TAKEN; offset++) begin
      wait_all_durable(3000);
      wait_cycles(20);

      write_register(REG_CONTROL, 32'd1 << CONTROL_BIST_START);
      repeat (offset) @(negedge clk);
      west0_valid = 1'b1;
      west0_data = request_word(OP_FETCH_ADD, next_tag0, byte_address(word), 64'(7 + offset), '0);
      next_tag0 = next_tag0 + 16'd1;
      offer = cycle;
      wait_command_delivered();
      read_status(status);
      if (status[STATUS_BIST_REFUSED]) begin
        refused++;
        wait_answered(1000);
        continue;
      end

      taken++;
      while (status[STATUS_BIST_BUSY]) begin
        if (cycle - offer > BIST_CYCLES + 1000) begin
          fail_now("BIST not done within its run after a start against a west request");
        end
        read_status(status);
      end
      wait_answered(1000);
      accepted = model.history[model.last_index()].accept_cycle;
      $display("bist: start taken, west request offered %0d cycles after the start was written and accepted %0d cycles after its offer",
               offset, accepted - offer);
      register_checks++;
      if (accepted - offer < BIST_CYCLES / 2) begin
        fail($sformatf("BIST start taken with a west request offered %0d cycles after it, and the request was accepted %0d cycles after its offer: no west request may be accepted once the start is taken",
                       offset, accepted - offer));
      end

      // POWER LOSS BEFORE THE EPOCH IS DURABLE
      acks = memory.acks_sent;
      power_loss(20, 0);
      wait_open(2000);
      wait_answered(1000);
      for (waited = 0; memory.acks_sent == acks && waited < 600; waited++) begin
        @(posedge clk);
      end
      expected = model.head_value(word);
      durable = memory.durable_image.exists(word) ? memory.durable_image[word] : initial_value(word);
      register_checks++;
      if (durable != expected) begin
        fail($sformatf("BIST start with a west request offered %0d cycles after it: durable word %h is %h after a power loss and replay, %h expected with every accepted atomic applied again",
                       offset, word, durable, expected));
      end
    end
    if (refused == 0 || taken < RACE_TAKEN) begin
      fail($sformatf("test error: the sweep of west requests against a BIST start saw %0d refused and %0d taken starts, at least one and %0d expected",
                     refused, taken, RACE_TAKEN));
    end
    set_epoch_interval(EPOCH_INTERVAL_RESET);
  endtask

  // MEMORY BIST
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    int          start;
    int          done_seen;
    int          accept_cycle;

    set_working_set(WORKING_SET_FIRST, 64);
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(200);

    // REFUSED WHILE NOT IDLE
    command(CONTROL_BIST_START, 32'd0);
    read_status(status);
    register_checks++;
    if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_BUSY]) begin
      fail($sformatf("BIST start not refused with traffic running, STATUS %h", status));
    end
    stop_traffic();
    wait_answered(2000);
    wait_all_durable(3000);
    wait_cycles(50);

    // RUN
    // The request sent with the start waits for the BIST, so it is taken
    // after the whole run.
    write_register(REG_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    start = cycle;
    command(CONTROL_BIST_START, 32'd0);
    send(0, OP_FETCH_ADD, word_of(working_lines[0], 0), 64'd1, '0);
    read_status(status);
    register_checks++;
    if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_REFUSED]) begin
      fail($sformatf("BIST start with the engine idle not taken, STATUS %h", status));
    end

    // A second start during the run is refused and leaves the run alone
    command(CONTROL_BIST_START, 32'd0);
    read_status(status);
    register_checks++;
    if (!status[STATUS_BIST_BUSY] || !status[STATUS_BIST_REFUSED]) begin
      fail($sformatf("BIST start during a run not refused, STATUS %h", status));
    end
    wait_bist_done(start, status);
    done_seen = cycle;
    wait_answered(1000);
    accept_cycle = model.history[model.last_index()].accept_cycle;
    if (accept_cycle < start + BIST_CYCLES) begin
      fail($sformatf("a west request was taken %0d cycles after the BIST start, before the BIST could end",
                     accept_cycle - start));
    end
    if (done_seen - start < BIST_CYCLES) begin
      fail($sformatf("BIST reported done %0d cycles after its start was written, the run takes %0d",
                     done_seen - start, BIST_CYCLES));
    end
    $display("bist: done seen %0d cycles after the start", done_seen - start);
    check_bist_result(status);
    read_register(REG_IRQ_STATUS, value);
    register_checks++;
    if (!value[IRQ_BIST_DONE] || !ahb_irq) begin
      fail($sformatf("BIST done interrupt missing, IRQ_STATUS %h irq %b", value, ahb_irq));
    end
    write_register(REG_IRQ_STATUS, 32'd1 << IRQ_BIST_DONE);
    write_register(REG_IRQ_ENABLE, 32'd0);

    // START AGAINST A WEST REQUEST
    cycle_limit += 80000;
    bist_start_against_request();

    // TRAFFIC AFTER THE BIST
    traffic_mode = TRAFFIC_EVERY_CYCLE;
    wait_cycles(300);
    finish_run(3000);
  endtask

  // RANDOM MIX
  task automatic test_random();
    int fill_latency;
    int barrier_latency;
    int pick;
    int phases;
    int fill_choices[4];
    int barrier_choices[4];

    fill_latency = memory.fill_latency;
    barrier_latency = memory.barrier_latency;
    fill_choices = '{fill_latency, fill_latency, 90, 300};
    barrier_choices = '{barrier_latency, barrier_latency, 150, 280};
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 12;
    end
    set_working_set(WORKING_SET_FIRST, 32);
    add_conflict_set(90, 2, 1, 2);

    for (int p = 0; p < phases; p++) begin
      traffic_mode = $urandom_range(2) == 0 ? TRAFFIC_EVERY_CYCLE : TRAFFIC_RANDOM;
      traffic_percent = $urandom_range(20, 100);
      add_percent = $urandom_range(10, 60);
      swap_percent = $urandom_range(0, 90 - add_percent);
      malformed_percent = $urandom_range(0, 3);
      rsp_ready_percent0 = $urandom_range(2) == 0 ? $urandom_range(30, 90) : 100;
      rsp_ready_percent1 = $urandom_range(2) == 0 ? $urandom_range(30, 90) : 100;
      memory.rd_ready_percent = $urandom_range(2) == 0 ? $urandom_range(40, 90) : 100;
      memory.wr_ready_percent = $urandom_range(2) == 0 ? $urandom_range(40, 90) : 100;
      memory.fill_latency = fill_choices[$urandom_range(3)];
      memory.fill_jitter = $urandom_range(1) == 0 ? 0 : $urandom_range(60);
      memory.barrier_latency = barrier_choices[$urandom_range(3)];
      wait_cycles($urandom_range(50, 200));

      pick = $urandom_range(99);
      if (pick < 30) begin
        power_loss($urandom_range(5, 60), $urandom_range(0, 6) - 3);
        wait_recovered(15000);
      end else if (pick < 40) begin
        core_reset(CORE_RESET_CYCLES, 0.05 + 0.01 * $urandom_range(80));
        wait_accepting(15000);
      end else if (pick < 50) begin
        fabric_reset(FABRIC_RESET_CYCLES, 0.05 + 0.02 * $urandom_range(100));
      end else if (pick < 70) begin
        force_close();
      end else if (pick < 85) begin
        set_epoch_interval($urandom_range(10, 300));
      end
      wait_cycles($urandom_range(100, 250));
    end

    rsp_ready_percent0 = 100;
    rsp_ready_percent1 = 100;
    memory.rd_ready_percent = 100;
    memory.wr_ready_percent = 100;
    memory.fill_latency = fill_latency;
    memory.fill_jitter = 0;
    memory.barrier_latency = barrier_latency;
    finish_run(5000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("pl_skew=%d", pl_skew)) begin
      pl_skew = 0;
    end
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 40000;
    end
    void'($urandom(seed));
    $display("test %s seed %0d", test, seed);

    start_run();
    case (test)
      "workload":     test_workload();
      "quarter":      test_quarter();
      "idle":         test_idle();
      "hazards":      test_hazards();
      "epochs":       test_epochs();
      "powerloss":    test_powerloss();
      "resets":       test_resets();
      "ecc":          test_ecc();
      "backpressure": test_backpressure();
      "bist":         test_bist();
      "random":       test_random();
      default:        fail_now($sformatf("no test named %s", test));
    endcase
  end

endmodule
