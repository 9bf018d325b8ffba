`timescale 1ns/1ps

module macro_enables_tb;
  import windlass_pkg::*;

  localparam int MACROS = 3 * NUM_BANKS + 4;
  localparam int DRAIN_CYCLES = 32;
  localparam int LOOKAHEAD_CYCLES = 64;

  windlass_tb tb ();

  // MACRO ENABLES
  // The enable is read at each macro's own pin, after the BIST multiplexer.
  logic [MACROS-1:0] enable;
  string             names [MACROS];

`ifdef NETLIST
  // A layout netlist names each macro by its RTL path within the level, as
  // one escaped name, which a generate loop cannot build.
  assign enable[0]  = tb.dut.\gen_bank[0].u_bank .\u_data.u_macro .ce_in;
  assign enable[1]  = tb.dut.\gen_bank[0].u_bank .\u_check.u_macro .ce_in;
  assign enable[2]  = tb.dut.\gen_bank[0].u_bank .\u_tag.u_macro .ce_in;
  assign enable[3]  = tb.dut.\gen_bank[1].u_bank .\u_data.u_macro .ce_in;
  assign enable[4]  = tb.dut.\gen_bank[1].u_bank .\u_check.u_macro .ce_in;
  assign enable[5]  = tb.dut.\gen_bank[1].u_bank .\u_tag.u_macro .ce_in;
  assign enable[6]  = tb.dut.\gen_bank[2].u_bank .\u_data.u_macro .ce_in;
  assign enable[7]  = tb.dut.\gen_bank[2].u_bank .\u_check.u_macro .ce_in;
  assign enable[8]  = tb.dut.\gen_bank[2].u_bank .\u_tag.u_macro .ce_in;
  assign enable[9]  = tb.dut.\gen_bank[3].u_bank .\u_data.u_macro .ce_in;
  assign enable[10] = tb.dut.\gen_bank[3].u_bank .\u_check.u_macro .ce_in;
  assign enable[11] = tb.dut.\gen_bank[3].u_bank .\u_tag.u_macro .ce_in;
  assign enable[12] = tb.dut.\gen_bank[4].u_bank .\u_data.u_macro .ce_in;
  assign enable[13] = tb.dut.\gen_bank[4].u_bank .\u_check.u_macro .ce_in;
  assign enable[14] = tb.dut.\gen_bank[4].u_bank .\u_tag.u_macro .ce_in;
  assign enable[15] = tb.dut.\gen_bank[5].u_bank .\u_data.u_macro .ce_in;
  assign enable[16] = tb.dut.\gen_bank[5].u_bank .\u_check.u_macro .ce_in;
  assign enable[17] = tb.dut.\gen_bank[5].u_bank .\u_tag.u_macro .ce_in;
  assign enable[18] = tb.dut.\gen_bank[6].u_bank .\u_data.u_macro .ce_in;
  assign enable[19] = tb.dut.\gen_bank[6].u_bank .\u_check.u_macro .ce_in;
  assign enable[20] = tb.dut.\gen_bank[6].u_bank .\u_tag.u_macro .ce_in;
  assign enable[21] = tb.dut.\gen_bank[7].u_bank .\u_data.u_macro .ce_in;
  assign enable[22] = tb.dut.\gen_bank[7].u_bank .\u_check.u_macro .ce_in;
  assign enable[23] = tb.dut.\gen_bank[7].u_bank .\u_tag.u_macro .ce_in;
  assign enable[24] = tb.dut.\u_log.gen_way[0].gen_half[0].u_macro.u_macro .ce_in;
  assign enable[25] = tb.dut.\u_log.gen_way[0].gen_half[1].u_macro.u_macro .ce_in;
  assign enable[26] = tb.dut.\u_log.gen_way[1].gen_half[0].u_macro.u_macro .ce_in;
  assign enable[27] = tb.dut.\u_log.gen_way[1].gen_half[1].u_macro.u_macro .ce_in;
