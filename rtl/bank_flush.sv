// Dirty maps and flush command of one bank, outside its coarse clock gate.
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
  logic [255:0] closed_map;
  logic [15:0]  group_any;
  logic [3:0]   group;
  logic [15:0]  group_bits;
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

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      map[0] <= '0;
      map[1] <= '0;
    end else begin
      map[0] <= map_next[0];
      map[1] <= map_next[1];
    end
  end

  // NEXT LINE TO FLUSH
  // The search works on the registered map, so a candidate can name a line
  // cleared in the cycle before. Such a flush read finds the line clean or
  // dirty in a newer epoch and pushes nothing.
  assign closed_map = map[closed_epoch[0]];
  assign closed_map_empty = closed_map == '0;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = closed_map[16 * g +: 16] != 16'd0;
    end

    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end

    group_bits = closed_map[16 * group +: 16];
    bit_in_group = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_in_group = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pending && !closed_map_empty;
    end
    candidate_index <= {group, bit_in_group};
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
