// Two-line buffer from a bank to the write channel.
module bank_push_buffer
  import windlass_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   drop,

  // ENQUEUE AT APPLY
  input  logic                   enq_valid,
  input  logic [LINE_ADDR_W-1:BANK_W] enq_line,
  input  logic [255:0]           enq_data,
  input  logic [EPOCH_W-1:0]     enq_epoch,

  // TO THE MEMORY PORT
  output logic                   push_valid,
  output logic [LINE_ADDR_W-1:0] push_line,
  output logic [255:0]           push_data,
  output logic [EPOCH_W-1:0]     push_epoch,
  input  logic                   push_ready,

  // STATUS
  output logic [1:0]             count,
  output logic [1:0]             line_valid,
  output logic [LINE_ADDR_W-1:0] line [2],
  input  logic [EPOCH_W-1:0]     closed_epoch,
  output logic                   holds_closed
);

  logic [1:0]             valid;
  logic [LINE_ADDR_W-1:BANK_W] line_q [2];   // bank bits are the bank's number
  logic [255:0]           data_q [2];
  logic [EPOCH_W-1:0]     epoch_q [2];
  logic                   pop;
  logic                   first_free;

  assign pop = valid[0] && push_ready;

  assign first_free = !valid[0] || (pop && !valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      valid <= 2'b00;
    end else begin
      valid[0] <= (valid[0] && !pop) || valid[1] || enq_valid;
      valid[1] <= (valid[1] && !pop) || (enq_valid && !first_free);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && valid[1]) begin
      line_q[0] <= line_q[1];
      data_q[0] <= data_q[1];
      epoch_q[0] <= epoch_q[1];
    end else if (enq_valid && first_free) begin
      line_q[0] <= enq_line;
      data_q[0] <= enq_data;
      epoch_q[0] <= enq_epoch;
    end

    if (enq_valid && !first_free) begin
      line_q[1] <= enq_line;
      data_q[1] <= enq_data;
      epoch_q[1] <= enq_epoch;
    end
  end

  assign push_valid = valid[0];
  assign push_line = {line_q[0], BANK_W'(BANK)};
  assign push_data = data_q[0];
  assign push_epoch = epoch_q[0];

  // STATUS
  assign count = {1'b0, valid[0]} + {1'b0, valid[1]};
  assign line_valid = valid;
  assign line[0] = {line_q[0], BANK_W'(BANK)};
  assign line[1] = {line_q[1], BANK_W'(BANK)};
  assign holds_closed = (valid[0] && epoch_q[0] == closed_epoch) ||
                        (valid[1] && epoch_q[1] == closed_epoch);

endmodule
