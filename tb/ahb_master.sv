`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_ready,       // HREADY of the bus
  input  logic        ahb_resp
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int WAIT_LIMIT = 64;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ADDRESS = 1;
  localparam int STATE_DATA = 2;

  // REQUEST FROM THE CALLING TASK
  bit          busy;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  int          request_serial;
  bit          launch_in_reset;   // present the address phase while hresetn is low

  // PIPELINED READS
  bit          stream_active;
  int          stream_left;      // address phases still to put on the bus
  bit          stream_data;      // a data phase of the stream is under way
  logic [11:0] stream_address;
  logic [31:0] stream_values[$];

  // RESULT FROM THE BUS
  int          done_serial;
  bit          result_completed;
  bit          result_okay;
  logic [31:0] result_data;

  int state;
  int waited;
  int transfers;
  int error_responses;
  int aborted;
  int errors;
  int hclk_count;
  int since_reset;   // hclk edges since hresetn was last seen low

  // READ DATA MONITOR
  bit read_phase;        // a read data phase of the slave is open
  bit reset_ready_low;   // hresetn and ahb_ready low at the edge before
  bit rdata_armed;

  initial begin
    busy = 0;
    request_write = 0;
    request_address = '0;
    request_data = '0;
    request_size = SIZE_WORD;
    request_serial = 0;
    launch_in_reset = 0;
    stream_active = 0;
    stream_left = 0;
    stream_data = 0;
    stream_address = '0;
    done_serial = 0;
    result_completed = 0;
    result_okay = 0;
    result_data = '0;
    state = STATE_IDLE;
    waited = 0;
    transfers = 0;
    error_responses = 0;
    aborted = 0;
    errors = 0;
    hclk_count = 0;
    since_reset = 0;
    read_phase = 0;
    reset_ready_low = 0;
    rdata_armed = 0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_size = SIZE_WORD;
    ahb_wdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR hclk %0d: AHB: %s", hclk_count, message);
  endfunction

  // BUS SEQUENCER
  // Single transfers only. A fabric reset abandons the transfer under way,
  // which then reports completed low, unless the transfer is meant to wait
  // through the end of the reset.
  always @(posedge hclk) begin
    hclk_count <= hclk_count + 1;
    since_reset = hresetn ? since_reset + 1 : 0;
    if (stream_active) begin
      // Each address phase overlaps the data phase before it
      if (ahb_ready) begin
        bit taken;
        if (stream_data) begin
          stream_values.push_back(ahb_rdata);
          transfers++;
          if (ahb_resp) begin
            error_responses++;
            fail($sformatf("pipelined read of %h got an ERROR response", stream_address));
          end
        end
        taken = ahb_sel && ahb_trans[1];
        stream_data = taken;
        if (stream_left > 0) begin
          ahb_sel <= 1'b1;
          ahb_addr <= stream_address;
          ahb_trans <= TRANS_NONSEQ;
          ahb_write <= 1'b0;
          ahb_size <= SIZE_WORD;
          stream_left--;
        end else begin
          ahb_sel <= 1'b0;
          ahb_trans <= TRANS_IDLE;
          stream_active = taken;
        end
      end
    end else if (!hresetn && state != STATE_IDLE && !launch_in_reset) begin
      ahb_sel <= 1'b0;
      ahb_trans <= TRANS_IDLE;
      ahb_write <= 1'b0;
      result_completed = 0;
      result_okay = 0;
      aborted++;
      done_serial = request_serial;
      state = STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if ((hresetn || launch_in_reset) && request_serial != done_serial) begin
            ahb_sel <= 1'b1;
            ahb_addr <= request_address;
            ahb_trans <= TRANS_NONSEQ;
            ahb_write <= request_write;
            ahb_size <= request_size;
            waited = 0;
            state = STATE_ADDRESS;
          end
        end
        STATE_ADDRESS: begin
          waited++;
          if (!ahb_ready && !launch_in_reset && since_reset > 4) begin
            fail($sformatf("wait state in the address phase to %h", request_address));
          end
          if (ahb_ready && !(launch_in_reset && !hresetn)) begin
            ahb_sel <= 1'b0;
            ahb_trans <= TRANS_IDLE;
            ahb_write <= 1'b0;
            if (request_write) begin
              ahb_wdata <= request_data;
            end
            waited = 0;
            state = STATE_DATA;
          end else if (waited >= WAIT_LIMIT) begin
            fail($sformatf("address phase to %h never accepted", request_address));
            ahb_sel <= 1'b0;
            ahb_trans <= TRANS_IDLE;
            result_completed = 0;
            done_serial = request_serial;
            state = STATE_IDLE;
          end
        end
        default: begin
          // Only the first cycle of an ERROR response may hold the data phase
          waited++;
          if (!ahb_ready && !ahb_resp && !launch_in_reset && since_reset > 4) begin
            fail($sformatf("wait state in the data phase to %h", request_address));
          end
          if (ahb_ready && ahb_resp && waited < 2) begin
            fail($sformatf("ERROR response to %h in one cycle, two expected", request_address));
          end
          if (ahb_ready) begin
            result_data = ahb_rdata;
            result_okay = !ahb_resp;
            result_completed = 1;
            transfers++;
            if (ahb_resp) begin
              error_responses++;
            end
            done_serial = request_serial;
            state = STATE_IDLE;
          end else if (waited >= WAIT_LIMIT) begin
            fail($sformatf("data phase to %h never completed", request_address));
            result_completed = 0;
            done_serial = request_serial;
            state = STATE_IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA MONITOR
  // The slave's address registers have no reset and are cleared at the second
  // edge in a row with hresetn and ahb_ready low, so the check starts after
  // it. A read taken in reset may complete with zero data, which is allowed.
  always @(posedge hclk) begin
    if (rdata_armed && ahb_rdata != '0 && !read_phase) begin
      fail($sformatf("ahb_rdata %h outside a read data phase", ahb_rdata));
    end
    if (ahb_ready) begin
      read_phase = ahb_sel && ahb_trans[1] && !ahb_write;
    end
    if (!hresetn && !ahb_ready) begin
      rdata_armed = rdata_armed || reset_ready_low;
      reset_ready_low = 1;
    end else begin
      reset_ready_low = 0;
    end
  end

  // SINGLE TRANSFER
  task automatic transfer_sized(input bit write, input logic [11:0] address, input logic [2:0] size,
                                input logic [31:0] write_data, output logic [31:0] read_data,
                                output bit okay, output bit completed);
    while (busy) begin
      @(posedge hclk);
    end
    busy = 1;
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write_data;
    request_serial++;
    while (done_serial != request_serial) begin
      @(posedge hclk);
    end
    read_data = result_data;
    okay = result_okay;
    completed = result_completed;
    busy = 0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit okay, output bit completed);
    transfer_sized(write, address, SIZE_WORD, write_data, read_data, okay, completed);
  endtask

  // Reads of one address in every hclk cycle, with no idle cycle between
  // them. A fabric reset must not fall while they run.
  task automatic read_stream(input logic [11:0] address, input int count, output logic [31:0] values[$]);
    while (busy) begin
      @(posedge hclk);
    end
    busy = 1;
    stream_values.delete();
    stream_address = address;
    stream_left = count;
    stream_data = 0;
    stream_active = 1;
    while (stream_active) begin
      @(posedge hclk);
    end
    values = stream_values;
    busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit okay;
    bit completed;
    transfer(1, address, value, unused, okay, completed);
    if (completed && !okay) begin
      fail($sformatf("write of %h to %h got an ERROR response", value, address));
    end
    if (!completed && hresetn) begin
      fail($sformatf("write of %h to %h did not complete", value, address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit okay;
    bit completed;
    transfer(0, address, '0, value, okay, completed);
    if (completed && !okay) begin
      fail($sformatf("read of %h got an ERROR response", address));
    end
    if (!completed && hresetn) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

endmodule
