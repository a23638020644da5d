// Slot occupancy of the wheel and the search for the next occupied slot.
// Inserts set bits and the drain clears the bit of the slot it takes, the set winning when both meet. Each
// cycle we search, in groups of 16, for the first occupied slot at or after the current one, wrapping round,
// and register it for the next-time unit. The current slot's occupancy is registered too, for the drain.

module tws_bitmap (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       set,
  input  logic [7:0] set_slot,
  input  logic       clear,
  input  logic [7:0] clear_slot,

  input  logic [7:0] insert_slot,
  output logic       insert_occupied,
  input  logic [7:0] now_slot,
  output logic       now_occupied,

  output logic       next_valid,
  output logic [7:0] next_slot
);

  logic [255:0] occupied;
  logic [255:0] occupied_next;
  logic [255:0] set_bits;
  logic [255:0] clear_bits;

  logic [3:0]   now_group;
  logic [3:0]   now_offset;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [15:0]  current_group;
  logic [15:0]  offset_at_or_after;
  logic [15:0]  group_after;
  logic         here_found;
  logic [3:0]   here_index;
  logic         ahead_found;
  logic [3:0]   ahead_group;
  logic         any_found;
  logic [3:0]   any_group;
  logic [7:0]   next_index;

  // Occupancy flops
  for (genvar i = 0; i < 256; i++) begin : g_slot
    assign set_bits[i] = set && set_slot == 8'(i);
    assign clear_bits[i] = clear && clear_slot == 8'(i);
  end

  assign occupied_next = (occupied & ~clear_bits) | set_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      now_occupied <= 1'b0;
    end else begin
      occupied <= occupied_next;
      now_occupied <= occupied_next[now_slot];
    end
  end

  assign insert_occupied = occupied[insert_slot];

  // Next occupied slot: first in the current group at or after the current slot, else the first later group,
  // else the first group from slot 0
  assign now_group = now_slot[7:4];
  assign now_offset = now_slot[3:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |occupied[16 * g +: 16];
      group_first[g] = first_of_16(occupied[16 * g +: 16]);
      offset_at_or_after[g] = 4'(g) >= now_offset;
      group_after[g] = 4'(g) > now_group;
    end
    current_group = occupied[16 * now_group +: 16] & offset_at_or_after;
  end

  assign here_found = |current_group;
  assign here_index = first_of_16(current_group);
  assign ahead_found = |(group_any & group_after);
  assign ahead_group = first_of_16(group_any & group_after);
  assign any_found = |group_any;
  assign any_group = first_of_16(group_any);

  always_comb begin
    if (here_found) begin
      next_index = {now_group, here_index};
    end else if (ahead_found) begin
      next_index = {ahead_group, group_first[ahead_group]};
    end else begin
      next_index = {any_group, group_first[any_group]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= any_found;
    end
  end

  always_ff @(posedge clk) begin
    next_slot <= next_index;
  end

  function automatic logic [3:0] first_of_16(logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    first_of_16 = index;
  endfunction

endmodule
