// Slot occupancy of the wheel and the search for the next occupied slot.
// Inserts set bits and the drain clears the bit of the current slot when it takes it, the set winning when both
// meet. Each cycle we search, in groups of 16, for the first occupied slot at or after the current one, wrapping
// round, and register it for the next-time unit. The current slot's occupancy is registered too, for the drain.
// The time unit gives the current slot as one-hot group and place selects. The slot that the insert pipeline
// presents is registered the same way, and its occupancy is given back in the next cycle.

module tws_bitmap (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [15:0] now_group,
  input  logic [15:0] now_place,

  input  logic [7:0] insert_slot,
  output logic       insert_occupied,
  input  logic       set,
  input  logic       clear,
  output logic       now_occupied,

  output logic       next_valid,
  output logic [7:0] next_slot
);

  logic [255:0] occupied;
  logic [255:0] occupied_next;
  logic [255:0] set_bits;
  logic [255:0] clear_bits;
  logic [255:0] now_select;
  logic [255:0] insert_select;

  logic [15:0]  group_after;
  logic [15:0]  place_at_or_after;
  logic [3:0]   now_group_index;
  logic [15:0]  insert_group;
  logic [15:0]  insert_place;
  logic         insert_now;

  logic         occupied_now;
  logic         set_now;

  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [15:0]  current_group;
  logic         here_found;
  logic [3:0]   here_index;
  logic         ahead_found;
  logic [3:0]   ahead_group;
  logic         any_found;
  logic [3:0]   any_group;
  logic [7:0]   next_index;

  // Slot of the insert in its third cycle, the one that set writes
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      insert_group[g] <= insert_slot[7:4] == 4'(g);
      insert_place[g] <= insert_slot[3:0] == 4'(g);
    end
  end

  // Current group number, and the groups and places from the current slot on
  always_comb begin
    now_group_index = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (now_group[g]) begin
        now_group_index = now_group_index | 4'(g);
      end
      group_after[g] = |(now_group & ((16'd1 << g) - 16'd1));
      place_at_or_after[g] = |(now_place & ((16'd2 << g) - 16'd1));
    end
  end

  // Occupancy flops
  for (genvar i = 0; i < 256; i++) begin : g_slot
    assign now_select[i] = now_group[i / 16] & now_place[i % 16];
    assign insert_select[i] = insert_group[i / 16] & insert_place[i % 16];
    assign set_bits[i] = set && insert_select[i];
    assign clear_bits[i] = clear && now_select[i];
  end

  assign occupied_next = (occupied & ~clear_bits) | set_bits;

  // The drain's slot as it will stand after this cycle, taken from the flops and the two updates
  assign insert_now = |(insert_group & now_group) && |(insert_place & now_place);
  assign occupied_now = |(occupied & now_select);
  assign set_now = set && insert_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      now_occupied <= 1'b0;
    end else begin
      occupied <= occupied_next;
      now_occupied <= (occupied_now && !clear) || set_now;
    end
  end

  // The insert links to the slot's list unless the drain takes it in this cycle
  assign insert_occupied = |(occupied & insert_select) && !(clear && insert_now);

  // Next occupied slot: first in the current group at or after the current slot, else the first later group,
  // else the first group from slot 0
  always_comb begin
    current_group = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |occupied[16 * g +: 16];
      group_first[g] = first_of_16(occupied[16 * g +: 16]);
      current_group = current_group | ({16{now_group[g]}} & occupied[16 * g +: 16]);
    end
    current_group = current_group & place_at_or_after;
  end

  assign here_found = |current_group;
  assign here_index = first_of_16(current_group);
  assign ahead_found = |(group_any & group_after);
  assign ahead_group = first_of_16(group_any & group_after);
  assign any_found = |group_any;
  assign any_group = first_of_16(group_any);

  always_comb begin
    if (here_found) begin
      next_index = {now_group_index, here_index};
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
