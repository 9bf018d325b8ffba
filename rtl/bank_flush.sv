// Dirty maps and flush command of one bank.
module bank_flush
  import windlass_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               drop,

  // CLOSE MARKER
  input  logic               close_valid,
  input  logic [EPOCH_W-1:0] close_epoch,

  // MAP UPDATES FROM THE PIPELINE
  // apply_active and issue_cycle come from registers and bound the cycles in
  // which a set, a clear or a take can happen, so they make the group enables.
  input  logic               apply_active,
  input  logic               issue_cycle,
  input  logic               take,
  input  logic [INDEX_W-1:0] apply_index,
  input  logic               set_valid,
  input  logic               set_parity,
  input  logic               clear_valid,
  input  logic               clear_parity,

  // FLUSH STATE
  input  logic               holds_closed,
  output logic [EPOCH_W-1:0] closed_epoch,
  output logic               pending,
  output logic               candidate_valid,
  output logic [INDEX_W-1:0] candidate_index,
  output logic [EPOCH_W-1:0] flushed_epoch
);

  logic [255:0] map [2];
  logic [255:0] map_next [2];
  logic [255:0] apply_select;
  logic [255:0] take_select;
  logic [255:0] set_mask [2];
  logic [255:0] clear_mask [2];
  logic [15:0]  group_load;
  logic [15:0]  group_any [2];
  logic [15:0]  closed_groups;
  logic [3:0]   first_group;
  logic [3:0]   group_q;
  logic [15:0]  group_bits [2];
  logic [15:0]  closed_bits;
  logic [3:0]   bit_in_group;
  logic         closed_map_empty;
  logic         complete;

  // MAP UPDATE
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      apply_select[i] = apply_index == 8'(i);
      take_select[i] = candidate_index == 8'(i);
    end

    for (int p = 0; p < 2; p++) begin
      set_mask[p] = {256{set_valid && set_parity == p[0]}} & apply_select;
      clear_mask[p] = ({256{clear_valid && clear_parity == p[0]}} & apply_select) |
                      ({256{take && closed_epoch[0] == p[0]}} & take_select);
      map_next[p] = (map[p] & ~clear_mask[p]) | set_mask[p];
    end
  end

  // Each group of 16 lines loads only in a cycle that can change it.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_load[g] = !rst_n || drop || (apply_active && apply_index[7:4] == 4'(g)) ||
                      (issue_cycle && candidate_valid && candidate_index[7:4] == 4'(g));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 16; g++) begin
        if (group_load[g]) begin
          map[p][16 * g +: 16] <= (!rst_n || drop) ? 16'd0 : map_next[p][16 * g +: 16];
        end
      end
    end
  end

  // NEXT LINE TO FLUSH
  // The search works on the registered map, so a candidate can name a line
  // cleared in the cycle before. Such a flush read finds the line clean or
  // dirty in a newer epoch and pushes nothing.
  //
  // The search has two levels. The first group of 16 lines with a dirty bit
  // is registered, and the next cycle picks the first line within it. A
  // group found empty by then gives no candidate for that cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 16; g++) begin
        group_any[p][g] = map[p][16 * g +: 16] != 16'd0;
      end
    end

    closed_groups = closed_epoch[0] ? group_any[1] : group_any[0];
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (closed_groups[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign closed_map_empty = closed_groups == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
    end else if (pending) begin
      group_q <= first_group;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      group_bits[p] = '0;
      for (int g = 0; g < 16; g++) begin
        if (group_q == 4'(g)) begin
          group_bits[p] = map[p][16 * g +: 16];
        end
      end
    end

    closed_bits = closed_epoch[0] ? group_bits[1] : group_bits[0];
    bit_in_group = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (closed_bits[b]) begin
        bit_in_group = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pending && closed_bits != 16'd0;
    end
    if (pending) begin
      candidate_index <= {group_q, bit_in_group};
    end
  end

  // FLUSH COMMAND
  assign complete = pending && closed_map_empty && !holds_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_epoch <= '1;
      flushed_epoch <= '1;
      pending <= 1'b0;
    end else if (close_valid) begin
      closed_epoch <= close_epoch;
      pending <= !drop;
      if (drop) begin
        flushed_epoch <= close_epoch;
      end
    end else if (drop || complete) begin
      flushed_epoch <= closed_epoch;
      pending <= 1'b0;
    end
  end

endmodule
