`timescale 1ns/1ps

module power_harness;

  localparam int WINDOW_CYCLES = 2000;
  localparam int QUARTER_WARMUP = 300;
  localparam int IDLE_SETTLE = 250;
  localparam int TRAFFIC_QUARTER = 2;

  windlass_tb tb ();

  // WINDOW
  // The workload run marks its own window. The quarter-load window starts
  // after a warm-up like the workload's, and the idle window a little after
  // the last transfer has drained.
  string   test;
  string   dump;
  int      cycle;
  int      quarter_from;
  int      window_first;
  int      window_cycles;
  bit      window_open;
  bit      window_closed;
  realtime window_start;
  realtime window_end;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("power_dump=%s", dump)) begin
      dump = "activity.vcd";
    end
    cycle = 0;
    quarter_from = -1;
    window_first = -1;
    window_cycles = 0;
    window_open = 0;
    window_closed = 0;
  end

  always @(posedge tb.clk) begin
    bit starts;
    bit ends;

    cycle++;
    if (quarter_from < 0 && tb.traffic_mode == TRAFFIC_QUARTER) begin
      quarter_from = cycle;
    end

    case (test)
      "workload": begin
        starts = tb.measuring;
        ends = !tb.measuring;
      end
      "quarter": begin
        starts = quarter_from >= 0 && cycle >= quarter_from + QUARTER_WARMUP;
        ends = window_cycles == WINDOW_CYCLES;
      end
      "idle": begin
        starts = tb.idle_cycles_checked >= IDLE_SETTLE;
        ends = window_cycles == WINDOW_CYCLES;
      end
      default: begin
        starts = 0;
        ends = 0;
      end
    endcase

    if (!window_open && !window_closed && starts) begin
      window_open = 1;
      window_first = cycle;
      window_start = $realtime;
      $dumpfile(dump);
      $dumpvars(0, tb.dut);
    end else if (window_open && ends) begin
      window_open = 0;
      window_closed = 1;
      window_end = $realtime;
    end
    if (window_open) begin
      window_cycles++;
    end
  end

  // The testbench ends the run. The window is reported in picoseconds, the
  // dump's time unit.
  final begin
    if (window_closed) begin
      $display("POWER WINDOW %s %0d %0d cycles %0d from %0d", test, longint'(window_start * 1000.0),
               longint'(window_end * 1000.0), window_cycles, window_first);
    end else begin
      $display("POWER WINDOW %s not closed after %0d of %0d cycles", test, window_cycles, WINDOW_CYCLES);
    end
  end

endmodule
