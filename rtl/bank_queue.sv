// Request queue of one bank, filled from both spine slots in order.
module bank_queue
  import windlass_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               drop,

  // SPINE SLOTS
  input  logic [1:0]         in_valid,
  input  atomic_t            in_atomic [2],

  // HEAD
  output logic               head_valid,
  output atomic_t            head,
  input  logic               take,

  // STATUS
  output logic [2:0]         count,
  input  logic [EPOCH_W-1:0] closed_epoch,
  output logic               holds_closed
);

  atomic_t    entry [QUEUE_DEPTH];
  atomic_t    first_in;
  logic [1:0] head_q;
  logic [1:0] tail;
  logic [2:0] count_q;
  logic [1:0] accepted;

  // INCOMING SLOTS
  assign first_in = in_valid[0] ? in_atomic[0] : in_atomic[1];
  assign accepted = drop ? 2'd0 : {1'b0, in_valid[0]} + {1'b0, in_valid[1]};

  // HEAD, WITH BYPASS FROM THE SPINE
  assign head_valid = count_q != 3'd0 || in_valid != 2'b00;
  assign head = count_q != 3'd0 ? entry[head_q] : first_in;

  // Arrivals are written whether or not the head is taken, so the entry
  // enables do not wait for the issue decision. An atomic taken straight
  // from the spine is written and skipped in the same cycle.
  assign tail = head_q + count_q[1:0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (accepted != 2'd0 && tail == 2'(e)) begin
        entry[e] <= first_in;
      end else if (accepted == 2'd2 && tail + 2'd1 == 2'(e)) begin
        entry[e] <= in_atomic[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      head_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      head_q <= head_q + {1'b0, take};
      count_q <= count_q + {1'b0, accepted} - {2'b00, take};
    end
  end

  // EPOCH TRACKING
  always_comb begin
    holds_closed = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if ({1'b0, 2'(e) - head_q} < count_q && entry[e].epoch == closed_epoch) begin
        holds_closed = 1'b1;
      end
    end
  end

  assign count = count_q;

endmodule
