// Remote atomic log-and-apply engine, top level over eight hardened banks.
module windlass
  import windlass_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // WEST REQUEST PORTS
  input  logic         west0_valid,
  output logic         west0_ready,
  input  logic [255:0] west0_data,
  input  logic         west1_valid,
  output logic         west1_ready,
  input  logic [255:0] west1_data,

  // EAST RESPONSE PORTS
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [127:0] rsp0_data,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [127:0] rsp1_data,

  // FILL REQUEST
  output logic         mem_rd_valid,
  input  logic         mem_rd_ready,
  output logic [38:0]  mem_rd_addr,
  output logic [4:0]   mem_rd_id,

  // FILL DATA
  input  logic         mem_fill_valid,
  input  logic [4:0]   mem_fill_id,
  input  logic [255:0] mem_fill_data,

  // WRITE CHANNEL
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [1:0]   mem_wr_cmd,
  output logic [38:0]  mem_wr_addr,
  output logic [255:0] mem_wr_data,
  output logic [7:0]   mem_wr_epoch,

  // DURABILITY ACKNOWLEDGE
  input  logic         mem_durable_valid,
  input  logic [7:0]   mem_durable_epoch,

  // AHB-LITE CONTROL PORT
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  output logic [31:0]  ahb_rdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         ahb_irq,

  // POWER LOSS
  input  logic         pl_fail,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int NB = NUM_BANKS;

  // RESETS AND POWER-LOSS SYNCHRONIZER
  logic core_rst_n;
  logic fabric_rst_n;
  logic pl_fail_sync;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  sync_bit u_pl_sync (
    .clk   (clk),
    .d     (pl_fail),
    .q     (pl_fail_sync)
  );

  // Scan chains are stitched in the layout flow; the ports stand here so that
  // the RTL and the netlist agree.
  assign scan_out = '0;

  // CONTROL NETS
  logic        west_open;
  logic        drop;
  logic        sweep_start;
  logic [NB-1:0] sweep_done;
  logic        discard_req;
  logic        discard_done;
  logic        replay_close;
  logic        replay_close_ack;
  logic        pl_active;
  logic [2:0]  replay_state;
  logic        engine_idle;

  // INTAKE TO SEQUENCER
  logic [1:0]  head_valid;
  request_t    head_request [2];
  logic [1:0]  head_take;
  logic [1:0]  intake_idle;
  logic [1:0]  err_valid;
  response_t   err_rsp [2];
  logic [1:0]  err_ready;
  logic        west0_ready_q;
  logic        west1_ready_q;

  // SEQUENCER OUTPUTS
  logic [1:0]  spine_valid [NB];
  logic [NB-1:0] seq_wake_next;
  atomic_t     spine_atomic [2];
  logic        spine_close_valid;
  logic [EPOCH_W-1:0] spine_close_epoch;
  logic [1:0]  log_append_valid;
  log_entry_t  log_append_entry [2];
  logic        sequencer_idle;
  logic [SEQ_W-1:0] next_seq;
  logic        epoch_has_atomic;
  logic        close_req;
  logic        close_ack;
  logic [SEQ_W-1:0] close_boundary;

  // REPLAY INJECTION
  logic        replay_valid;
  atomic_t     replay_atomic;
  logic        replay_ready;
  logic        log_read_valid;
  logic [SEQ_W-1:0] log_read_seq;
  logic        log_read_done;
  log_entry_t  log_read_entry;
  logic        log_read_answered;
  logic [SEQ_W-1:0] log_answered_to;
  logic        log_read_uncorrectable;

  // LOG STATE
  logic [LOG_INDEX_W:0] log_free;
  logic [SEQ_W-1:0] log_tail;
  logic [SEQ_W-1:0] log_head;
  logic        retire_valid;
  logic [SEQ_W-1:0] retire_seq;
  logic [1:0]  answered_valid;
  logic [SEQ_W-1:0] answered_seq [2];
  logic        log_corrected;
  logic        log_uncorrectable;

  // BANK NETS
  logic [NB-1:0] bank_req_credit;
  logic [NB-1:0] bank_rsp_valid;
  logic [NB-1:0] bank_rsp_port;
  logic [RESPONSE_W-1:0] bank_rsp_word [NB];
  logic [NB-1:0] bank_rsp_credit;
  logic [NB-1:0] bank_fill_req_valid;
  logic [BANK_LINE_W-1:0] bank_fill_req_line [NB];
  logic [NB-1:0] bank_fill_req_slot;
  logic [NB-1:0] bank_fill_req_credit;
  logic [1:0]    bank_fill_valid [NB];
  logic [NB-1:0] fill_wake;
  logic [255:0]  fill_data;
  logic [NB-1:0] bank_push_valid;
  logic [BANK_LINE_W-1:0] bank_push_line [NB];
  logic [255:0]  bank_push_data [NB];
  logic [EPOCH_W-1:0] bank_push_epoch [NB];
  logic [NB-1:0] bank_push_credit;
  logic [EPOCH_W-1:0] bank_flushed_epoch [NB];
  logic [NB-1:0] bank_busy;
  logic [NB-1:0] bank_corrected;
  logic [NB-1:0] bank_uncorrectable;

  // RESPONSE LANDINGS
  logic [1:0]    landed_valid [NB];
  response_t     landed_head [NB][2];
  logic [1:0]    landed_take [NB];

  // RESPONSE ARBITER NETS
  response_t     arb_bank_rsp [2][NB];
  logic [NB-1:0] arb_bank_valid [2];
  logic [NB-1:0] arb_bank_ready [2];
  logic [1:0]    rsp_valid_q;

  // MEMORY PORT AND EPOCH NETS
  logic [EPOCH_W-1:0] open_epoch;
  logic [EPOCH_W-1:0] durable_epoch;
  logic        all_durable;
  logic        barrier_req;
  logic [EPOCH_W-1:0] barrier_epoch;
  logic        barrier_sent;
  logic        durable_valid;
  logic [EPOCH_W-1:0] durable_valid_epoch;
  logic        write_idle;
  logic        mem_rd_valid_q;
  logic        mem_wr_valid_q;

  // CONFIGURATION AND BIST NETS
  logic [15:0] epoch_interval;
  logic        close_cmd;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_done_q;
  logic        bist_pass_q;
  bist_t       bist;
  ecc_inject_t ecc_inject;
  logic [3*NB+3:0] macro_fail;

  // WEST INTAKE
  // The ports close from the cycle before a BIST start pulse reaches the
  // BIST, so that a request accepted up to that edge keeps the engine from
  // looking idle and the start is refused, and none is accepted after it.
  logic bist_announce;
  logic intake_open;

  assign intake_open = west_open && !bist_announce && !bist_start && !bist_busy;

  request_intake u_intake0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .open        (intake_open),
    .west_valid  (west0_valid),
    .west_data   (west0_data),
    .west_ready  (west0_ready_q),
    .head_valid  (head_valid[0]),
    .head        (head_request[0]),
    .head_take   (head_take[0]),
    .err_valid   (err_valid[0]),
    .err_rsp     (err_rsp[0]),
    .err_ready   (err_ready[0]),
    .idle        (intake_idle[0])
  );

  request_intake u_intake1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .open        (intake_open),
    .west_valid  (west1_valid),
    .west_data   (west1_data),
    .west_ready  (west1_ready_q),
    .head_valid  (head_valid[1]),
    .head        (head_request[1]),
    .head_take   (head_take[1]),
    .err_valid   (err_valid[1]),
    .err_rsp     (err_rsp[1]),
    .err_ready   (err_ready[1]),
    .idle        (intake_idle[1])
  );

  // The reset forces handshake outputs low at once, after their flops, because
  // a flop with synchronous reset would still complete a transfer at the first
  // edge of reset.
  assign west0_ready = west0_ready_q & core_rst_n;
  assign west1_ready = west1_ready_q & core_rst_n;

  // SEQUENCER
  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head              (head_request),
    .head_take         (head_take),
    .replay_valid      (replay_valid),
    .replay_atomic     (replay_atomic),
    .replay_ready      (replay_ready),
    .block_banks       (pl_active),
    .open_epoch        (open_epoch),
    .close_req         (close_req),
    .close_ack         (close_ack),
    .close_boundary    (close_boundary),
    .epoch_has_atomic  (epoch_has_atomic),
    .log_free          (log_free),
    .log_append_valid  (log_append_valid),
    .log_append_entry  (log_append_entry),
    .bank_credit       (bank_req_credit),
    .drop              (drop),
    .spine_valid       (spine_valid),
    .spine_atomic      (spine_atomic),
    .wake_next         (seq_wake_next),
    .spine_close_valid (spine_close_valid),
    .spine_close_epoch (spine_close_epoch),
    .next_seq          (next_seq),
    .idle              (sequencer_idle)
  );

  // ORDERED LOG
  log_unit u_log (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .append_valid       (log_append_valid),
    .append_entry       (log_append_entry),
    .retire_valid       (retire_valid),
    .retire_seq         (retire_seq),
    .answered_valid     (answered_valid),
    .answered_seq       (answered_seq),
    .read_valid         (log_read_valid),
    .read_seq           (log_read_seq),
    .read_done          (log_read_done),
    .read_entry         (log_read_entry),
    .read_answered      (log_read_answered),
    .answered_to        (log_answered_to),
    .read_uncorrectable (log_read_uncorrectable),
    .free               (log_free),
    .tail               (log_tail),
    .head               (log_head),
    .ecc_inject         (ecc_inject),
    .corrected          (log_corrected),
    .uncorrectable      (log_uncorrectable),
    .bist               (bist),
    .bist_fail          (macro_fail[3*NB +: 4])
  );

  // BANK CLOCK GATES
  // Each bank's clock passes a coarse gate here, in front of its clock pin.
  // The wake register is loaded with the spine register that carries the
  // bank's next request, close marker or fill data, so the gate passes the
  // edge that lands it. The bank holds it open with busy while it has work
  // or owes credits. The control terms cover power loss, the sweep, error
  // injection and BIST, and their registered copy lets each bank clock in
  // the edge on which they fall. The core reset opens every gate at once.
  logic [NB-1:0] bank_wake_q;
  logic          control_active;
  logic          control_active_q;
  logic          core_rst_q;

  assign control_active = drop || sweep_start || ecc_inject.arm_bank || bist.enable;

  always_ff @(posedge clk) begin
    core_rst_q <= core_rst_n;
    if (!core_rst_n) begin
      bank_wake_q <= '0;
      control_active_q <= 1'b0;
    end else begin
      bank_wake_q <= seq_wake_next | fill_wake;
      control_active_q <= control_active;
    end
  end

  // BANKS
  for (genvar b = 0; b < NB; b++) begin : gen_bank
    logic bank_clk;
    logic bank_enable;

    assign bank_enable = bank_wake_q[b] || bank_busy[b] || control_active || control_active_q ||
                         !(core_rst_n && core_rst_q);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .test_mode (test_mode),
      .gclk      (bank_clk)
    );

    // The layout joins the bank's scan segments into the top's chains.
    bank u_bank (
      .clk             (bank_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (4'b0000),
      .scan_out        (),
      .req_valid       (spine_valid[b]),
      .req_atomic      ({spine_atomic[1], spine_atomic[0]}),
      .req_credit      (bank_req_credit[b]),
      .close_valid     (spine_close_valid),
      .close_epoch     (spine_close_epoch),
      .open_epoch      (open_epoch),
      .rsp_valid       (bank_rsp_valid[b]),
      .rsp_port        (bank_rsp_port[b]),
      .rsp             (bank_rsp_word[b]),
      .rsp_credit      (bank_rsp_credit[b]),
      .fill_req_valid  (bank_fill_req_valid[b]),
      .fill_req_line   (bank_fill_req_line[b]),
      .fill_req_slot   (bank_fill_req_slot[b]),
      .fill_req_credit (bank_fill_req_credit[b]),
      .fill_valid      (bank_fill_valid[b]),
      .fill_data       (fill_data),
      .push_valid      (bank_push_valid[b]),
      .push_line       (bank_push_line[b]),
      .push_data       (bank_push_data[b]),
      .push_epoch      (bank_push_epoch[b]),
      .push_credit     (bank_push_credit[b]),
      .flushed_epoch   (bank_flushed_epoch[b]),
      .drop            (drop),
      .sweep_start     (sweep_start),
      .sweep_done      (sweep_done[b]),
      .busy            (bank_busy[b]),
      .ecc_inject      (ecc_inject),
      .corrected       (bank_corrected[b]),
      .uncorrectable   (bank_uncorrectable[b]),
      .bist            (bist),
      .bist_fail       (macro_fail[3*b +: 3])
    );

    // RESPONSE LANDING
    response_landing u_landing (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .drop        (drop),
      .in_valid    (bank_rsp_valid[b]),
      .in_port     (bank_rsp_port[b]),
      .in_response (response_t'(bank_rsp_word[b])),
      .credit      (bank_rsp_credit[b]),
      .head_valid  (landed_valid[b]),
      .head        (landed_head[b]),
      .take        (landed_take[b])
    );

    assign arb_bank_valid[0][b] = landed_valid[b][0];
    assign arb_bank_valid[1][b] = landed_valid[b][1];
    assign arb_bank_rsp[0][b] = landed_head[b][0];
    assign arb_bank_rsp[1][b] = landed_head[b][1];
    assign landed_take[b] = {arb_bank_ready[1][b], arb_bank_ready[0][b]};
  end

  // EAST RESPONSE PORTS
  response_arbiter u_rsp0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .drop           (drop),
    .bank_valid     (arb_bank_valid[0]),
    .bank_rsp       (arb_bank_rsp[0]),
    .bank_ready     (arb_bank_ready[0]),
    .err_valid      (err_valid[0]),
    .err_rsp        (err_rsp[0]),
    .err_ready      (err_ready[0]),
    .rsp_valid      (rsp_valid_q[0]),
    .rsp_data       (rsp0_data),
    .rsp_ready      (rsp0_ready),
    .answered_valid (answered_valid[0]),
    .answered_seq   (answered_seq[0])
  );

  response_arbiter u_rsp1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .drop           (drop),
    .bank_valid     (arb_bank_valid[1]),
    .bank_rsp       (arb_bank_rsp[1]),
    .bank_ready     (arb_bank_ready[1]),
    .err_valid      (err_valid[1]),
    .err_rsp        (err_rsp[1]),
    .err_ready      (err_ready[1]),
    .rsp_valid      (rsp_valid_q[1]),
    .rsp_data       (rsp1_data),
    .rsp_ready      (rsp1_ready),
    .answered_valid (answered_valid[1]),
    .answered_seq   (answered_seq[1])
  );

  assign rsp0_valid = rsp_valid_q[0] & core_rst_n;
  assign rsp1_valid = rsp_valid_q[1] & core_rst_n;

  // EAST MEMORY PORT
  memory_port u_memport (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .drop              (drop),
    .fill_req_valid    (bank_fill_req_valid),
    .fill_req_line     (bank_fill_req_line),
    .fill_req_slot     (bank_fill_req_slot),
    .fill_req_credit   (bank_fill_req_credit),
    .mem_rd_valid      (mem_rd_valid_q),
    .mem_rd_ready      (mem_rd_ready),
    .mem_rd_addr       (mem_rd_addr),
    .mem_rd_id         (mem_rd_id),
    .mem_fill_valid    (mem_fill_valid),
    .mem_fill_id       (mem_fill_id),
    .mem_fill_data     (mem_fill_data),
    .fill_valid        (bank_fill_valid),
    .fill_data         (fill_data),
    .fill_wake         (fill_wake),
    .push_valid        (bank_push_valid),
    .push_line         (bank_push_line),
    .push_data         (bank_push_data),
    .push_epoch        (bank_push_epoch),
    .push_credit       (bank_push_credit),
    .mem_wr_valid      (mem_wr_valid_q),
    .mem_wr_ready      (mem_wr_ready),
    .mem_wr_cmd        (mem_wr_cmd),
    .mem_wr_addr       (mem_wr_addr),
    .mem_wr_data       (mem_wr_data),
    .mem_wr_epoch      (mem_wr_epoch),
    .barrier_req       (barrier_req),
    .barrier_epoch     (barrier_epoch),
    .barrier_sent      (barrier_sent),
    .discard_req       (discard_req),
    .discard_done      (discard_done),
    .mem_durable_valid (mem_durable_valid),
    .mem_durable_epoch (mem_durable_epoch),
    .durable_valid     (durable_valid),
    .durable_epoch     (durable_valid_epoch),
    .write_idle        (write_idle)
  );

  assign mem_rd_valid = mem_rd_valid_q & core_rst_n;
  assign mem_wr_valid = mem_wr_valid_q & core_rst_n;

  // EPOCHS AND DURABILITY
  epoch_controller u_epoch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .epoch_interval     (epoch_interval),
    .close_cmd          (close_cmd),
    .replay_close       (replay_close),
    .replay_close_ack   (replay_close_ack),
    .pl_active          (pl_active),
    .discard_done       (discard_done),
    .epoch_has_atomic   (epoch_has_atomic),
    .close_req          (close_req),
    .close_ack          (close_ack),
    .close_boundary     (close_boundary),
    .open_epoch         (open_epoch),
    .bank_flushed_epoch (bank_flushed_epoch),
    .barrier_req        (barrier_req),
    .barrier_epoch      (barrier_epoch),
    .barrier_sent       (barrier_sent),
    .answered_to        (log_answered_to),
    .durable_valid      (durable_valid),
    .durable_in_epoch   (durable_valid_epoch),
    .retire_valid       (retire_valid),
    .retire_seq         (retire_seq),
    .durable_epoch      (durable_epoch),
    .all_durable        (all_durable)
  );

  // POWER-LOSS, RESET SEQUENCE AND REPLAY
  replay_unit u_replay (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .pl_fail_sync           (pl_fail_sync),
    .bist_busy              (bist_busy),
    .west_open              (west_open),
    .pl_active              (pl_active),
    .drop                   (drop),
    .sweep_start            (sweep_start),
    .sweep_done             (sweep_done),
    .discard_req            (discard_req),
    .discard_done           (discard_done),
    .intake_idle            (intake_idle),
    .sequencer_idle         (sequencer_idle),
    .log_tail               (log_tail),
    .log_head               (log_head),
    .log_read_valid         (log_read_valid),
    .log_read_seq           (log_read_seq),
    .log_read_done          (log_read_done),
    .log_read_entry         (log_read_entry),
    .log_read_answered      (log_read_answered),
    .log_read_uncorrectable (log_read_uncorrectable),
    .replay_valid           (replay_valid),
    .replay_atomic          (replay_atomic),
    .replay_ready           (replay_ready),
    .replay_close           (replay_close),
    .replay_close_ack       (replay_close_ack),
    .state                  (replay_state)
  );

  assign engine_idle = all_durable && sequencer_idle && (&intake_idle) && !(|bank_busy) && write_idle;

  // MEMORY BIST
  mbist #(.NUM_MACROS(3 * NB + 4)) u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .engine_idle  (engine_idle),
    .bist         (bist),
    .macro_fail   (macro_fail),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass)
  );

  // The banks register the BIST bus at their pins and flag a mismatch a cycle
  // after the log's wrappers, so the result is taken one cycle after done.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done_q <= 1'b0;
      bist_pass_q <= 1'b0;
    end else begin
      bist_done_q <= bist_done;
      bist_pass_q <= bist_done && bist_pass && !(|macro_fail);
    end
  end

  // CONTROL AND STATUS REGISTERS
  control_regs u_regs (
    .hclk              (hclk),
    .hresetn           (fabric_rst_n),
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
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .epoch_interval    (epoch_interval),
    .close_cmd         (close_cmd),
    .ecc_inject        (ecc_inject),
    .bist_start        (bist_start),
    .bist_announce     (bist_announce),
    .open_epoch        (open_epoch),
    .durable_epoch     (durable_epoch),
    .replay_state      (replay_state),
    .log_free          (log_free),
    .log_corrected     (log_corrected),
    .log_uncorrectable (log_uncorrectable),
    .bank_corrected    (|bank_corrected),
    .bank_uncorrectable(|bank_uncorrectable),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done_q),
    .bist_pass         (bist_pass_q),
    .macro_fail        (macro_fail)
  );

endmodule
