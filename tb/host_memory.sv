`timescale 1ns/1ps

module host_memory
  import windlass_pkg::*;
  import tb_pkg::*;
(
  input  logic         clk,
  input  int           cycle,

  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [38:0]  mem_rd_addr,
  input  logic [4:0]   mem_rd_id,

  output logic         mem_fill_valid,
  output logic [4:0]   mem_fill_id,
  output logic [255:0] mem_fill_data,

  input  logic         mem_wr_valid,
  output logic         mem_wr_ready,
  input  logic [1:0]   mem_wr_cmd,
  input  logic [38:0]  mem_wr_addr,
  input  logic [255:0] mem_wr_data,
  input  logic [7:0]   mem_wr_epoch,

  output logic         mem_durable_valid,
  output logic [7:0]   mem_durable_epoch
);

  typedef struct {
    line_addr_t   line;
    logic [255:0] data;
    logic [7:0]   epoch;
    int           barrier;   // barrier that covers it, or -1
  } write_t;

  typedef struct {
    logic [7:0] epoch;
    int         due;
    int         id;
  } barrier_t;

  typedef struct {
    logic [4:0]   id;
    logic [255:0] data;
    int           due;
  } fill_t;

  // SETTINGS
  int fill_latency;
  int fill_jitter;           // extra random latency, so fills can overtake each other
  int barrier_latency;
  int rd_ready_percent;
  int wr_ready_percent;
  bit rd_hold;
  bit wr_hold;
  bit judge;                 // outputs of the engine are judged
  bit suspend_hold_checks;   // a reset or power loss may withdraw a valid
  int power_loss_cycle;      // this memory's own power-loss instant

  // STATE
  image_t   volatile_image;
  image_t   durable_image;
  write_t   pending[$];
  barrier_t barriers[$];
  fill_t    fills[$];
  bit       fill_outstanding[32];
  bit       dropping;
  bit       expect_discard;
  int       expect_discard_from;
  logic [7:0] last_barrier_epoch;
  bit       barrier_epoch_valid;
  int       barrier_serial;
  int       barrier_cycles[$];
  int       last_write_cycle[line_addr_t];
  int       acks_unchecked;
  bit       ack_now;
  bit       ack_check;
  logic     discard_blocked;
  logic     wr_ready_q;
  logic     hold_rd_q;
  logic     hold_wr_q;
  logic [38:0]  held_rd_addr;
  logic [4:0]   held_rd_id;
  logic [1:0]   held_wr_cmd;
  logic [38:0]  held_wr_addr;
  logic [255:0] held_wr_data;
  logic [7:0]   held_wr_epoch;

  // COUNTS
  int errors;
  int fills_accepted;
  int writes_accepted;
  int writes_dropped;
  int barriers_accepted;
  int barriers_cancelled;
  int barriers_max_pending;
  int discards_accepted;
  int acks_sent;
  int fills_after_recent_write;
  int last_activity_cycle;

  initial begin
    if (!$value$plusargs("fill_latency=%d", fill_latency)) begin
      fill_latency = 40;
    end
    fill_jitter = 0;
    if (!$value$plusargs("barrier_latency=%d", barrier_latency)) begin
      barrier_latency = 60;
    end
    rd_ready_percent = 100;
    wr_ready_percent = 100;
    rd_hold = 0;
    wr_hold = 0;
    judge = 0;
    suspend_hold_checks = 1;
    power_loss_cycle = -1;
    dropping = 0;
    expect_discard = 0;
    expect_discard_from = 0;
    last_barrier_epoch = '0;
    barrier_epoch_valid = 0;
    barrier_serial = 0;
    acks_unchecked = 0;
    ack_now = 0;
    ack_check = 0;
    for (int i = 0; i < 32; i++) begin
      fill_outstanding[i] = 0;
    end
    errors = 0;
    fills_accepted = 0;
    writes_accepted = 0;
    writes_dropped = 0;
    barriers_accepted = 0;
    barriers_cancelled = 0;
    barriers_max_pending = 0;
    discards_accepted = 0;
    acks_sent = 0;
    fills_after_recent_write = 0;
    last_activity_cycle = 0;
    mem_rd_ready = 1'b1;
    wr_ready_q = 1'b1;
    discard_blocked = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_id = '0;
    mem_fill_data = '0;
    mem_durable_valid = 1'b0;
    mem_durable_epoch = '0;
    hold_rd_q = 1'b0;
    hold_wr_q = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: host memory: %s", cycle, message);
  endfunction

  // IMAGES
  function automatic word_t volatile_value(word_addr_t word);
    return volatile_image.exists(word) ? volatile_image[word] : initial_value(word);
  endfunction

  function automatic logic [255:0] read_line(line_addr_t line);
    logic [255:0] data;
    for (int w = 0; w < 4; w++) begin
      data[64*w +: 64] = volatile_value(word_of(line, w));
    end
    return data;
  endfunction

  function automatic void write_line(ref image_t image, input line_addr_t line, input logic [255:0] data);
    for (int w = 0; w < 4; w++) begin
      image[word_of(line, w)] = data[64*w +: 64];
    end
  endfunction

  // Durable image once the first count pending barriers are acknowledged
  function automatic image_t image_after_barriers(int count);
    image_t image;
    image = durable_image;
    for (int k = 0; k < count && k < barriers.size(); k++) begin
      foreach (pending[i]) begin
        if (pending[i].barrier == barriers[k].id) begin
          write_line(image, pending[i].line, pending[i].data);
        end
      end
    end
    return image;
  endfunction

  function automatic int pending_barriers();
    return barriers.size();
  endfunction

  // ENGINE EVENTS
  // After a core reset or a power loss the engine must send a discard before
  // any fill request, write or barrier.
  function automatic void engine_reset();
    expect_discard = 1;
    expect_discard_from = cycle;
    barrier_epoch_valid = 0;
    acks_unchecked = barriers.size();
  endfunction

  // The engine may still complete a transfer or two before it sees pl_fail
  function automatic void engine_power_loss();
    expect_discard = 1;
    expect_discard_from = cycle + POWER_LOSS_GRACE;
  endfunction

  function automatic bit too_early();
    return expect_discard && cycle > expect_discard_from;
  endfunction

  function automatic void power_loss();
    barriers_cancelled += barriers.size();
    barriers.delete();
    pending.delete();
    volatile_image = durable_image;
    dropping = 1;
    power_loss_cycle = -1;
  endfunction

  // FILL REQUEST
  function automatic void take_fill(line_addr_t line, logic [4:0] id, bit write_waiting);
    fill_t fill;
    if (too_early()) begin
      fail($sformatf("fill request for line %h before the discard after a reset or power loss", line));
    end
    if (int'(id[4:2]) != bank_of_line(line)) begin
      fail($sformatf("fill id %h names bank %0d, line %h is in bank %0d", id, id[4:2], line, bank_of_line(line)));
    end
    if (fill_outstanding[id]) begin
      fail($sformatf("fill id %h reused before its data came back", id));
    end
    if (write_waiting) begin
      fail($sformatf("fill request for line %h accepted while a write of that line waits on the write channel",
                     line));
    end
    if (last_write_cycle.exists(line) && cycle - last_write_cycle[line] < 64) begin
      fills_after_recent_write++;
    end
    fill.id = id;
    fill.data = read_line(line);
    fill.due = cycle + fill_latency + (fill_jitter > 0 ? $urandom_range(fill_jitter) : 0);
    fills.push_back(fill);
    fill_outstanding[id] = 1;
    fills_accepted++;
  endfunction

  // WRITE CHANNEL
  function automatic void take_write(logic [1:0] operation, line_addr_t line, logic [255:0] data,
                                     logic [7:0] epoch);
    write_t   write;
    barrier_t barrier;
    case (operation)
      CMD_WRITE: begin
        if (too_early()) begin
          fail($sformatf("write of line %h before the discard after a reset or power loss", line));
        end
        last_write_cycle[line] = cycle;
        if (dropping) begin
          writes_dropped++;
        end else begin
          if (barrier_epoch_valid && !newer_epoch(epoch, last_barrier_epoch)) begin
            fail($sformatf("write of line %h for epoch %0d after the barrier of epoch %0d",
                           line, epoch, last_barrier_epoch));
          end
          write.line = line;
          write.data = data;
          write.epoch = epoch;
          write.barrier = -1;
          write_line(volatile_image, line, data);
          pending.push_back(write);
          writes_accepted++;
        end
      end
      CMD_BARRIER: begin
        if (too_early()) begin
          fail($sformatf("barrier of epoch %0d before the discard after a reset or power loss", epoch));
        end
        if (dropping) begin
          barriers_cancelled++;
        end else begin
          if (barrier_epoch_valid && !newer_epoch(epoch, last_barrier_epoch)) begin
            fail($sformatf("barrier of epoch %0d after the barrier of epoch %0d", epoch, last_barrier_epoch));
          end
          barrier.epoch = epoch;
          barrier.due = cycle + barrier_latency;
          barrier.id = barrier_serial;
          barrier_serial++;
          foreach (pending[i]) begin
            if (pending[i].barrier < 0 && !newer_epoch(pending[i].epoch, epoch)) begin
              pending[i].barrier = barrier.id;
            end
          end
          barriers.push_back(barrier);
          if (barriers.size() > barriers_max_pending) begin
            barriers_max_pending = barriers.size();
          end
          if (barriers.size() > CLOSED_EPOCHS_MAX) begin
            fail($sformatf("%0d barriers wait for their acknowledge, at most %0d closed epochs may",
                           barriers.size(), CLOSED_EPOCHS_MAX));
          end
          last_barrier_epoch = epoch;
          barrier_epoch_valid = 1;
          barrier_cycles.push_back(cycle);
          barriers_accepted++;
        end
      end
      CMD_DISCARD: begin
        if (fills.size() != 0 || barriers.size() != 0) begin
          fail("discard accepted with fills or barriers still open");
        end
        pending.delete();
        volatile_image = durable_image;
        expect_discard = 0;
        dropping = 0;
        discards_accepted++;
      end
      default: begin
        fail($sformatf("write channel command %0d is not defined", operation));
      end
    endcase
  endfunction

  // ACKNOWLEDGE
  function automatic logic [7:0] acknowledge();
    barrier_t barrier;
    barrier = barriers.pop_front();
    for (int i = 0; i < pending.size(); ) begin
      if (pending[i].barrier == barrier.id) begin
        write_line(durable_image, pending[i].line, pending[i].data);
        pending.delete(i);
      end else begin
        i++;
      end
    end
    acks_sent++;
    return barrier.epoch;
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    bit rd_take;
    bit wr_take;
    bit write_waiting;
    bit fill_driven;
    int first_due;

    ack_now = 0;
    fill_driven = 0;
    ack_check = 0;

    if (power_loss_cycle >= 0 && cycle >= power_loss_cycle) begin
      power_loss();
    end

    rd_take = judge && mem_rd_valid && mem_rd_ready;
    wr_take = judge && mem_wr_valid && mem_wr_ready;
    write_waiting = judge && mem_wr_valid && !mem_wr_ready && mem_wr_cmd == CMD_WRITE
                 && mem_wr_addr == mem_rd_addr;

    // HANDSHAKE STABILITY
    if (judge && !suspend_hold_checks && !expect_discard) begin
      if (hold_rd_q && (!mem_rd_valid || mem_rd_addr != held_rd_addr || mem_rd_id != held_rd_id)) begin
        fail("fill request withdrawn or changed before it was accepted");
      end
      if (hold_wr_q && (!mem_wr_valid || mem_wr_cmd != held_wr_cmd || mem_wr_addr != held_wr_addr
                        || mem_wr_epoch != held_wr_epoch
                        || (held_wr_cmd == CMD_WRITE && mem_wr_data != held_wr_data))) begin
        fail("write channel transfer withdrawn or changed before it was accepted");
      end
    end
    hold_rd_q <= judge && mem_rd_valid && !mem_rd_ready;
    hold_wr_q <= judge && mem_wr_valid && !mem_wr_ready;
    held_rd_addr <= mem_rd_addr;
    held_rd_id <= mem_rd_id;
    held_wr_cmd <= mem_wr_cmd;
    held_wr_addr <= mem_wr_addr;
    held_wr_data <= mem_wr_data;
    held_wr_epoch <= mem_wr_epoch;

    // A write accepted at the same edge as a fill request is seen by that fill
    if (wr_take) begin
      take_write(mem_wr_cmd, mem_wr_addr, mem_wr_data, mem_wr_epoch);
      last_activity_cycle = cycle;
    end
    if (rd_take) begin
      take_fill(mem_rd_addr, mem_rd_id, write_waiting);
      last_activity_cycle = cycle;
    end

    // FILL DATA
    // The earliest due fill goes first, one a cycle
    first_due = -1;
    foreach (fills[i]) begin
      if (fills[i].due <= cycle && (first_due < 0 || fills[i].due < fills[first_due].due)) begin
        first_due = i;
      end
    end
    if (first_due >= 0) begin
      fill_t fill;
      fill = fills[first_due];
      fills.delete(first_due);
      fill_outstanding[fill.id] = 0;
      fill_driven = 1;
      mem_fill_valid <= 1'b1;
      mem_fill_id <= fill.id;
      mem_fill_data <= fill.data;
    end else begin
      mem_fill_valid <= 1'b0;
    end

    // DURABILITY ACKNOWLEDGE
    if (barriers.size() != 0 && barriers[0].due <= cycle) begin
      mem_durable_valid <= 1'b1;
      mem_durable_epoch <= acknowledge();
      ack_now = 1;
      ack_check = acks_unchecked == 0;
      if (acks_unchecked > 0) begin
        acks_unchecked--;
      end
    end else begin
      mem_durable_valid <= 1'b0;
    end

    // A discard waits one cycle past the last fill data or acknowledge
    discard_blocked <= fills.size() != 0 || barriers.size() != 0 || fill_driven || ack_now;

    // READY
    mem_rd_ready <= !rd_hold && ($urandom_range(99) < rd_ready_percent);
    wr_ready_q <= !wr_hold && ($urandom_range(99) < wr_ready_percent);
  end

  assign mem_wr_ready = wr_ready_q && !(mem_wr_cmd == CMD_DISCARD && discard_blocked);

endmodule
