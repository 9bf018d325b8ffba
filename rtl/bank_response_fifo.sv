// Response queue of one bank toward the east port arbiters.
module bank_response_fifo
  import windlass_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      drop,

  input  logic      enq_valid,
  input  logic      enq_port,
  input  response_t enq_response,

  output logic      rsp_valid,
  output logic      rsp_port,
  output response_t rsp,
  input  logic      rsp_ready,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] valid;
  logic             port_q [DEPTH];
  response_t        response_q [DEPTH];
  logic             port_shifted [DEPTH];
  response_t        response_shifted [DEPTH];
  logic             pop;
  logic [COUNT_W-1:0] remaining;

  assign pop = valid[0] && rsp_ready;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(valid[i]);
    end
    remaining = count - COUNT_W'(pop);
  end

  // SHIFT TOWARD THE HEAD, APPEND BEHIND THE LAST
  for (genvar i = 0; i < DEPTH - 1; i++) begin : gen_shift
    assign port_shifted[i] = port_q[i + 1];
    assign response_shifted[i] = response_q[i + 1];
  end

  assign port_shifted[DEPTH - 1] = port_q[DEPTH - 1];
  assign response_shifted[DEPTH - 1] = response_q[DEPTH - 1];

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= COUNT_W'(i) < remaining || (enq_valid && COUNT_W'(i) == remaining);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enq_valid && COUNT_W'(i) == remaining) begin
        port_q[i] <= enq_port;
        response_q[i] <= enq_response;
      end else if (pop) begin
        port_q[i] <= port_shifted[i];
        response_q[i] <= response_shifted[i];
      end
    end
  end

  assign rsp_valid = valid[0];
  assign rsp_port = port_q[0];
  assign rsp = response_q[0];

endmodule
