// Overflow heap: a root queue of two entries over two subheaps of 127 entries
// (levels 1 to 7), with every key in flops and the payloads of the lower levels in
// macros. Each cycle at most one operation starts, from registered state alone: an
// insert, a delete that moves a subheap top into the queue, or a replace that does
// both. Deletes and replaces in one subheap are two cycles apart, except that keys
// due now, which need no compare, leave one subheap every cycle. The exposed root
// is the head of the queue, so a take only shifts the queue and never reaches a
// subheap in its own cycle. Every output comes from flops, the root flags through
// one AND gate.

module tws_heap #(
  parameter int HEAP_FLOP_LEVELS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] now_next,
  input  logic        ins_valid,
  input  logic [63:0] ins_entry,
  output logic        full,
  output logic        root_valid,
  output logic [63:0] root_entry,
  output logic        root_due,
  output logic        root_near,
  input  logic        root_take,
  output logic [1:0]  top_valid,
  output logic [43:0] top_key,
  output logic        busy,
  output logic [8:0]  count
);

  // Due and near against a time
  function automatic logic is_due(input logic [21:0] key, input logic [22:0] time_now);
    is_due = key == time_now[21:0];
  endfunction

  // The offset is below 256 when the high key bits equal the time's, or exceed
  // them by one with a borrow from the low bits.
  function automatic logic is_near(input logic [21:0] key, input logic [22:0] time_now);
    // The increment of the time's high bits is shared by every compare
    if (key[7:0] >= time_now[7:0]) begin
      is_near = key[21:8] == time_now[21:8];
    end else begin
      is_near = key[21:8] == time_now[21:8] + 14'd1;
    end
  endfunction

  function automatic logic key_less(
    input logic        a_valid,
    input logic [22:0] a_key,
    input logic        b_valid,
    input logic [22:0] b_key
  );
    key_less = a_valid & (!b_valid | (a_key < b_key));
  endfunction

  // Local time. We register the time of the next cycle, so now_q equals the
  // block's time in every cycle while its flops sit beside the compares. Every
  // key loses its wrap bit when the time crosses a multiple of 2^22. No held
  // entry is ever overdue, so a jump crosses at most one such boundary and bit
  // 22 toggles exactly then.
  //
  // The due and near flags for the next cycle are formed against now_q. After
  // an edge where the time moved they are stale, so a flop that remembers the
  // move clears them for one cycle. The time moves only while the heap is
  // idle, so this costs a cycle after each advance, and now_next, which arrives
  // late in the cycle, reaches nothing but flops through a few gates.
  logic [22:0] now_q;
  logic        epoch_crossing;
  logic        time_moving;
  logic        time_moved_q;
  logic        time_still;

  always_ff @(posedge clk) begin
    now_q <= now_next[22:0];
    time_moved_q <= time_moving;
  end

  assign epoch_crossing = now_next[22] ^ now_q[22];
  assign time_moving = now_next[22:0] != now_q[22:0];
  assign time_still = !time_moved_q;

  // Connections between levels, indexed by the receiving level
  logic              load_valid [1:8];
  logic              load_insert [1:8];
  logic [7:0]        load_position [1:8];
  logic [127:0]      load_parent [1:8];
  logic              load_item_valid [1:8];
  logic [22:0]       load_item_key [1:8];
  logic [41:0]       load_item_payload [1:8];
  logic              load_node_valid [1:8];
  logic [22:0]       load_node_key [1:8];
  logic [6:0]        load_node_free [1:8];
  logic [3:0]        load_pair_valid [1:8];
  logic [4*23-1:0]   load_pair_key [1:8];
  logic [4*6-1:0]    load_pair_free [1:8];
  logic [3:0]        load_pair_late [1:8];
  logic              read_enable [1:8];
  logic [7:0]        read_index [1:8];
  logic              above_active [1:7];
  logic              level_active [1:9];
  logic [8:0]        level_position [1:9];
  logic [6:0]        level_node_free [1:9];
  logic [511:0]      level_valid [1:9];
  logic [512*23-1:0] level_key [1:9];
  logic [511:0]      level_free [1:9];
  logic              record_valid [1:9];
  logic [8:0]        record_position [1:9];
  logic              record_key_valid [1:9];
  logic [22:0]       record_key [1:9];
  logic              level_write [1:9];
  logic              level_write_due [1:7];
  logic              level_write_near [1:7];
  logic [41:0]       read_data_sink [1:8];
  logic [41:0]       read_data_insert [1:7];
  logic              load_chosen [1:7];
  logic              load_chosen_right [1:7];
  logic              level_forecast_due [1:7];
  logic              level_step_due [1:9];
  logic              level_insert_valid [1:7];
  logic [22:0]       level_insert_key [1:7];
  logic [4*42-1:0]   current_payload [1:7];
  logic [22:0]       top_word [2];
  logic [1:0]        near_run;

  // Nothing below level 7
  for (genvar j = 8; j <= 9; j++) begin : beyond
    assign level_valid[j] = '0;
    assign level_key[j] = '0;
    assign level_position[j] = '0;
    assign record_valid[j] = 1'b0;
    assign record_position[j] = '0;
    assign record_key_valid[j] = 1'b0;
    assign record_key[j] = '0;
    assign level_free[j] = '0;
    assign level_active[j] = 1'b0;
    assign level_node_free[j] = '0;
    assign level_write[j] = 1'b0;
    assign level_step_due[j] = 1'b0;
  end

  assign read_data_sink[8] = '0;

  for (genvar j = 1; j <= 7; j++) begin : level
    localparam int FREE_BITS = 8 - j;
    localparam int CHILD_FREE_BITS = (j < 7) ? 7 - j : 1;
    localparam int GRAND_FREE_BITS = (j < 6) ? 6 - j : 1;

    if (j > 1) begin : chain
      assign above_active[j] = level_active[j-1];
      assign load_chosen[j] = 1'b0;
      assign load_chosen_right[j] = 1'b0;
    end

    tws_heap_level #(
      .LEVEL            (j),
      .PAYLOAD_IN_MACRO (j >= HEAP_FLOP_LEVELS)
    ) u_level (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .epoch_crossing         (epoch_crossing),
      .now_low                (now_q[21:0]),
      .top_keys               ({top_word[1], top_word[0]}),
      .top_near_runs          (near_run),
      .above_active           (above_active[j]),
      .load_valid             (load_valid[j]),
      .load_insert            (load_insert[j]),
      .load_position          (load_position[j][j-1:0]),
      .load_parent            (load_parent[j][2**(j-1)-1:0]),
      .load_item_valid        (load_item_valid[j]),
      .load_item_key          (load_item_key[j]),
      .load_item_payload      (load_item_payload[j]),
      .load_node_valid        (load_node_valid[j]),
      .load_node_key          (load_node_key[j]),
      .load_node_free         (load_node_free[j][FREE_BITS-1:0]),
      .load_pair_valid        (load_pair_valid[j]),
      .load_pair_key          (load_pair_key[j]),
      .load_pair_free         (load_pair_free[j][4*CHILD_FREE_BITS-1:0]),
      .load_pair_late         (load_pair_late[j]),
      .load_chosen            (load_chosen[j]),
      .load_chosen_right      (load_chosen_right[j]),
      .read_enable            (read_enable[j]),
      .read_index             (read_index[j][j-1:0]),
      .entry_valid            (level_valid[j][2**j-1:0]),
      .entry_key              (level_key[j][2**j*23-1:0]),
      .entry_free             (level_free[j][2**j*FREE_BITS-1:0]),
      .record_valid           (record_valid[j]),
      .record_position        (record_position[j][j-1:0]),
      .record_key_valid       (record_key_valid[j]),
      .record_key             (record_key[j]),
      .active                 (level_active[j]),
      .position               (level_position[j][j-1:0]),
      .node_free              (level_node_free[j][FREE_BITS-1:0]),
      .write_key              (level_write[j]),
      .write_due              (level_write_due[j]),
      .write_near             (level_write_near[j]),
      .forecast_due           (level_forecast_due[j]),
      .step_due               (level_step_due[j]),
      .insert_item_valid      (level_insert_valid[j]),
      .insert_item_key        (level_insert_key[j]),
      .read_data_sink         (read_data_sink[j]),
      .read_data_insert       (read_data_insert[j]),
      .current_payload        (current_payload[j]),
      .child_record_key_valid (record_key_valid[j+1]),
      .child_record_key       (record_key[j+1]),
      .child_node_free        (level_node_free[j+1][CHILD_FREE_BITS-1:0]),
      .child_read_data        (read_data_sink[j+1]),
      .grandchild_valid            (level_valid[j+2][2**(j+2)-1:0]),
      .grandchild_key              (level_key[j+2][2**(j+2)*23-1:0]),
      .grandchild_free             (level_free[j+2][2**(j+2)*GRAND_FREE_BITS-1:0]),
      .grandchild_active           (level_active[j+2]),
      .grandchild_write            (level_write[j+2]),
      .grandchild_position         (level_position[j+2][j+1:0]),
      .grandchild_node_free        (level_node_free[j+2][GRAND_FREE_BITS-1:0]),
      .grandchild_record_valid     (record_valid[j+2]),
      .grandchild_record_position  (record_position[j+2][j+1:0]),
      .grandchild_record_key_valid (record_key_valid[j+2]),
      .grandchild_record_key       (record_key[j+2]),
      .grandchild_step_due         (level_step_due[j+2]),
      .next_load_valid        (load_valid[j+1]),
      .next_load_insert       (load_insert[j+1]),
      .next_load_position     (load_position[j+1][j:0]),
      .next_load_parent       (load_parent[j+1][2**j-1:0]),
      .next_load_item_valid   (load_item_valid[j+1]),
      .next_load_item_key     (load_item_key[j+1]),
      .next_load_item_payload (load_item_payload[j+1]),
      .next_load_node_valid   (load_node_valid[j+1]),
      .next_load_node_key     (load_node_key[j+1]),
      .next_load_node_free    (load_node_free[j+1][CHILD_FREE_BITS-1:0]),
      .next_load_pair_valid   (load_pair_valid[j+1]),
      .next_load_pair_key     (load_pair_key[j+1]),
      .next_load_pair_free    (load_pair_free[j+1][4*GRAND_FREE_BITS-1:0]),
      .next_load_pair_late    (load_pair_late[j+1]),
      .next_read_enable       (read_enable[j+1]),
      .next_read_index        (read_index[j+1][j:0])
    );

    assign level_valid[j][511:2**j] = '0;
    assign level_key[j][512*23-1:2**j*23] = '0;
    assign level_free[j][511:2**j*FREE_BITS] = '0;
    assign record_position[j][8:j] = '0;
    assign level_position[j][8:j] = '0;

    if (j > 1) begin : free_bits
      assign level_node_free[j][6:FREE_BITS] = '0;
    end

    if (j < 7) begin : upper_bits
      assign load_position[j+1][7:j+1] = '0;
      assign load_parent[j+1][127:2**j] = '0;
      assign read_index[j+1][7:j+1] = '0;
      assign load_node_free[j+1][6:CHILD_FREE_BITS] = '0;
    end else begin : last_bits
      assign load_node_free[j+1][6:1] = '0;
    end

    if (j < 5) begin : upper_free_bits
      assign load_pair_free[j+1][23:4*GRAND_FREE_BITS] = '0;
    end else begin : last_free_bits
      assign load_pair_free[j+1][23:4] = '0;
    end
  end

  // Subheap tops, with the level-1 record forwarded. We keep the free counts of
  // the two tops here, updated when an operation starts, so that the start
  // decision reads them straight from flops.
  logic [1:0]  top_valid_now;
  logic [6:0]  top_free [2];
  logic [41:0] top_data [2];
  logic [1:0]  top_room;
  logic [1:0]  top_due_next;
  logic [1:0]  top_near_next;
  logic [1:0]  top_due_q;
  logic [1:0]  top_near_q;
  logic [1:0]  top_due;
  logic [1:0]  top_near;
  logic [1:0]  fast_q;
  logic [1:0]  take_ready;
  logic [1:0]  run_due_q;
  logic [1:0]  run_near_q;
  logic [1:0]  disorder_q;
  logic [1:0]  ahead_due;
  logic [1:0]  stale_q;
  logic [1:0]  trust;
  logic [1:0]  hole_q;
  logic [1:0]  hole_child_q;
  logic [1:0]  top_entry_valid;
  logic [1:0]  move_due;

  for (genvar s = 0; s < 2; s++) begin : top
    logic record_hit;
    logic written;

    assign record_hit = record_valid[1] & (record_position[1][0] == 1'(s));
    assign written = level_write[1] & (level_position[1][0] == 1'(s));

    assign top_entry_valid[s] = record_hit ? record_key_valid[1] : level_valid[1][s];
    assign top_valid_now[s] = !hole_q[s] & top_entry_valid[s];
    assign top_word[s] = record_hit ? record_key[1] : level_key[1][s*23 +: 23];
    assign top_data[s] = current_payload[1][s*42 +: 42];
    assign top_room[s] = top_free[s] != '0;
    assign top_due_next[s] = top_valid_now[s] & is_due(top_word[s][21:0], now_q);
    assign top_near_next[s] = top_valid_now[s] & is_near(top_word[s][21:0], now_q);

    // A top written by the step this cycle takes the step's flags. The key of
    // a run of forced sinks, or of a hole, stays in the top word, so its due
    // flag is kept beside the top's without the valid and hole masks.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_due_q[s] <= 1'b0;
        top_near_q[s] <= 1'b0;
        run_due_q[s] <= 1'b0;
        run_near_q[s] <= 1'b0;
      end else if (written) begin
        top_due_q[s] <= level_write_due[1];
        top_near_q[s] <= level_write_near[1];
        run_due_q[s] <= level_write_due[1];
        run_near_q[s] <= level_write_near[1] & !level_write_due[1];
      end else begin
        top_due_q[s] <= top_due_next[s];
        top_near_q[s] <= top_near_next[s];
        run_due_q[s] <= is_due(top_word[s][21:0], now_q);
        run_near_q[s] <= is_near(top_word[s][21:0], now_q) & !is_due(top_word[s][21:0], now_q);
      end
    end

    // While the top word is within the window but not due, a forced sink may move up any child within the window.
    // Nothing in the subheap is then due, and the events within the window leave in any order, so the top it moves
    // up may be later than the other child (disorder_q below). Like the other flags, this one reads 0 for a cycle
    // after the time moves.
    assign near_run[s] = run_near_q[s] & time_still & trust[s];

    // While a forced sink is one cycle ahead in the subheap, its flags still
    // show the top that the queue took, and the top it moves up holds the key
    // of the run, which is within the window. The start decisions take the
    // run's due flag, a flop. The entry that moves into the queue carries its
    // own flag (top_flags below). A run may start in the cycle in which the
    // time moves, so its flags are masked like the others.
    assign top_due[s] = ((top_due_q[s] & !hole_q[s]) | ((fast_q[s] | take_ready[s]) & run_due_q[s])) & time_still;
    assign top_near[s] = ((top_near_q[s] & !hole_q[s]) | fast_q[s] | take_ready[s]) & time_still;

    // A hole moves only when its fill takes the child of the run
    assign move_due[s] = top_due[s] | (hole_q[s] & run_due_q[s] & time_still);
  end

  // Root queue: the exposed root and the next root behind it
  logic        root_valid_q;
  logic [21:0] root_key_q;
  logic [41:0] root_payload_q;
  logic        root_due_q;
  logic        root_near_q;
  logic        next_valid_q;
  logic [21:0] next_key_q;
  logic [41:0] next_payload_q;
  logic        next_due_q;
  logic        next_near_q;
  logic        root_due_now;
  logic        root_near_now;
  logic        next_due;
  logic        next_near;

  assign root_due_now = root_due_q & time_still;
  assign root_near_now = root_near_q & time_still;
  assign next_due = next_due_q & time_still;
  assign next_near = next_near_q & time_still;

  assign root_valid = root_valid_q;
  assign root_entry = {root_payload_q, root_key_q};
  assign root_due = root_due_now;
  assign root_near = root_near_now;

  // Start of an operation, from registered state and the insert alone
  logic       previous_valid_q;
  logic       previous_subheap_q;
  logic       previous_insert_q;
  logic       previous_sure_q;
  logic       previous_right_q;
  logic       previous_forced_q;
  logic       follow_q;
  logic       start_forced;
  logic [1:0] side_q;
  logic       insert;
  logic [1:0] allowed;
  logic [1:0] follow_ok;
  logic [1:0] take_top;
  logic [1:0] hole_ready;
  logic [1:0] top_over_next;
  logic [1:0] wanted;
  logic [1:0] refill;
  logic [1:0] trade;
  logic [1:0] waiting;
  logic       refill_subheap;
  logic [1:0] repair;
  logic       repair_subheap;
  logic       repair_start;
  logic       trade_subheap;
  logic       sink_subheap;
  logic       insert_subheap;
  logic       full_q;

  assign insert = ins_valid & !full_q;

  // Children of both tops as the step at level 2 leaves them, with the
  // level-2 record and the free count of the level-2 step forwarded. A key
  // that the level-2 step writes now is marked late, and level 1 takes it
  // from the record.
  logic [3:0]      pair_valid;
  logic [4*23-1:0] pair_key;
  logic [4*6-1:0]  pair_free;
  logic [3:0]      pair_late;
  logic [3:0]      child_due;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_valid[k] = level_valid[2][k];
      pair_key[k*23 +: 23] = level_key[2][k*23 +: 23];
      pair_free[k*6 +: 6] = level_free[2][k*6 +: 6];
      if (level_active[2] && level_position[2][1:0] == 2'(k)) begin
        pair_free[k*6 +: 6] = level_node_free[2][5:0];
      end
      if (record_valid[2] && record_position[2][1:0] == 2'(k)) begin
        pair_valid[k] = record_key_valid[2];
        pair_key[k*23 +: 23] = record_key[2];
      end
      pair_late[k] = level_write[2] && level_position[2][1:0] == 2'(k);
    end
  end

  // A child that holds its top's key is a least key of the subheap. Keys due
  // now are the least there can be, so they always qualify, and so do the
  // events of one tick within the window. While the top is within the window
  // but not due, every child within the window qualifies.
  logic record_near;

  assign record_near = is_near(record_key[2][21:0], now_q);

  for (genvar k = 0; k < 4; k++) begin : child
    logic near;

    // Near flags of the entry and of the record, muxed after the compares
    assign near = (record_valid[2] && record_position[2][1:0] == 2'(k)) ? record_near :
                  is_near(level_key[2][k*23 +: 22], now_q);
    assign child_due[k] = trust[k/2] &
                          ((level_active[2] && level_position[2][1:0] == 2'(k)) ? level_step_due[2] :
                           pair_valid[k] & ((pair_key[k*23 +: 23] == top_word[k/2]) | (near_run[k/2] & near)));
  end

  // Turns. A delete or replace in s waits a cycle after any operation in s,
  // with two exceptions that need no compare at level 1. A forced sink may
  // follow a forced sink on the other side (fast_q). It may also follow a
  // plain insert whose side was fixed at its start, on the side that the
  // insert does not take, when that child is due (follow_q, formed at the
  // insert's start). An insert never displaces a top due within 256 ticks and
  // carries a key that is never due, so the top and the due child stay as
  // they are.
  for (genvar s = 0; s < 2; s++) begin : turns
    assign follow_ok[s] = follow_q & (previous_subheap_q == 1'(s));
    assign allowed[s] = !(previous_valid_q & (previous_subheap_q == 1'(s))) | ((fast_q[s] | follow_ok[s]) & trust[s]);
    assign hole_ready[s] = hole_q[s] & allowed[s];
  end

  // A near top moves into the queue when the next root is free, but not while
  // the other subheap ends a run of due keys with a take and a hole. A next root
  // that is not due trades places with a top that is, and a next root beyond
  // the window trades places with a top inside it, once a hole that may be
  // filled in the other subheap is filled. The exposed root never trades,
  // because the wheel side may take it in the same cycle.
  for (genvar s = 0; s < 2; s++) begin : want
    assign top_over_next[s] = (top_due[s] & !next_due) | (top_near[s] & !next_near);
    assign wanted[s] = next_valid_q ? top_over_next[s] : top_near[s];
    assign refill[s] = !next_valid_q & top_near[s] & allowed[s] & (top_due[s] | !take_top[1-s]) &
                       !((take_ready[1-s] | hole_q[1-s]) & run_due_q[1-s] & !top_due[s]);
    assign trade[s] = next_valid_q & top_over_next[s] & allowed[s] & !hole_ready[1-s];
    assign waiting[s] = (wanted[s] | hole_q[s]) & !allowed[s];

    // A top due now that waits behind a plain insert in its own subheap, with
    // no forced sink to follow the insert, leaves for the queue without an
    // operation and leaves a hole.
    assign take_top[s] = previous_insert_q & (previous_subheap_q == 1'(s)) & !follow_ok[s] & !next_valid_q &
                         top_due_q[s] & time_still & !hole_q[s];
  end

  // A top left in disorder by a near run while the queue has no place for it
  // is sunk in its own subheap's turn, a replace with the top as its item and
  // with compares, which moves nothing into the queue.
  for (genvar s = 0; s < 2; s++) begin : repair_want
    assign repair[s] = disorder_q[s] & !(previous_valid_q & (previous_subheap_q == 1'(s))) & next_valid_q &
                       !(|hole_q);
  end

  assign repair_subheap = repair[1] & !repair[0];
  assign repair_start = !insert & !(|trade) & (|repair);

  // Between two equal candidates we take the subheap that the last operation
  // did not use, so that the sinking inserts stay spread over both subheaps.
  assign refill_subheap = refill[1] & (!refill[0] | (top_due[1] & !top_due[0]) |
                                       ((top_due[1] == top_due[0]) & fast_q[0]));
  assign trade_subheap = trade[1] & (!trade[0] | (top_due[1] & !top_due[0]) |
                                     ((top_due[1] == top_due[0]) & fast_q[0]));

  // When a forced sink is one cycle ahead and no sink can follow it, the queue
  // may still take the due child that it moves up, without an operation, and
  // so may a top that waits behind a plain insert (take_top). The top is then
  // a hole until a sink in its turn, with the insert of that cycle as its item
  // if there is one, fills it. A hole is never shown, and a plain insert passes
  // under it. There is at most one hole.
  logic take_only;
  logic take_subheap;
  logic hole_fill;
  logic fill_take;
  logic hole_subheap;

  // A take without an operation needs a free next root, and a repair a held
  // one, so the next root's valid bit tells which of them this subheap serves.
  assign take_subheap = next_valid_q ? repair_subheap : (take_ready[1] | take_top[1]);
  assign hole_subheap = hole_q[1];

  // The subheap whose top leaves, or whose hole is filled. It waits for no
  // insert, so the wide queue muxes hang on it rather than on start_subheap.
  assign sink_subheap = (|refill) ? refill_subheap : (|trade) ? trade_subheap :
                        (|hole_q) ? hole_subheap : take_subheap;

  // Inserts go to the subheap with more free entries, but away from one whose
  // delete or hole fill waits out its turn. When the other subheap has no
  // room, the insert goes there all the same, and a due top behind it leaves
  // by a forced sink that follows the insert, or without an operation.
  always_comb begin
    if (waiting[0] && top_room[1]) begin
      insert_subheap = 1'b1;
    end else if (waiting[1] && top_room[0]) begin
      insert_subheap = 1'b0;
    end else if (top_room[0] && top_room[1]) begin
      insert_subheap = top_free[1] > top_free[0];
    end else begin
      insert_subheap = top_room[1];
    end
  end

  logic        insert_wrap;
  logic        next_wrap;
  logic        repair_wrap;
  logic        start_insert;
  logic        start_sink;
  logic        top_moves;
  logic        start_subheap;
  logic        root_insert;
  logic        sink_item_valid;
  logic [22:0] item_key;
  logic [41:0] item_payload;

  // A key that is not overdue lies in the next epoch exactly when it is below
  // now, so the queue needs no stored wrap bits of its own. The top that a
  // repair sinks takes its bit the same way, since the stored one is cleared
  // only a cycle after the time crosses a multiple of 2^22.
  assign insert_wrap = ins_entry[21:0] < now_q[21:0];
  assign next_wrap = next_key_q < now_q[21:0];
  assign repair_wrap = top_word[repair_subheap][21:0] < now_q[21:0];

  // The item of a sink is the insert, the next root in a trade, or the top
  // itself in a repair
  assign item_key = insert ? {insert_wrap, ins_entry[21:0]} :
                    repair_start ? {repair_wrap, top_word[repair_subheap][21:0]} : {next_wrap, next_key_q};
  assign item_payload = insert ? ins_entry[63:22] : repair_start ? top_data[repair_subheap] : next_payload_q;

  // When both subheaps are full, fewer than 255 held means at most one entry
  // in the queue, since at most one top is a hole, and the insert goes
  // straight into the queue (how 255 is reached).
  always_comb begin
    start_insert = 1'b0;
    start_sink = 1'b0;
    root_insert = 1'b0;
    start_subheap = 1'b0;
    sink_item_valid = 1'b0;
    if (insert) begin
      if (|refill) begin
        start_sink = 1'b1;
        start_subheap = refill_subheap;
        sink_item_valid = 1'b1;
      end else if (|hole_ready) begin
        start_sink = 1'b1;
        start_subheap = hole_subheap;
        sink_item_valid = 1'b1;
      end else if (|top_room) begin
        start_insert = 1'b1;
        start_subheap = insert_subheap;
      end else begin
        root_insert = 1'b1;
      end
    end else if (|refill) begin
      start_sink = 1'b1;
      start_subheap = refill_subheap;
    end else if (|trade) begin
      start_sink = 1'b1;
      start_subheap = trade_subheap;
      sink_item_valid = 1'b1;
    end else if (|hole_ready) begin
      start_sink = 1'b1;
      start_subheap = hole_subheap;
    end else if (|repair) begin
      start_sink = 1'b1;
      start_subheap = repair_subheap;
      sink_item_valid = 1'b1;
    end
  end

  // A hole fill moves nothing into the queue, unless it takes the child (fill_take)
  assign hole_fill = |hole_q & !(|refill) & !(|trade);
  // A take without an operation needs a place in the queue. With a root
  // insert in the same cycle, the queue must be empty, and the top then goes
  // ahead of the insert.
  assign take_only = ((|take_ready) | (|take_top)) & !next_valid_q & !start_sink & !(|hole_q) &
                     !(root_insert & root_valid_q);
  assign top_moves = (start_sink & !hole_fill & !repair_start) | take_only | fill_take;

  // Disorder. A forced sink in a near run moves up a child within the window
  // without comparing it with the other child, whose step one level down is
  // still in flight. The top may then be later than that child, but both are
  // within the window and neither is due. The top leaves by the next sink of
  // the run or by a take without an operation, and a sink with compares at
  // level 1 (a refill, trade, fill or repair) puts the least key back on top.
  // Until then the top is not shown as the earliest, so busy stays high.
  //
  // The heap's rules move the time only while busy is low, so never in
  // disorder. Should the time move all the same, a key below the top may fall
  // due, and the top is then not a least key. Until the disorder ends, the
  // subheap is not trusted: no forced sink starts in it, and its sinks take
  // their turns and compare at level 1.
  for (genvar s = 0; s < 2; s++) begin : disorder
    logic disorder_next;

    always_comb begin
      disorder_next = disorder_q[s];
      if (start_sink && start_subheap == 1'(s)) begin
        disorder_next = start_forced & near_run[s] & !fill_take;
      end else if (take_only && take_subheap == 1'(s)) begin
        disorder_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        disorder_q[s] <= 1'b0;
        stale_q[s] <= 1'b0;
      end else begin
        disorder_q[s] <= disorder_next;
        stale_q[s] <= disorder_next & (stale_q[s] | time_moving);
      end
    end

    assign trust[s] = !stale_q[s];
  end

  for (genvar s = 0; s < 2; s++) begin : hole
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hole_q[s] <= 1'b0;
      end else if (take_only && take_subheap == 1'(s)) begin
        hole_q[s] <= 1'b1;
      end else if (start_sink && hole_fill && !fill_take && hole_subheap == 1'(s)) begin
        hole_q[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid_q <= 1'b0;
    end else begin
      previous_valid_q <= start_insert | start_sink;
    end
  end

  always_ff @(posedge clk) begin
    previous_subheap_q <= start_subheap;
  end

  // A plain insert goes down the side fixed at its start when the free
  // counts show room there, counting the insert one cycle ahead of it in the
  // same subheap. The counts may still miss a free entry that a delete ahead
  // gives back, never one taken, so the side is sure.
  logic insert_right;
  logic insert_sure;
  logic insert_down;
  logic sink_ahead;
  logic follow_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_insert_q <= 1'b0;
      previous_sure_q <= 1'b0;
      previous_forced_q <= 1'b0;
      follow_q <= 1'b0;
    end else begin
      previous_insert_q <= start_insert;
      previous_sure_q <= start_insert & insert_sure & insert_down;
      previous_forced_q <= start_sink & start_forced;
      follow_q <= start_insert & insert_sure & insert_down & follow_due;
    end
  end

  always_ff @(posedge clk) begin
    previous_right_q <= insert_right;
  end

  // Forced sinks. Keys due now are the smallest there can be, so a sink whose
  // subheap top has a child due now can move that child up without compares.
  // When the other child is also due at the next step, the next sink in the
  // subheap may start one cycle later: the queue takes the child that the
  // first sink is moving up straight from level 2, and the second sink is
  // forced to the other child, whose key no step is writing. Consecutive
  // sinks in one subheap therefore alternate sides at level 2, where each
  // side still sees one operation every two cycles.
  logic       fast_start;
  logic       follow_start;
  logic       left_due;
  logic       right_due;
  logic       start_right;
  logic       other_due;
  logic [1:0] child_index;

  assign fast_start = fast_q[sink_subheap] & trust[sink_subheap];
  assign left_due = child_due[{sink_subheap, 1'b0}];
  assign right_due = child_due[{sink_subheap, 1'b1}];
  assign start_forced = !repair_start & (fast_start | fill_take | left_due | right_due);
  // A sink that follows a plain insert takes the other side. Otherwise sides
  // alternate, so that the two sides of a subheap run dry together.
  assign follow_start = previous_insert_q & previous_sure_q & (previous_subheap_q == sink_subheap);
  assign start_right = (fast_start | fill_take) ? (side_q[sink_subheap] ^ fast_start) :
                       follow_start ? !previous_right_q :
                       (left_due & right_due) ? !side_q[sink_subheap] : !left_due;

  // After a forced sink one cycle ahead, the step below it is about to write
  // the other child, and level 1 forecasts that write from its fetch.
  assign other_due = fast_start ? level_forecast_due[1] : (start_right ? left_due : right_due);

  for (genvar s = 0; s < 2; s++) begin : fast
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fast_q[s] <= 1'b0;
        take_ready[s] <= 1'b0;
      end else begin
        fast_q[s] <= start_sink & (sink_subheap == 1'(s)) & start_forced & other_due & !fill_take;
        take_ready[s] <= start_sink & (sink_subheap == 1'(s)) & start_forced & !other_due & !fill_take;
      end
    end
  end

  // The hole at the end of a run keeps the run's key in the child on the side
  // of the last sink when level 1 forecasts it there. Only inserts, which never
  // displace that key, pass under the hole until its fill. The fill then takes
  // that child into the queue at its start, as a run does, and leaves the hole
  // in its place, so the queue loses no cycle to the fill.
  for (genvar s = 0; s < 2; s++) begin : hole_child
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hole_child_q[s] <= 1'b0;
      end else if (start_sink && sink_subheap == 1'(s)) begin
        hole_child_q[s] <= 1'b0;
      end else if (previous_valid_q && !previous_insert_q && previous_forced_q && previous_subheap_q == 1'(s)) begin
        hole_child_q[s] <= level_forecast_due[1];
      end else if (!hole_q[s]) begin
        hole_child_q[s] <= 1'b0;
      end
    end
  end

  // A sink stepping on that child at level 2 rewrites it in this cycle, so the
  // fill then waits for the record and takes nothing.
  logic child_rewritten;

  assign child_rewritten = level_active[2] & !level_insert_valid[2] & (level_position[2][1:0] == child_index);
  assign fill_take = start_sink & hole_fill & hole_child_q[sink_subheap] & !follow_start & !next_valid_q &
                     !child_rewritten & trust[sink_subheap];

  for (genvar s = 0; s < 2; s++) begin : last_side
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_q[s] <= 1'b0;
      end else if (start_sink && start_forced && sink_subheap == 1'(s)) begin
        side_q[s] <= start_right;
      end
    end
  end

  assign child_index = {sink_subheap, side_q[sink_subheap]};

  // Due flag of the child on the side of each subheap's last forced sink, the
  // entry that a run or a fill takes straight from level 2
  for (genvar s = 0; s < 2; s++) begin : ahead
    assign ahead_due[s] = is_due(pair_key[{s[0], side_q[s]}*23 +: 22], now_q);
  end

  // Insert steering. The forced sinks above need the events due in one tick
  // spread evenly over both sides of the subheap, so an insert whose key equals
  // the smaller child heads for the larger one, and when both children hold
  // the key that it carries down, it takes the two sides in turn. Steering only
  // picks between sides with room.
  logic [22:0] insert_key;
  logic [1:0]  steer;
  logic [1:0]  steer_right;
  logic [1:0]  steer_by_turn;
  logic [1:0]  turn_q;

  assign insert_key = {insert_wrap, ins_entry[21:0]};

  // Children as the inserts on levels 1 and 2 leave them, so that inserts one
  // and two cycles apart in one subheap see each other. The insert on level 1
  // is the one started in the last cycle, with the side fixed then and the key
  // that it carries down.
  logic [22:0] ahead_key_q;
  logic [22:0] carried_key;
  logic [3:0]  landing_valid;
  logic [22:0] landing_key [4];

  for (genvar k = 0; k < 4; k++) begin : landing
    logic        passing;
    logic        ahead;
    logic [22:0] below_key;

    logic ahead_before_pair;
    logic ahead_before_passing;

    // Both compares of the insert ahead run beside the one of the insert below
    assign passing = level_insert_valid[2] && level_position[2][1:0] == 2'(k) &&
                     key_less(1'b1, level_insert_key[2], pair_valid[k], pair_key[k*23 +: 23]);
    assign below_key = passing ? level_insert_key[2] : pair_key[k*23 +: 23];
    assign ahead_before_pair = key_less(1'b1, ahead_key_q, pair_valid[k], pair_key[k*23 +: 23]);
    assign ahead_before_passing = key_less(1'b1, ahead_key_q, 1'b1, level_insert_key[2]);
    assign ahead = previous_sure_q && {previous_subheap_q, previous_right_q} == 2'(k) &&
                   (passing ? ahead_before_passing : ahead_before_pair);
    assign landing_valid[k] = pair_valid[k] | passing | ahead;
    assign landing_key[k] = ahead ? ahead_key_q : below_key;
  end

  for (genvar s = 0; s < 2; s++) begin : steering
    logic        left_valid;
    logic        right_valid;
    logic [22:0] left_key;
    logic [22:0] right_key;
    logic        left_smaller;
    logic        right_smaller;
    logic        children_equal;
    logic        carried_equal;
    logic [22:0] carried;
    logic        carried_left;
    logic        carried_right;

    assign left_valid = landing_valid[2*s];
    assign right_valid = landing_valid[2*s+1];
    assign left_key = landing_key[2*s];
    assign right_key = landing_key[(2*s+1)];
    assign left_smaller = key_less(left_valid, left_key, right_valid, right_key);
    assign right_smaller = key_less(right_valid, right_key, left_valid, left_key);
    assign children_equal = left_valid & right_valid & (left_key == right_key);

    // The insert keeps the smaller of its key and the top and carries the other
    assign carried = key_less(1'b1, insert_key, top_valid_now[s], top_word[s]) ? top_word[s] : insert_key;
    assign carried_left = left_valid & (carried == left_key);
    assign carried_right = right_valid & (carried == right_key);
    assign carried_equal = carried_left;

    // A key equal to the smaller child goes to the larger one, so that both
    // children hold it. Any other key goes to the side with more free entries,
    // which keeps the sides even for the events within the window at
    // different times.
    assign steer_by_turn[s] = children_equal & carried_equal;
    assign steer[s] = (left_smaller & carried_left) | (right_smaller & carried_right) | steer_by_turn[s];
    assign steer_right[s] = steer_by_turn[s] ? turn_q[s] : left_smaller;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn_q[s] <= 1'b0;
      end else if (start_insert && insert_subheap == 1'(s) && steer_by_turn[s]) begin
        turn_q[s] <= !turn_q[s];
      end
    end
  end

  // Side of a plain insert, fixed at its start. The free counts of level 2
  // lose one on the side of the insert one cycle ahead in the same subheap,
  // or on both sides when its side was not sure.
  logic [5:0] free_left;
  logic [5:0] free_right;
  logic       ahead_here;
  logic       room_left;
  logic       room_right;
  logic       prefer_right;

  assign free_left = pair_free[{insert_subheap, 1'b0}*6 +: 6];
  assign free_right = pair_free[{insert_subheap, 1'b1}*6 +: 6];
  assign ahead_here = previous_insert_q & (previous_subheap_q == insert_subheap);
  assign room_left = free_left > 6'(ahead_here & !(previous_sure_q & previous_right_q));
  assign room_right = free_right > 6'(ahead_here & !(previous_sure_q & !previous_right_q));
  // Behind the last sink of a run, one side has no key of the run left. An
  // insert takes that side, so that a forced sink can follow it on the other.
  assign prefer_right = take_ready[insert_subheap] ? !side_q[insert_subheap] :
                        steer[insert_subheap] ? steer_right[insert_subheap] : free_right > free_left;
  assign insert_right = prefer_right ? room_right : !room_left;
  assign insert_sure = room_left | room_right;
  assign insert_down = top_valid_now[insert_subheap] | hole_q[insert_subheap];

  // Whether the child on the other side will still be due in the next cycle.
  // A sink started in the last cycle in the same subheap rewrites its side at
  // level 2 then, and level 1 forecasts that write for a forced one. The side
  // of any other sink is not known yet.
  assign sink_ahead = previous_valid_q & !previous_insert_q & (previous_subheap_q == insert_subheap);
  assign follow_due = !sink_ahead ? child_due[{insert_subheap, !insert_right}] :
                      !previous_forced_q ? 1'b0 :
                      (side_q[insert_subheap] == !insert_right) ? level_forecast_due[1] :
                                                                child_due[{insert_subheap, !insert_right}];

  // The key that the insert carries to level 2
  assign carried_key = (!hole_q[insert_subheap] &&
                        key_less(top_valid_now[insert_subheap], top_word[insert_subheap], 1'b1, insert_key)) ?
                       top_word[insert_subheap] : insert_key;

  always_ff @(posedge clk) begin
    ahead_key_q <= carried_key;
  end

  for (genvar s = 0; s < 2; s++) begin : top_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_free[s] <= 7'd127;
      end else if (load_valid[1] && start_subheap == 1'(s)) begin
        top_free[s] <= load_node_free[1];
      end
    end
  end

  assign load_valid[1] = start_insert | start_sink;
  assign load_insert[1] = start_insert;
  assign load_position[1] = {7'd0, start_subheap};
  assign load_parent[1] = 128'd1;
  assign load_item_valid[1] = start_insert | sink_item_valid;
  assign load_item_key[1] = item_key;
  assign load_item_payload[1] = item_payload;
  // Under a hole, the insert meets a node smaller than any key, so it keeps
  // the hole and carries its item down.
  assign load_node_valid[1] = top_valid_now[insert_subheap] | hole_q[insert_subheap];
  assign load_node_key[1] = hole_q[insert_subheap] ? 23'd0 : top_word[insert_subheap];
  assign load_node_free[1] = start_insert ? top_free[insert_subheap] - 7'd1 :
                                            top_free[sink_subheap] + 7'(!sink_item_valid);
  assign load_pair_valid[1] = pair_valid;
  assign load_pair_key[1] = pair_key;
  assign load_pair_free[1] = pair_free;
  assign load_pair_late[1] = pair_late;
  assign load_chosen[1] = start_sink ? start_forced : start_insert;
  assign load_chosen_right[1] = start_sink ? start_right : insert_right;
  assign read_enable[1] = start_insert;
  assign read_index[1] = {7'd0, start_subheap};
  assign above_active[1] = start_insert | start_sink;

  // Queue update. The take arrives late, so it only picks between two entries
  // formed from registered state: the root as it stands (stay) and the root
  // after a shift (leave). The next root is empty after every take.
  localparam logic [1:0] FROM_ROOT = 2'd0;
  localparam logic [1:0] FROM_NEXT = 2'd1;
  localparam logic [1:0] FROM_TOP = 2'd2;
  localparam logic [1:0] FROM_INSERT = 2'd3;

  logic        take;
  logic        swap;
  logic        top_over_root;
  logic [1:0]  stay_from;
  logic        stay_valid;
  logic [1:0]  behind_from;
  logic        behind_valid;
  logic        leave_valid;
  logic [21:0] top_key_in;
  logic [41:0] top_payload_in;
  logic        from_child;
  logic [21:0] stay_key;
  logic [41:0] stay_payload;
  logic [1:0]  stay_flags;
  logic [21:0] leave_key;
  logic [41:0] leave_payload;
  logic [1:0]  leave_flags;
  logic [21:0] behind_key;
  logic [41:0] behind_payload;
  logic [1:0]  behind_flags;

  assign take = root_take & root_valid_q;
  assign swap = next_valid_q & ((next_due & !root_due_now) | (next_near & !root_near_now));
  assign top_over_root = (move_due[sink_subheap] & !root_due_now) | ((top_near[sink_subheap] | fill_take) & !root_near_now);

  always_comb begin
    stay_from = FROM_ROOT;
    stay_valid = root_valid_q;
    behind_from = FROM_NEXT;
    behind_valid = next_valid_q;
    if (root_insert && top_moves) begin
      // Only into an empty queue, and the top is within the window
      stay_from = FROM_TOP;
      stay_valid = 1'b1;
      behind_from = FROM_INSERT;
      behind_valid = 1'b1;
    end else if (root_insert && root_valid_q) begin
      behind_from = FROM_INSERT;
      behind_valid = 1'b1;
    end else if (root_insert) begin
      stay_from = FROM_INSERT;
      stay_valid = 1'b1;
    end else if (top_moves) begin
      behind_valid = 1'b1;
      if (!root_valid_q || top_over_root) begin
        stay_from = FROM_TOP;
        stay_valid = 1'b1;
        behind_from = FROM_ROOT;
        behind_valid = root_valid_q;
      end else begin
        behind_from = FROM_TOP;
      end
    end else if (swap) begin
      stay_from = FROM_NEXT;
      behind_from = FROM_ROOT;
    end
  end

  assign leave_valid = top_moves | root_insert | next_valid_q;

  // Entries that may stand in the queue in the next cycle. A take without an
  // operation after a forced sink takes the child that the sink moves up.
  assign from_child = fast_start | (take_only & (|take_ready)) | fill_take;
  assign top_key_in = from_child ? pair_key[child_index*23 +: 22] : top_word[sink_subheap][21:0];
  assign top_payload_in = from_child ? current_payload[2][child_index*42 +: 42] : top_data[sink_subheap];

  always_comb begin
    case (stay_from)
      FROM_ROOT: begin
        stay_key = root_key_q;
        stay_payload = root_payload_q;
      end
      FROM_NEXT: begin
        stay_key = next_key_q;
        stay_payload = next_payload_q;
      end
      FROM_TOP: begin
        stay_key = top_key_in;
        stay_payload = top_payload_in;
      end
      default: begin
        stay_key = ins_entry[21:0];
        stay_payload = ins_entry[63:22];
      end
    endcase
  end

  always_comb begin
    case (behind_from)
      FROM_ROOT: begin
        behind_key = root_key_q;
        behind_payload = root_payload_q;
      end
      FROM_TOP: begin
        behind_key = top_key_in;
        behind_payload = top_payload_in;
      end
      FROM_INSERT: begin
        behind_key = ins_entry[21:0];
        behind_payload = ins_entry[63:22];
      end
      default: begin
        behind_key = next_key_q;
        behind_payload = next_payload_q;
      end
    endcase
  end

  // After a take the root is the top that moves in, or a root insert, or the
  // next root
  assign leave_key = top_moves ? top_key_in : root_insert ? ins_entry[21:0] : next_key_q;
  assign leave_payload = top_moves ? top_payload_in : root_insert ? ins_entry[63:22] : next_payload_q;

  // Flags of each entry that may stand in the queue, formed beside the
  // selects so that the compares start at flops. A top that moves in has its
  // subheap's flags, and an insert is never within the window.
  logic [1:0] root_flags;
  logic [1:0] next_flags;
  logic [1:0] top_flags;

  assign root_flags = {is_due(root_key_q, now_q), is_near(root_key_q, now_q)};
  assign next_flags = {is_due(next_key_q, now_q), is_near(next_key_q, now_q)};
  // An entry taken straight from level 2 is within the window, and its due
  // flag is formed from its own key against the current time, so it needs no
  // mask in the first cycle after the time moves.
  assign top_flags = from_child ? {ahead_due[sink_subheap], 1'b1} : {move_due[sink_subheap], top_near[sink_subheap]};

  always_comb begin
    case (stay_from)
      FROM_ROOT: stay_flags = root_flags;
      FROM_NEXT: stay_flags = next_flags;
      FROM_TOP:  stay_flags = top_flags;
      default:   stay_flags = 2'b00;
    endcase
    case (behind_from)
      FROM_ROOT:   behind_flags = root_flags;
      FROM_TOP:    behind_flags = top_flags;
      FROM_INSERT: behind_flags = 2'b00;
      default:     behind_flags = next_flags;
    endcase
  end

  assign leave_flags = top_moves ? top_flags : root_insert ? 2'b00 : next_flags;

  // Root flops
  logic root_clk;
  logic root_clock_enable;

  assign root_clock_enable = root_take | root_insert | top_moves | swap | !rst_n;

  tws_clock_gate u_root_clock_gate (
    .clk         (clk),
    .enable      (root_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid_q <= 1'b0;
      root_due_q <= 1'b0;
      root_near_q <= 1'b0;
    end else if (take) begin
      root_valid_q <= leave_valid;
      {root_due_q, root_near_q} <= leave_flags & {2{leave_valid}};
    end else begin
      root_valid_q <= stay_valid;
      {root_due_q, root_near_q} <= stay_flags & {2{stay_valid}};
    end
  end

  always_ff @(posedge root_clk) begin
    if (take) begin
      root_key_q <= leave_key;
      root_payload_q <= leave_payload;
    end else begin
      root_key_q <= stay_key;
      root_payload_q <= stay_payload;
    end
  end

  // Next-root flops
  logic next_clk;
  logic next_clock_enable;

  assign next_clock_enable = top_moves | root_insert | swap | !rst_n;

  tws_clock_gate u_next_clock_gate (
    .clk         (clk),
    .enable      (next_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_due_q <= 1'b0;
      next_near_q <= 1'b0;
    end else begin
      next_valid_q <= behind_valid & !take;
      {next_due_q, next_near_q} <= behind_flags & {2{behind_valid}};
    end
  end

  always_ff @(posedge next_clk) begin
    next_key_q <= behind_key;
    next_payload_q <= behind_payload;
  end

  // Count and full. An insert is refused only while 255 are held at the start
  // of the cycle, whether or not the root leaves in it.
  logic [8:0] count_q;
  logic [8:0] count_plus;

  assign count_plus = count_q + 9'(insert);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      full_q <= 1'b0;
    end else if (take) begin
      count_q <= count_plus - 9'd1;
      full_q <= 1'b0;
    end else begin
      count_q <= count_plus;
      full_q <= count_plus == 9'd255;
    end
  end

  assign count = count_q;
  assign full = full_q;

  // Tops seen by the time unit. The next root is shown in place of one top, so
  // the earliest shown is the earliest held.
  logic        top_b_first;
  logic [1:0]  top_valid_q;
  logic [43:0] top_key_q;

  assign top_b_first = key_less(top_valid_now[1], top_word[1], top_valid_now[0], top_word[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid_q <= '0;
    end else if (next_valid_q) begin
      top_valid_q <= {|top_valid_now, 1'b1};
    end else begin
      top_valid_q <= top_valid_now;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid_q) begin
      top_key_q <= {top_b_first ? top_word[1][21:0] : top_word[0][21:0], next_key_q};
    end else begin
      top_key_q <= {top_word[1][21:0], top_word[0][21:0]};
    end
  end

  assign top_valid = top_valid_q;
  assign top_key = top_key_q;

  // Busy while an operation starts or is in flight, while a move is wanted,
  // while anything held is due now, and for two cycles after time moves.
  logic any_active;
  logic busy_q;

  always_comb begin
    any_active = 1'b0;
    for (int j = 1; j <= 7; j++) begin
      any_active = any_active | level_active[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= insert | start_sink | take_only | (|hole_q) | (|disorder_q) | any_active | (|wanted) | swap |
                root_due_q | next_due_q | (|top_due_q) | time_moving | time_moved_q;
    end
  end

  assign busy = busy_q;

endmodule
