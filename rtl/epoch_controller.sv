// Epoch closes, flush tracking, persist barriers and log retirement.
module epoch_controller
  import windlass_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // CLOSE TRIGGERS
  input  logic [15:0]        epoch_interval,
  input  logic               close_cmd,
  input  logic               replay_close,
  output logic               replay_close_ack,
  input  logic               pl_active,
  input  logic               discard_done,

  // SEQUENCER
  input  logic               epoch_has_atomic,
  output logic               close_req,
  input  logic               close_ack,
  input  logic [SEQ_W-1:0]   close_boundary,
  output logic [EPOCH_W-1:0] open_epoch,

  // FLUSH AND BARRIER
  input  logic [EPOCH_W-1:0] bank_flushed_epoch [NUM_BANKS],
  output logic               barrier_req,
  output logic [EPOCH_W-1:0] barrier_epoch,
  input  logic               barrier_sent,
  input  logic [SEQ_W-1:0]   answered_to,

  // DURABILITY
  input  logic               durable_valid,
  input  logic [EPOCH_W-1:0] durable_in_epoch,
  output logic               retire_valid,
  output logic [SEQ_W-1:0]   retire_seq,
  output logic [EPOCH_W-1:0] durable_epoch,
  output logic               all_durable
);

  localparam int MAX_CLOSED = 4;

  // TIMER AND CLOSE STATE
  logic [15:0]        timer_q;
  logic               expire;
  logic               trigger;
  logic               close_due_q;
  logic               close_req_q;
  logic               close_is_replay_q;
  logic               replay_pending_q;
  logic               close_room;
  logic               start_normal;
  logic               start_replay;
  logic               replay_empty;
  logic               close_req_next;

  // CLOSED EPOCHS
  // The closed epochs waiting for their acknowledge are consecutive, from
  // head_epoch_q up to open_epoch - 1. Only the newest can still be flushing.
  logic [SEQ_W-1:0]   boundary_q [MAX_CLOSED];
  logic [1:0]         head_q;
  logic [2:0]         count_q;
  logic [2:0]         sent_q;              // closed epochs whose barrier went out
  logic               flushing_q;
  logic [EPOCH_W-1:0] flush_epoch_q;
  logic [EPOCH_W-1:0] head_epoch_q;
  logic [EPOCH_W-1:0] open_epoch_q;
  logic               discard_seen_q;

  logic               banks_flushed;
  logic               flush_done;
  logic               ack_take;
  logic               forget;
  logic [1:0]         head_next;
  logic [2:0]         count_next;
  logic [2:0]         sent_next;
  logic               flushing_next;
  logic [EPOCH_W-1:0] head_epoch_next;
  logic [EPOCH_W-1:0] open_epoch_next;

  // RESET
  // rst_n reaches the registers through an untimed path and can't take part
  // in a clock-gate enable. Gated registers open on reset_q instead and take
  // their reset value through masks, so they are reset at the second edge of
  // a reset at the latest.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // PERIODIC CLOSE TIMER
  // The timer counts time and runs on the free clock.
  // The interval counts from the last close_ack. The timer expires the four
  // cycles of the close request's path (close_due_q, close_req_q, the
  // sequencer's copy and its marker) early, so that under steady traffic the
  // closes are exactly the interval apart.
  localparam int CLOSE_LATENCY = 4;

  assign expire = (17'(timer_q) + 17'(1 + CLOSE_LATENCY)) >= 17'(epoch_interval);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (close_ack) begin
      timer_q <= '0;
    end else if (!expire) begin
      timer_q <= timer_q + 16'd1;
    end
  end

  // CLOSE REQUEST
  assign trigger = (expire || close_cmd) && epoch_has_atomic && !close_req_q && !pl_active;
  assign close_room = count_q != 3'(MAX_CLOSED) && !flushing_q;
  assign start_normal = !close_req_q && !replay_pending_q && close_due_q && !pl_active && close_room;
  assign start_replay = !close_req_q && replay_pending_q && epoch_has_atomic && close_room;
  assign replay_empty = !close_req_q && replay_pending_q && !epoch_has_atomic;
  assign close_req_next = (close_req_q && !close_ack) || start_normal || start_replay;

  // A replay close is decided one cycle after its pulse, so that the stamp of
  // the last replayed atomic is already seen in epoch_has_atomic. The flags
  // hold while no atomic is stamped and none of them is set.
  logic close_flags_load;
  logic replay_pending_next;
  logic close_is_replay_next;

  assign close_flags_load = epoch_has_atomic || close_due_q || close_req_q || replay_pending_q
                         || close_is_replay_q || replay_close_ack || replay_close || reset_q;

  always_comb begin
    replay_pending_next = replay_pending_q;
    if (!discard_done) begin
      replay_pending_next = 1'b0;
    end else if (replay_close) begin
      replay_pending_next = 1'b1;
    end else if (start_replay || replay_empty) begin
      replay_pending_next = 1'b0;
    end

    close_is_replay_next = close_is_replay_q;
    if (!discard_done || close_ack) begin
      close_is_replay_next = 1'b0;
    end else if (start_replay) begin
      close_is_replay_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_flags_load) begin
      close_due_q <= rst_n && (close_due_q || trigger) && !start_normal && !pl_active;
      close_req_q <= rst_n && close_req_next;
      replay_close_ack <= rst_n && ((close_ack && close_is_replay_q) || replay_empty);
      replay_pending_q <= rst_n && replay_pending_next;
      close_is_replay_q <= rst_n && close_is_replay_next;
    end
  end

  // FLUSH TRACKING
  always_comb begin
    banks_flushed = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_flushed_epoch[b] != flush_epoch_q) begin
        banks_flushed = 1'b0;
      end
    end
  end

  assign flush_done = flushing_q && banks_flushed;

  // ACKNOWLEDGE
  // An acknowledge is taken only for the oldest closed epoch once its barrier
  // went out, because memory can still answer a barrier sent before a core
  // reset, and its epoch number is used again after the reset.
  assign ack_take = durable_valid && (sent_q != 3'd0 || barrier_sent) && durable_in_epoch == head_epoch_q;

  // After a power loss the discard drops every write without an acknowledged
  // barrier, so every closed epoch still waiting is forgotten once it is
  // accepted. Their log entries are replayed into the open epoch.
  assign forget = discard_done && !discard_seen_q;

  always_comb begin
    head_next = head_q;
    count_next = count_q;
    sent_next = sent_q;
    flushing_next = flushing_q && !flush_done;
    head_epoch_next = head_epoch_q;
    open_epoch_next = open_epoch_q;
    if (barrier_sent) begin
      sent_next = sent_next + 3'd1;
    end
    if (ack_take) begin
      head_next = head_q + 2'd1;
      count_next = count_next - 3'd1;
      sent_next = sent_next - 3'd1;
      head_epoch_next = head_epoch_q + EPOCH_W'(1);
    end
    if (close_ack) begin
      count_next = count_next + 3'd1;
      flushing_next = 1'b1;
      open_epoch_next = open_epoch_q + EPOCH_W'(1);
    end
    if (forget) begin
      count_next = '0;
      sent_next = '0;
      flushing_next = 1'b0;
      head_epoch_next = open_epoch_next;
    end
  end

  // The closed-epoch state moves only on a barrier, an acknowledge, a close,
  // a flush or a forget, and its gate opens on those inputs before they are
  // qualified.
  logic state_load;

  assign state_load = barrier_sent || durable_valid || close_ack || flushing_q
                   || (discard_done && !discard_seen_q) || reset_q;

  always_ff @(posedge clk) begin
    if (state_load) begin
      head_q <= head_next & {2{rst_n}};
      count_q <= count_next & {3{rst_n}};
      sent_q <= sent_next & {3{rst_n}};
      flushing_q <= rst_n && flushing_next;
      head_epoch_q <= head_epoch_next & {EPOCH_W{rst_n}};
      open_epoch_q <= open_epoch_next & {EPOCH_W{rst_n}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_seen_q <= 1'b0;
    end else begin
      discard_seen_q <= discard_done;
    end
  end

  // The tail slot is the same before and after an acknowledge in this cycle.
  always_ff @(posedge clk) begin
    if (close_ack) begin
      boundary_q[head_q + count_q[1:0]] <= close_boundary;
      flush_epoch_q <= open_epoch_q;
    end
  end

  assign open_epoch = open_epoch_q;
  assign close_req = close_req_q;

  // BARRIER REQUEST
  // No barrier is asked for while a power loss is handled, because the
  // closed epochs are forgotten when its discard is accepted. A barrier also
  // waits until every atomic of its epoch has been answered, because a
  // response still held at the east port is dropped by a power loss, and
  // the entry must then still be in the log for replay to answer it.
  logic [SEQ_W-1:0] barrier_boundary;
  logic             answered_through;

  assign barrier_boundary = boundary_q[head_next + sent_next[1:0]];
  assign answered_through = $signed(answered_to - barrier_boundary) >= 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_req <= 1'b0;
    end else begin
      barrier_req <= !pl_active && (sent_next + 3'(flushing_next)) < count_next && answered_through;
    end
  end

  // The barrier epoch depends on the closed-epoch state alone, so it loads
  // with it.
  always_ff @(posedge clk) begin
    if (state_load) begin
      barrier_epoch <= (head_epoch_next + EPOCH_W'(sent_next)) & {EPOCH_W{rst_n}};
    end
  end

  // RETIREMENT AND STATUS
  // durable_epoch starts at 255, the epoch before the first open epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      all_durable <= 1'b1;
    end else begin
      retire_valid <= ack_take;
      all_durable <= count_next == 3'd0 && !epoch_has_atomic;
    end
  end

  always_ff @(posedge clk) begin
    if (durable_valid || reset_q) begin
      durable_epoch <= (ack_take ? head_epoch_q : durable_epoch) | {EPOCH_W{!rst_n}};
    end
  end

  // The log reads retire_seq only with retire_valid, so it may load on every
  // acknowledge, taken or not.
  always_ff @(posedge clk) begin
    if (durable_valid) begin
      retire_seq <= boundary_q[head_q];
    end
  end

endmodule
