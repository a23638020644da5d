// Current time, the tick barrier and the next time held.
// An advance is checked against the tick_done and tick_next_time that the controller saw when it sent it, and
// moves the time at the end of the next cycle. The next time is the smallest distance ahead among the wheel's
// next occupied slot, the heap root and both subheap tops, added to the time over registered steps, so
// tick_done rises only after four quiet cycles and the values it shows then hold while it stays high. The
// current slot is also kept one-hot, by group of 16 and by place in the group, for the wheel's decoders.

module tws_time (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tick_advance,
  input  logic [31:0] tick_advance_to,
  output logic        tick_done,
  output logic [31:0] tick_next_time,

  input  logic        accept,
  input  logic        accepted,
  input  logic        active,

  input  logic        wheel_next_valid,
  input  logic [7:0]  wheel_next_slot,
  input  logic        root_valid,
  input  logic [21:0] root_key,
  input  logic [1:0]  top_valid,
  input  logic [43:0] top_key,

  output logic [31:0] now,
  output logic [31:0] now_next,
  output logic [15:0] now_group,
  output logic [15:0] now_place,
  output logic        now_moved,
  output logic        advance_early,
  output logic        advance_back,
  output logic        advance_beyond
);

  logic        advance;
  logic [31:0] advance_to;
  logic        done_seen;
  logic [31:0] next_seen;
  logic [31:0] to_above_now;
  logic [31:0] to_below_now;
  logic        advance_taken;
  logic        later_than_now;
  logic        later_than_next;
  logic        advance_move;
  logic        move_to_advance;
  logic        move_to_next;
  logic        hold_time;

  logic [3:0]  offset_valid;
  logic [21:0] offset [3];
  logic [7:0]  wheel_offset;
  logic        lower_valid;
  logic [21:0] lower_offset;
  logic        upper_valid;
  logic [21:0] upper_offset;
  logic        least_valid_next;
  logic [21:0] least_offset_next;
  logic        least_valid;
  logic [21:0] least_offset;
  logic        due_now;

  logic        quiet;
  logic [1:0]  quiet_cycles;

  // Port flops, and what the controller saw with the advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      advance <= tick_advance;
      done_seen <= tick_done;
    end
  end

  // We also compare the advance with the time bit by bit as it is registered, so that the check does not wait
  // for the time's large load. The time cannot change at that edge when the check counts, because an advance
  // taken at the edge before has lowered tick_done there.
  always_ff @(posedge clk) begin
    advance_to <= tick_advance_to;
    next_seen <= tick_next_time;
    to_above_now <= tick_advance_to & ~now;
    to_below_now <= ~tick_advance_to & now;
  end

  // Advance checks. Both compares run side by side, and each outcome is one gate after them.
  assign later_than_now = to_above_now > to_below_now;
  assign later_than_next = advance_to > next_seen;
  assign advance_taken = advance && done_seen && !accepted;
  assign advance_early = advance && !advance_taken;
  assign advance_back = advance_taken && !later_than_now;
  assign advance_beyond = advance_taken && later_than_now && later_than_next;
  assign advance_move = advance_taken && later_than_now;

  // Time of the next cycle, a flat choice of three flop values, with the core reset folded into the selects
  assign move_to_advance = rst_n && advance_move && !later_than_next;
  assign move_to_next = rst_n && advance_beyond;
  assign hold_time = rst_n && !advance_move;
  assign now_next = ({32{move_to_advance}} & advance_to) | ({32{move_to_next}} & next_seen) | ({32{hold_time}} & now);

  always_ff @(posedge clk) begin
    now <= now_next;
  end

  // Current slot, decoded from the candidates ahead of the choice, so the wheel's decoders start from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_group <= 16'd1;
      now_place <= 16'd1;
    end else if (advance_move) begin
      now_group <= later_than_next ? 16'd1 << next_seen[7:4] : 16'd1 << advance_to[7:4];
      now_place <= later_than_next ? 16'd1 << next_seen[3:0] : 16'd1 << advance_to[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_moved <= 1'b0;
    end else begin
      now_moved <= advance_move;
    end
  end

  // Distances ahead of the current time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= '0;
    end else begin
      offset_valid <= {wheel_next_valid, top_valid, root_valid};
    end
  end

  always_ff @(posedge clk) begin
    offset[0] <= root_key - now[21:0];
    offset[1] <= top_key[21:0] - now[21:0];
    offset[2] <= top_key[43:22] - now[21:0];
    wheel_offset <= wheel_next_slot - now[7:0];
  end

  // Smallest distance
  always_comb begin
    lower_valid = offset_valid[3] || offset_valid[0];
    lower_offset = offset[0];
    if (offset_valid[3] && (!offset_valid[0] || 22'(wheel_offset) < offset[0])) begin
      lower_offset = 22'(wheel_offset);
    end

    upper_valid = offset_valid[1] || offset_valid[2];
    upper_offset = offset[2];
    if (offset_valid[1] && (!offset_valid[2] || offset[1] < offset[2])) begin
      upper_offset = offset[1];
    end

    least_valid_next = lower_valid || upper_valid;
    least_offset_next = upper_offset;
    if (lower_valid && (!upper_valid || lower_offset < upper_offset)) begin
      least_offset_next = lower_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_valid <= 1'b0;
    end else begin
      least_valid <= least_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    least_offset <= least_offset_next;
  end

  assign due_now = least_valid && least_offset == 22'd0;

  // Barrier outputs. An accepted insert or any advance at the port drops tick_done at once, so the controller
  // never sees it high for a state that is already out of date.
  assign quiet = !active && !advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!quiet) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_done <= 1'b0;
    end else begin
      tick_done <= quiet && quiet_cycles == 2'd3 && !due_now && !accept && !tick_advance;
    end
  end

  always_ff @(posedge clk) begin
    tick_next_time <= least_valid ? now + 32'(least_offset) : 32'hFFFF_FFFF;
  end

endmodule
