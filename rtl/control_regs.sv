// AHB-Lite control and status registers, with their crossing to the core clock.
module control_regs
  import windlass_pkg::*;
(
  // FABRIC CLOCK AND RESET
  input  logic                   hclk,
  input  logic                   hresetn,

  // AHB-LITE
  input  logic                   ahb_sel,
  input  logic [11:0]            ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [31:0]            ahb_wdata,
  output logic [31:0]            ahb_rdata,
  input  logic                   ahb_ready,
  output logic                   ahb_readyout,
  output logic                   ahb_resp,
  output logic                   ahb_irq,

  // CORE CLOCK AND RESET
  input  logic                   clk,
  input  logic                   core_rst_n,

  // CONFIGURATION AND COMMANDS
  output logic [15:0]            epoch_interval,
  output logic                   close_cmd,
  output ecc_inject_t            ecc_inject,
  output logic                   bist_start,
  output logic                   bist_announce,   // bist_start in the next cycle

  // CORE STATUS
  input  logic [EPOCH_W-1:0]     open_epoch,
  input  logic [EPOCH_W-1:0]     durable_epoch,
  input  logic [2:0]             replay_state,
  input  logic [LOG_INDEX_W:0]   log_free,
  input  logic                   log_corrected,
  input  logic                   log_uncorrectable,
  input  logic                   bank_corrected,
  input  logic                   bank_uncorrectable,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_pass,
  input  logic [3*NUM_BANKS+3:0] macro_fail
);

  localparam int NUM_MACROS = 3 * NUM_BANKS + 4;
  localparam logic [15:0] INTERVAL_RESET = 16'd100;
  localparam logic [31:0] ID_VALUE = {16'h5741, 8'h01, 8'(NUM_BANKS)};

  // REGISTER INDEXES (BYTE OFFSET / 4)
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_EPOCH_INTERVAL = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_LOG_FREE = 4'd4;
  localparam logic [3:0] REG_ECC_ERRORS = 4'd5;
  localparam logic [3:0] REG_BIST_FAIL = 4'd6;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd8;

  // CONTROL BITS
  localparam int CONTROL_CLOSE = 0;
  localparam int CONTROL_BIST_START = 1;
  localparam int CONTROL_ARM_BANK = 2;
  localparam int CONTROL_ARM_LOG = 3;
  localparam int CONTROL_DOUBLE_BIT = 4;
  localparam int CONTROL_ON_CHECK = 5;

  // ERROR COUNTS
  localparam int COUNT_LOG_CORRECTED = 0;
  localparam int COUNT_LOG_UNCORRECTABLE = 1;
  localparam int COUNT_BANK_CORRECTED = 2;
  localparam int COUNT_BANK_UNCORRECTABLE = 3;

  // AHB TRANSFER TYPES
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef struct packed {
    logic [15:0] interval;
    logic [3:0]  command;       // CONTROL bits 3:0
    logic        double_bit;
    logic        on_check;
  } forward_t;

  typedef struct packed {
    logic [EPOCH_W-1:0]    open_epoch;
    logic [EPOCH_W-1:0]    durable_epoch;
    logic [2:0]            replay_state;
    logic [LOG_INDEX_W:0]  log_free;
    logic                  bist_busy;
    logic                  bist_done;
    logic                  bist_pass;
    logic                  bist_refused;
    logic [NUM_MACROS-1:0] macro_fail;
    logic [3:0][7:0]       errors;  // wrapping event counts
  } status_t;

  // CROSSING
  forward_t forward_fabric;
  forward_t forward_core;
  status_t  status_core;
  status_t  status_fabric;
  logic     forward_load;
  logic     return_valid;
  logic     forward_valid;
  logic     core_in_reset;

  control_handshake #(
    .FORWARD_W ($bits(forward_t)),
    .RETURN_W  ($bits(status_t))
  ) u_handshake (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .forward_data  (forward_fabric),
    .forward_load  (forward_load),
    .return_valid  (return_valid),
    .return_held   (status_fabric),
    .core_in_reset (core_in_reset),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .forward_valid (forward_valid),
    .forward_held  (forward_core),
    .return_data   (status_core)
  );

  // CORE SIDE

  logic [3:0][7:0] event_count_q;
  logic [3:0]      command_q;
  logic            delivered_q;
  logic            start_sent_q;
  logic            busy_before_q;
  logic            bist_refused_q;

  // CORE RESET
  // core_rst_n reaches here through an untimed path and can't take part in a
  // clock-gate enable. Gated registers open on core_reset_q instead and take
  // their reset value through masks, so they are reset at the second edge of
  // a reset at the latest.
  logic core_reset_q;
  logic capture;

  always_ff @(posedge clk) begin
    core_reset_q <= !core_rst_n;
  end

  assign capture = core_rst_n && forward_valid;

  // CONFIGURATION CAPTURE
  // Held data from the fabric side goes only into registers enabled by the
  // handshake, and the command pulses follow one cycle later. Outside a
  // capture the gate opens only in reset, where the registers take or
  // already hold their reset value.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      delivered_q <= 1'b0;
    end else begin
      delivered_q <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_valid || core_reset_q) begin
      epoch_interval <= (forward_core.interval & {16{capture}}) | (INTERVAL_RESET & {16{!capture}});
      command_q <= forward_core.command & {4{capture}};
      ecc_inject.double_bit <= capture && forward_core.double_bit;
      ecc_inject.on_check <= capture && forward_core.on_check;
    end
  end

  // COMMAND PULSES
  logic pulses_load;

  assign bist_announce = delivered_q && command_q[CONTROL_BIST_START];

  assign pulses_load = delivered_q || close_cmd || bist_start || ecc_inject.arm_bank
                    || ecc_inject.arm_log || core_reset_q;

  always_ff @(posedge clk) begin
    if (pulses_load) begin
      close_cmd <= core_rst_n && delivered_q && command_q[CONTROL_CLOSE];
      bist_start <= core_rst_n && bist_announce;
      ecc_inject.arm_bank <= core_rst_n && delivered_q && command_q[CONTROL_ARM_BANK];
      ecc_inject.arm_log <= core_rst_n && delivered_q && command_q[CONTROL_ARM_LOG];
    end
  end

  // ERROR EVENT COUNTS
  logic [3:0] error_event;

  assign error_event[COUNT_LOG_CORRECTED] = log_corrected;
  assign error_event[COUNT_LOG_UNCORRECTABLE] = log_uncorrectable;
  assign error_event[COUNT_BANK_CORRECTED] = bank_corrected;
  assign error_event[COUNT_BANK_UNCORRECTABLE] = bank_uncorrectable;

  always_ff @(posedge clk) begin
    if (error_event != 4'b0000 || core_reset_q) begin
      for (int i = 0; i < 4; i++) begin
        event_count_q[i] <= (event_count_q[i] + 8'(error_event[i])) & {8{core_rst_n}};
      end
    end
  end

  // REFUSED BIST START
  // The BIST raises busy in the cycle after a start that it takes. A start
  // that does not make busy rise was refused, or came while a run was going.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_sent_q <= 1'b0;
      busy_before_q <= 1'b0;
      bist_refused_q <= 1'b0;
    end else begin
      start_sent_q <= bist_start;
      busy_before_q <= bist_busy;
      if (start_sent_q) begin
        bist_refused_q <= !(bist_busy && !busy_before_q);
      end
    end
  end

  // STATUS SNAPSHOT
  // The macro fail flags have no reset and read as unknown until the first
  // BIST clears them, so they are passed on only once a run is done.
  assign status_core.open_epoch = open_epoch;
  assign status_core.durable_epoch = durable_epoch;
  assign status_core.replay_state = replay_state;
  assign status_core.log_free = log_free;
  assign status_core.bist_busy = bist_busy;
  assign status_core.bist_done = bist_done;
  assign status_core.bist_pass = bist_pass;
  assign status_core.bist_refused = bist_refused_q;
  assign status_core.macro_fail = bist_done ? macro_fail : '0;
  assign status_core.errors = event_count_q;

  // FABRIC SIDE

  logic       accept;
  logic [3:0] index;
  logic       word_access;
  logic       mapped;
  logic       command_blocked;
  logic       access_q;
  logic       write_q;
  logic [3:0] index_q;
  logic       error_first_q;
  logic       error_second_q;
  logic       access_next;
  logic [4:0] write_select_q;    // control, interval, errors, irq status, irq enable

  // ADDRESS PHASE
  // A CONTROL write is refused in the address phase while the core is seen in
  // reset, because the ERROR response must start before the data arrives.
  assign accept = ahb_sel && ahb_ready && (ahb_trans == TRANS_NONSEQ || ahb_trans == TRANS_SEQ);
  assign index = ahb_addr[5:2];
  assign word_access = ahb_size == SIZE_WORD && ahb_addr[1:0] == 2'b00;
  assign mapped = ahb_addr[11:6] == 6'd0 && index <= REG_IRQ_ENABLE;
  assign command_blocked = ahb_write && index == REG_CONTROL && core_in_reset;
  assign access_next = accept && word_access && mapped && !command_blocked;

  // FABRIC RESET
  // hresetn reaches here through an untimed path, as core_rst_n does on the
  // core side, and is handled the same way.
  logic fabric_reset_q;

  always_ff @(posedge hclk) begin
    fabric_reset_q <= !hresetn;
  end

  // The address phase is taken at every edge with ahb_ready high, in reset
  // too, and held through the wait states after it, so that a transfer whose
  // address phase comes as the port leaves reset is carried out once it has
  // left. The registers have no reset. In reset they are cleared at the
  // second edge in a row with ahb_ready low, so that no power-up value is
  // left when the port leaves reset. A transfer taken before the edge ahead
  // of the release is dropped that way and completes with no effect.
  // The write strobes are decoded here, so that the gates they open see them
  // straight from a flop.
  logic ready_low_q;
  logic held_clear;
  logic address_load;
  logic write_next;

  always_ff @(posedge hclk) begin
    ready_low_q <= !ahb_ready;
  end

  assign held_clear = !hresetn && !ahb_ready && ready_low_q;
  assign address_load = ahb_sel || access_q || error_first_q || error_second_q || fabric_reset_q;
  assign write_next = access_next && ahb_write;

  always_ff @(posedge hclk) begin
    if (address_load) begin
      if (ahb_ready) begin
        access_q <= access_next;
        write_select_q[0] <= write_next && index == REG_CONTROL;
        write_select_q[1] <= write_next && index == REG_EPOCH_INTERVAL;
        write_select_q[2] <= write_next && index == REG_ECC_ERRORS;
        write_select_q[3] <= write_next && index == REG_IRQ_STATUS;
        write_select_q[4] <= write_next && index == REG_IRQ_ENABLE;
        error_first_q <= accept && !(word_access && mapped && !command_blocked);
      end else begin
        access_q <= access_q && !held_clear;
        write_select_q <= write_select_q & {5{!held_clear}};
        error_first_q <= error_first_q && !hresetn && !held_clear;
      end
      error_second_q <= hresetn && error_first_q;
      write_q <= accept ? ahb_write : write_q;
      index_q <= accept ? index : index_q;
    end
  end

  // RESPONSE
  // The port inserts wait states while its reset is asserted, forced after the
  // flops. A master that leaves reset first then holds its address phase until
  // the port takes it, two hclk edges after hresetn rises.
  assign ahb_readyout = !error_first_q && hresetn;
  assign ahb_resp = (error_first_q || error_second_q) && hresetn;

  // DATA PHASE STROBES
  logic read_strobe;
  logic write_control;
  logic write_interval;
  logic write_errors;
  logic write_irq_status;
  logic write_irq_enable;

  assign read_strobe = access_q && !write_q;
  assign write_control = write_select_q[0];
  assign write_interval = write_select_q[1];
  assign write_errors = write_select_q[2];
  assign write_irq_status = write_select_q[3];
  assign write_irq_enable = write_select_q[4];

  // CONFIGURATION
  logic [15:0] interval_q;
  logic        ecc_double_q;
  logic        ecc_on_check_q;

  // An interval of zero is stored as one, so that the epoch timer always runs.
  // Outside a write the gate opens only in reset, where the register takes or
  // already holds its reset value.
  logic [15:0] interval_written;
  logic        interval_take;

  assign interval_written = (ahb_wdata[15:0] == 16'd0) ? 16'd1 : ahb_wdata[15:0];
  assign interval_take = hresetn && write_interval;

  always_ff @(posedge hclk) begin
    if (write_interval || fabric_reset_q) begin
      interval_q <= (interval_written & {16{interval_take}}) | (INTERVAL_RESET & {16{!interval_take}});
    end
  end

  // COMMANDS
  // A command stays pending until a status snapshot taken after its delivery
  // has come back, so that STATUS read after COMMAND_PENDING clears shows its
  // effect. A core reset drops every command not yet delivered.
  logic [3:0] command_written;
  logic [3:0] command_pending_q;
  logic       command_in_flight_q;
  logic       command_awaiting_q;

  assign command_written = write_control ? ahb_wdata[3:0] : 4'b0000;

  // The command registers and the injection options hold while no CONTROL
  // write comes and no command is on its way. The fabric reset opens their
  // gate too, because at power-up the enable is read from these registers
  // themselves and would otherwise never settle.
  logic command_load;
  logic command_clear;
  logic in_flight_next;
  logic awaiting_next;
  logic options_written;

  assign command_load = write_control || command_pending_q != 4'b0000 || command_in_flight_q
                     || command_awaiting_q || ecc_double_q || ecc_on_check_q || fabric_reset_q;
  assign command_clear = !hresetn || core_in_reset;
  assign options_written = write_control && (ahb_wdata[CONTROL_ARM_BANK] || ahb_wdata[CONTROL_ARM_LOG]);

  always_comb begin
    in_flight_next = command_in_flight_q;
    awaiting_next = command_awaiting_q;
    if (forward_load) begin
      in_flight_next = |command_pending_q;
    end
    if (return_valid) begin
      in_flight_next = 1'b0;
      awaiting_next = command_in_flight_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (command_load) begin
      command_pending_q <= ((forward_load ? 4'b0000 : command_pending_q) | command_written)
                         & {4{!command_clear}};
      command_in_flight_q <= !command_clear && in_flight_next;
      command_awaiting_q <= !command_clear && awaiting_next;
      ecc_double_q <= hresetn && (options_written ? ahb_wdata[CONTROL_DOUBLE_BIT] : ecc_double_q);
      ecc_on_check_q <= hresetn && (options_written ? ahb_wdata[CONTROL_ON_CHECK] : ecc_on_check_q);
    end
  end

  assign forward_fabric.interval = interval_q;
  assign forward_fabric.command = command_pending_q;
  assign forward_fabric.double_bit = ecc_double_q;
  assign forward_fabric.on_check = ecc_on_check_q;

  // STATUS
  // Held data from the core side goes only into status_q, enabled by the
  // handshake. While the core is in reset the snapshot reads as the core's
  // reset state, which is also the base for the error counts after the reset.
  status_t status_q;
  logic    status_valid_q;
  logic    baseline_valid_q;

  // These registers stay on the free clock. They clear in the first cycle
  // in which the core is seen in reset, and synthesis keeps that
  // synchronized bit out of gate enables.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_q <= '0;
      status_valid_q <= 1'b0;
      baseline_valid_q <= 1'b0;
    end else if (core_in_reset) begin
      status_q <= '0;
      status_valid_q <= 1'b0;
      baseline_valid_q <= 1'b1;
    end else if (return_valid) begin
      status_q <= status_fabric;
      status_valid_q <= 1'b1;
      baseline_valid_q <= 1'b1;
    end
  end

  // SNAPSHOT DIFFERENCE
  // The cycle after a capture compares the new snapshot with the one before.
  // The first snapshot after a fabric reset only sets the base, because the
  // core's counts go on from before the reset.
  logic            captured_q;
  logic            counted_q;
  logic [3:0][7:0] errors_before_q;
  logic            done_before_q;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      captured_q <= 1'b0;
      counted_q <= 1'b0;
    end else begin
      captured_q <= return_valid;
      counted_q <= return_valid && baseline_valid_q;
    end
  end

  // The previous snapshot is read only while captured_q or counted_q is
  // set, and both are low in the cycle after a core reset is seen. Its
  // clear can therefore wait until status_valid_q has fallen, which keeps
  // the synchronized reset out of the gate enable.
  logic before_take;

  assign before_take = hresetn && !core_in_reset && captured_q;

  always_ff @(posedge hclk) begin
    if (captured_q || !status_valid_q) begin
      errors_before_q <= status_q.errors & {32{before_take}};
      done_before_q <= before_take && status_q.bist_done;
    end
  end

  // ERROR COUNTS
  logic [3:0][7:0] error_step;
  logic [3:0][7:0] error_count_q;

  for (genvar i = 0; i < 4; i++) begin : gen_error_count
    logic       clear;
    logic [7:0] base;
    logic [8:0] sum;

    assign error_step[i] = counted_q ? status_q.errors[i] - errors_before_q[i] : 8'd0;
    assign clear = write_errors && ahb_wdata[8*i +: 8] != 8'd0;
    assign base = clear ? 8'd0 : error_count_q[i];
    assign sum = {1'b0, base} + {1'b0, error_step[i]};

    always_ff @(posedge hclk) begin
      if (counted_q || write_errors || fabric_reset_q) begin
        error_count_q[i] <= (sum[8] ? 8'hff : sum[7:0]) & {8{hresetn}};
      end
    end
  end

  // INTERRUPTS
  logic [1:0] irq_status_q;
  logic [1:0] irq_enable_q;
  logic [1:0] irq_event;
  logic [1:0] irq_clear;
  logic       irq_q;

  assign irq_event[0] = counted_q && status_q.bist_done && !done_before_q;
  assign irq_event[1] = error_step[COUNT_LOG_UNCORRECTABLE] != 8'd0
                     || error_step[COUNT_BANK_UNCORRECTABLE] != 8'd0;
  assign irq_clear = write_irq_status ? ahb_wdata[1:0] : 2'b00;

  always_ff @(posedge hclk) begin
    if (counted_q || write_irq_status || write_irq_enable || fabric_reset_q) begin
      irq_status_q <= ((irq_status_q & ~irq_clear) | irq_event) & {2{hresetn}};
      irq_enable_q <= (write_irq_enable ? ahb_wdata[1:0] : irq_enable_q) & {2{hresetn}};
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign ahb_irq = irq_q && hresetn;

  // READ DATA
  // status_q clears at the edge after the core is seen in reset, so the
  // snapshot is also masked for that one cycle.
  logic        command_pending;
  status_t     status_read;
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign command_pending = (|command_pending_q) || command_in_flight_q || command_awaiting_q;
  assign status_read = core_in_reset ? '0 : status_q;

  always_comb begin
    status_word = '0;
    status_word[7:0] = status_read.open_epoch;
    status_word[15:8] = status_read.durable_epoch;
    status_word[18:16] = status_read.replay_state;
    status_word[20] = status_read.bist_busy;
    status_word[21] = status_read.bist_done;
    status_word[22] = status_read.bist_pass;
    status_word[23] = status_read.bist_refused;
    status_word[24] = core_in_reset;
    status_word[25] = command_pending;
    status_word[26] = status_valid_q && !core_in_reset;
  end

  always_comb begin
    read_value = '0;
    case (index_q)
      REG_ID:             read_value = ID_VALUE;
      REG_EPOCH_INTERVAL: read_value[15:0] = interval_q;
      REG_STATUS:         read_value = status_word;
      REG_LOG_FREE:       read_value[LOG_INDEX_W:0] = status_read.log_free;
      REG_ECC_ERRORS:     read_value = error_count_q;
      REG_BIST_FAIL:      read_value[NUM_MACROS-1:0] = status_read.macro_fail;
      REG_IRQ_STATUS:     read_value[1:0] = irq_status_q;
      REG_IRQ_ENABLE:     read_value[1:0] = irq_enable_q;
      default:            read_value = '0;
    endcase
  end

  assign ahb_rdata = read_strobe ? read_value : '0;

endmodule