`else
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    assign enable[3*b]     = tb.dut.gen_bank[b].u_bank.u_data.u_macro.ce_in;
    assign enable[3*b + 1] = tb.dut.gen_bank[b].u_bank.u_check.u_macro.ce_in;
    assign enable[3*b + 2] = tb.dut.gen_bank[b].u_bank.u_tag.u_macro.ce_in;
  end

  for (genvar w = 0; w < 2; w++) begin : gen_way
    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign enable[3*NUM_BANKS + 2*w + h] = tb.dut.u_log.gen_way[w].gen_half[h].u_macro.u_macro.ce_in;
    end
  end
`endif

  initial begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      names[3*b] = $sformatf("bank%0d data  (256x256)", b);
      names[3*b + 1] = $sformatf("bank%0d check (256x32)", b);
      names[3*b + 2] = $sformatf("bank%0d tag   (256x34)", b);
    end
    for (int m = 0; m < 4; m++) begin
      names[3*NUM_BANKS + m] = $sformatf("log way%0d half%0d (256x128)", m / 2, m % 2);
    end
  end

  // ENGINE ACTIVITY AT THE PORTS
  // A cycle holds work while either reset is low, before the discard that
  // follows the core reset, and while any request, fill, write, barrier or
  // control-port write is offered or outstanding.
  int  requests_open = 0;
  int  fills_open = 0;
  int  barriers_open = 0;
  bit  discard_done = 0;
  bit  ahb_write_seen = 0;
  int  measured_cycles = 0;
  int  measured_on [MACROS];
  int  run_on [MACROS];
  bit  busy [$];
  logic [MACROS-1:0] enables [$];

  always @(posedge tb.hclk) begin
    if (tb.ahb_sel && tb.ahb_trans[1] && tb.ahb_write && tb.ahb_ready) begin
      ahb_write_seen <= 1;
    end
  end

  always @(negedge tb.clk) begin
    bit work;
    work = !tb.rst_n || !tb.hresetn || !discard_done || ahb_write_seen;
    work |= tb.west0_valid || tb.west1_valid || tb.rsp0_valid || tb.rsp1_valid;
    work |= tb.mem_rd_valid || tb.mem_fill_valid || tb.mem_wr_valid || tb.mem_durable_valid;
    work |= requests_open != 0 || fills_open != 0 || barriers_open != 0;
    busy.push_back(work);
    enables.push_back(enable);
    ahb_write_seen = 0;

    for (int m = 0; m < MACROS; m++) begin
      run_on[m] += int'(enable[m]);
      if (tb.measuring) begin
        measured_on[m] += int'(enable[m]);
      end
    end
    measured_cycles += int'(tb.measuring);

    // Transfers that complete at the coming edge
    if (!tb.rst_n) begin
      requests_open = 0;
      fills_open = 0;
      barriers_open = 0;
      discard_done = 0;
    end else begin
      requests_open += int'(tb.west0_valid && tb.west0_ready) + int'(tb.west1_valid && tb.west1_ready);
      requests_open -= int'(tb.rsp0_valid && tb.rsp0_ready) + int'(tb.rsp1_valid && tb.rsp1_ready);
      fills_open += int'(tb.mem_rd_valid && tb.mem_rd_ready) - int'(tb.mem_fill_valid);
      if (tb.mem_wr_valid && tb.mem_wr_ready) begin
        barriers_open += int'(tb.mem_wr_cmd == CMD_BARRIER);
        discard_done |= tb.mem_wr_cmd == CMD_DISCARD;
      end
      barriers_open -= int'(tb.mem_durable_valid);
      requests_open = requests_open < 0 ? 0 : requests_open;
      fills_open = fills_open < 0 ? 0 : fills_open;
      barriers_open = barriers_open < 0 ? 0 : barriers_open;
    end
  end

  // VERDICT
  // A cycle is idle when no cycle within DRAIN_CYCLES before it or
  // LOOKAHEAD_CYCLES after it holds work. The look-ahead covers a close that
  // the epoch timer fires while the ports are quiet, whose flush reads come
  // before its first write reaches the port.
  final begin
    int idle_min;
    int idle_cycles;
    int violations [MACROS];
    int first_violation [MACROS];
    int faults;
    int last_work;
    int next_work;

    if (!$value$plusargs("idle_min=%d", idle_min)) begin
      idle_min = 0;
    end

    idle_cycles = 0;
    faults = 0;
    for (int m = 0; m < MACROS; m++) begin
      violations[m] = 0;
      first_violation[m] = -1;
    end
    last_work = -DRAIN_CYCLES - 1;
    next_work = -1;
    for (int c = 0; c < busy.size(); c++) begin
      if (busy[c]) begin
        last_work = c;
      end
      if (next_work < c) begin
        next_work = c;
        while (next_work < busy.size() && !busy[next_work]) next_work++;
      end
      if (c - last_work > DRAIN_CYCLES && next_work - c > LOOKAHEAD_CYCLES && next_work < busy.size()) begin
        idle_cycles++;
        for (int m = 0; m < MACROS; m++) begin
          if (enables[c][m]) begin
            violations[m]++;
            if (first_violation[m] < 0) first_violation[m] = c;
          end
        end
      end
    end

    $display("macro enable duty: %0d cycles in the run, %0d in the measured window", busy.size(), measured_cycles);
    for (int m = 0; m < MACROS; m++) begin
      $display("  %-26s run %6.2f%%  window %6.2f%%  idle cycles enabled %0d", names[m],
               100.0 * run_on[m] / busy.size(),
               measured_cycles == 0 ? 0.0 : 100.0 * measured_on[m] / measured_cycles, violations[m]);
      if (violations[m] != 0) begin
        $display("  %s enabled in %0d idle cycles, first at cycle %0d", names[m], violations[m],
                 first_violation[m]);
        faults++;
      end
    end
    if (idle_cycles < idle_min) begin
      $display("FAIL: %0d idle cycles, fewer than the %0d this run must hold", idle_cycles, idle_min);
    end else if (faults != 0) begin
      $display("FAIL: %0d of %0d macros enabled in idle cycles (%0d idle cycles)", faults, MACROS, idle_cycles);
    end else begin
      $display("PASS: no macro enabled in %0d idle cycles", idle_cycles);
    end
  end

endmodule
