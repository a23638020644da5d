// One heap level: keys, valid bits and free counts in flops, payloads in flops or
// in a register-file macro, and the step of the operation that sits at this level.
// An insert keeps the smaller of its item and the node and walks towards the child
// with more free entries, while a delete or replace fills its hole with the smaller
// child, or with its item once that is no larger than both children. The children's
// keys arrive with the operation, fetched by the level above, so every compare starts
// at a flop or at a record mux chosen by flops. The key a step writes waits a cycle in
// a write record, so keys and payloads both land two edges after the step, and
// readers take the record meanwhile.

module tws_heap_level #(
  parameter int LEVEL = 1,
  parameter bit PAYLOAD_IN_MACRO = 1'b0,
  localparam int ENTRIES = 2 ** LEVEL,
  localparam int PARENTS = 2 ** (LEVEL - 1),
  localparam int FREE_BITS = 8 - LEVEL,
  localparam int CHILD_FREE_BITS = (LEVEL < 7) ? 7 - LEVEL : 1,
  localparam int GRAND_FREE_BITS = (LEVEL < 6) ? 6 - LEVEL : 1,
  localparam int GROUP_SIZE = (ENTRIES < 32) ? ENTRIES : 32,
  localparam int GROUPS = ENTRIES / GROUP_SIZE
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 epoch_crossing,
  input  logic [21:0]                          now_low,
  input  logic [45:0]                          top_keys,
  input  logic [1:0]                           top_near_runs,

  // operation arriving from the level above
  input  logic                                 above_active,
  input  logic                                 load_valid,
  input  logic                                 load_insert,
  input  logic [LEVEL-1:0]                     load_position,
  input  logic [PARENTS-1:0]                   load_parent,
  input  logic                                 load_item_valid,
  input  logic [22:0]                          load_item_key,
  input  logic [41:0]                          load_item_payload,
  input  logic                                 load_node_valid,
  input  logic [22:0]                          load_node_key,
  input  logic [FREE_BITS-1:0]                 load_node_free,
  input  logic [3:0]                           load_pair_valid,
  input  logic [4*23-1:0]                      load_pair_key,
  input  logic [4*CHILD_FREE_BITS-1:0]         load_pair_free,
  input  logic [3:0]                           load_pair_late,
  input  logic                                 load_chosen,
  input  logic                                 load_chosen_right,

  // payload read requested by the level above
  input  logic                                 read_enable,
  input  logic [LEVEL-1:0]                     read_index,

  // state seen by the level above
  output logic [ENTRIES-1:0]                   entry_valid,
  output logic [ENTRIES*23-1:0]                entry_key,
  output logic [ENTRIES*FREE_BITS-1:0]         entry_free,
  output logic                                 record_valid,
  output logic [LEVEL-1:0]                     record_position,
  output logic                                 record_key_valid,
  output logic [22:0]                          record_key,
  output logic                                 active,
  output logic [LEVEL-1:0]                     position,
  output logic [FREE_BITS-1:0]                 node_free,
  output logic                                 write_key,
  output logic                                 write_due,
  output logic                                 write_near,
  output logic                                 forecast_due,
  output logic                                 step_due,
  output logic                                 insert_item_valid,
  output logic [22:0]                          insert_item_key,
  output logic [41:0]                          read_data_sink,
  output logic [41:0]                          read_data_insert,
  output logic [4*42-1:0]                      current_payload,

  // state of the two levels below
  input  logic                                 child_record_key_valid,
  input  logic [22:0]                          child_record_key,
  input  logic [CHILD_FREE_BITS-1:0]           child_node_free,
  input  logic [41:0]                          child_read_data,
  input  logic [4*ENTRIES-1:0]                 grandchild_valid,
  input  logic [4*ENTRIES*23-1:0]              grandchild_key,
  input  logic [4*ENTRIES*GRAND_FREE_BITS-1:0] grandchild_free,
  input  logic                                 grandchild_active,
  input  logic                                 grandchild_write,
  input  logic [LEVEL+1:0]                     grandchild_position,
  input  logic [GRAND_FREE_BITS-1:0]           grandchild_node_free,
  input  logic                                 grandchild_record_valid,
  input  logic [LEVEL+1:0]                     grandchild_record_position,
  input  logic                                 grandchild_record_key_valid,
  input  logic [22:0]                          grandchild_record_key,
  input  logic                                 grandchild_step_due,

  // operation and requests for the level below
  output logic                                 next_load_valid,
  output logic                                 next_load_insert,
  output logic [LEVEL:0]                       next_load_position,
  output logic [ENTRIES-1:0]                   next_load_parent,
  output logic                                 next_load_item_valid,
  output logic [22:0]                          next_load_item_key,
  output logic [41:0]                          next_load_item_payload,
  output logic                                 next_load_node_valid,
  output logic [22:0]                          next_load_node_key,
  output logic [CHILD_FREE_BITS-1:0]           next_load_node_free,
  output logic [3:0]                           next_load_pair_valid,
  output logic [4*23-1:0]                      next_load_pair_key,
  output logic [4*GRAND_FREE_BITS-1:0]         next_load_pair_free,
  output logic [3:0]                           next_load_pair_late,
  output logic                                 next_read_enable,
  output logic [LEVEL:0]                       next_read_index
);

  localparam bit LAST = (LEVEL == 7);

  // Order by offset from now. The stored wrap bit makes it a plain magnitude
  // compare, and an empty entry is larger than any key.
  function automatic logic key_less(
    input logic        a_valid,
    input logic [22:0] a_key,
    input logic        b_valid,
    input logic [22:0] b_key
  );
    key_less = a_valid & (!b_valid | (a_key < b_key));
  endfunction

  // Due now and due within 256 ticks, for the flags of the subheap tops
  function automatic logic is_due(input logic [21:0] key);
    is_due = key == now_low;
  endfunction

  function automatic logic is_near(input logic [21:0] key);
    // The increment of the time's high bits is shared by every compare
    if (key[7:0] >= now_low[7:0]) begin
      is_near = key[21:8] == now_low[21:8];
    end else begin
      is_near = key[21:8] == now_low[21:8] + 14'd1;
    end
  endfunction

  // Key of the subheap top above the operation. A child that holds the same key is a least key of the subheap, so a
  // sink can move it up without compares. While the top is within the window but not due (near_run), any key within
  // the window qualifies too, since the events within the window leave in any order.
  logic [22:0] top_key;
  logic        near_run;

  function automatic logic qualifies(input logic valid, input logic [22:0] key);
    qualifies = valid & ((key == top_key) | (near_run & is_near(key[21:0])));
  endfunction

  // Copies of the wrap clear, one for each group of entries
  logic [GROUPS-1:0] epoch_clear;

  for (genvar g = 0; g < GROUPS; g++) begin : epoch
    (* keep *)
    always_ff @(posedge clk) begin
      epoch_clear[g] <= epoch_crossing;
    end
  end

  // Level clock, for the operation, record, valid, wrap and free flops
  logic gated_clk;
  logic clock_enable;
  logic write_enable_q;
  logic record_valid_q;

  assign clock_enable = above_active | active | write_enable_q | record_valid_q | epoch_clear[0] | !rst_n;

  tws_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Operation register
  logic                 op_insert;
  logic [LEVEL-1:0]     op_position;
  logic [PARENTS-1:0]   op_parent;
  logic [GROUPS-1:0]    op_side;
  logic [ENTRIES-1:0]   op_select;
  logic                 item_valid;
  logic [22:0]          item_key;
  logic [41:0]          item_payload;
  logic                 node_valid;
  logic [22:0]          node_key;
  logic [3:0]           pair_valid;
  logic [22:0]          pair_key [4];
  logic [CHILD_FREE_BITS-1:0] pair_free [4];
  logic [3:0]           pair_late;
  logic [3:0]           pick;
  logic                 op_chosen;
  logic                 op_chosen_right;
  logic                 left_free_late;
  logic                 right_free_late;
  logic                 forward_node;
  logic                 new_valid;
  logic [22:0]          new_key;
  logic                 go_right;
  logic                 go_down;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= load_valid;
    end
  end

  // An insert brings its node's key from the level above, and we forward the
  // write that the operation ahead makes to that node in the same cycle. When
  // the operation ahead stands on the same node and goes down, it writes the
  // free count of one of the children in the next cycle, so we mark that
  // child's count late and take it from the step below then.
  logic same_node;

  assign same_node = op_position == load_position;
  assign forward_node = write_key & same_node;

  // The position flops stay apart from the side copies below, which have the
  // same input, so that synthesis does not pile every load onto one of them.
  (* keep *)
  always_ff @(posedge gated_clk) begin
    op_position <= load_position;
  end

  always_ff @(posedge gated_clk) begin
    op_insert <= load_insert;
    op_parent <= load_parent;
    item_valid <= load_item_valid;
    item_key <= load_item_key;
    item_payload <= load_item_payload;
    node_free <= load_node_free;
    pair_valid <= load_pair_valid;
    for (int k = 0; k < 4; k++) begin
      pair_key[k] <= {load_pair_key[k*23+22] & !epoch_clear[0], load_pair_key[k*23 +: 22]};
      pair_free[k] <= load_pair_free[k*CHILD_FREE_BITS +: CHILD_FREE_BITS];
    end
    pair_late <= load_pair_late;
    left_free_late <= active & go_down & same_node & !go_right;
    right_free_late <= active & go_down & same_node & go_right;
    if (forward_node) begin
      node_valid <= new_valid;
      node_key <= {new_key[22] & !epoch_clear[0], new_key[21:0]};
    end else begin
      node_valid <= load_node_valid;
      node_key <= {load_node_key[22] & !epoch_clear[0], load_node_key[21:0]};
    end
  end

  // The select of an entry is its parent's select and the side taken from
  // the parent. We keep one copy of the side for each group of entries, so
  // the compare above drives a handful of flops instead of every select.
  for (genvar g = 0; g < GROUPS; g++) begin : side
    (* keep *)
    always_ff @(posedge gated_clk) begin
      op_side[g] <= load_position[0];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : select
    assign op_select[i] = op_parent[i/2] & (op_side[i/GROUP_SIZE] == 1'(i % 2));
  end

  // Four more copies of the side pick the node's children out of the pair,
  // one for each half of each child's key
  for (genvar c = 0; c < 4; c++) begin : pick_copy
    (* keep *)
    always_ff @(posedge gated_clk) begin
      pick[c] <= load_position[0];
    end
  end

  assign position = op_position;
  assign top_key = op_position[LEVEL-1] ? top_keys[45:23] : top_keys[22:0];
  assign near_run = op_position[LEVEL-1] ? top_near_runs[1] : top_near_runs[0];
  assign insert_item_valid = active & op_insert;
  assign insert_item_key = item_key;

  // Side chosen at the start for a level-1 step. A sink is forced to a child
  // that will be due when the step runs, and moves it up without the compares,
  // which lets a second sink follow one cycle behind in the same subheap. An
  // insert takes the chosen side when it has room, to spread equal keys.
  if (LEVEL == 1) begin : chosen
    always_ff @(posedge gated_clk) begin
      op_chosen <= load_chosen;
      op_chosen_right <= load_chosen_right;
    end
  end else begin : not_chosen
    assign op_chosen = 1'b0;
    assign op_chosen_right = 1'b0;
  end

  // Write record, written into the entries at the next edge. On the wide
  // levels the entries take their own copy of the key and valid, so the
  // forwarding muxes that read the record see a light load.
  logic [LEVEL-1:0] write_address_q;
  logic             record_key_valid_q;
  logic [22:0]      record_key_q;
  logic             entry_key_valid_q;
  logic [22:0]      entry_key_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= write_key;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address_q <= op_position;
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    record_key_valid_q <= new_valid;
    record_key_q <= {new_key[22] & !epoch_clear[0], new_key[21:0]};
  end

  if (ENTRIES >= 32) begin : entry_copy
    (* keep *)
    always_ff @(posedge gated_clk) begin
      entry_key_valid_q <= new_valid;
      entry_key_q <= {new_key[22] & !epoch_clear[0], new_key[21:0]};
    end
  end else begin : shared_record
    assign entry_key_valid_q = record_key_valid_q;
    assign entry_key_q = record_key_q;
  end

  assign record_valid = record_valid_q;
  assign record_position = write_address_q;
  assign record_key_valid = record_key_valid_q;
  assign record_key = record_key_q;

  // Key, wrap, valid and free storage
  logic [21:0]          key [ENTRIES];
  logic                 wrap [ENTRIES];
  logic                 valid [ENTRIES];
  logic [FREE_BITS-1:0] free [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        key_clk;
    logic        key_write;
    logic [21:0] key_bits;
    logic        clear;

    assign key[i] = key_bits;
    assign entry_valid[i] = valid[i];
    assign entry_key[i*23 +: 23] = {wrap[i], key[i]};
    assign entry_free[i*FREE_BITS +: FREE_BITS] = free[i];
    assign clear = epoch_clear[i/GROUP_SIZE];

    // Each entry's key bits are clocked only when the record lands in it
    assign key_write = record_valid_q & (write_address_q == LEVEL'(i));

    tws_clock_gate u_key_clock_gate (
      .clk         (clk),
      .enable      (key_write),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_bits <= entry_key_q[21:0];
    end

    always_ff @(posedge gated_clk) begin
      if (key_write) begin
        wrap[i] <= entry_key_q[22] & !clear;
      end else begin
        wrap[i] <= wrap[i] & !clear;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (key_write) begin
        valid[i] <= entry_key_valid_q;
      end
    end

    // The free count of the node changes with the step at the node, and the
    // level above forwards it from node_free in that cycle.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        free[i] <= '1;
      end else if (active && op_select[i]) begin
        free[i] <= node_free;
      end
    end
  end

  // Children, fetched by the level above together with the children of the
  // node's sibling, so the compare above never waits to choose between them.
  // When the step below wrote one of them in the cycle of the fetch, the fetch
  // marks it late and we take it from the record below. Every mux select here
  // is a flop. A late free count comes from the step below in the same way.
  logic                       left_late;
  logic                       left_valid;
  logic [22:0]                left_key;
  logic [CHILD_FREE_BITS-1:0] left_free;
  logic                       right_late;
  logic                       right_valid;
  logic [22:0]                right_key;
  logic [CHILD_FREE_BITS-1:0] right_free;

  assign left_late = pick[1] ? pair_late[2] : pair_late[0];
  assign right_late = pick[3] ? pair_late[3] : pair_late[1];

  always_comb begin
    for (int n = 0; n < 23; n++) begin
      logic left_pick;
      logic right_pick;
      left_pick = (n < 12) ? pick[0] : pick[1];
      right_pick = (n < 12) ? pick[2] : pick[3];
      if (left_pick) begin
        left_key[n] = pair_late[2] ? child_record_key[n] : pair_key[2][n];
      end else begin
        left_key[n] = pair_late[0] ? child_record_key[n] : pair_key[0][n];
      end
      if (right_pick) begin
        right_key[n] = pair_late[3] ? child_record_key[n] : pair_key[3][n];
      end else begin
        right_key[n] = pair_late[1] ? child_record_key[n] : pair_key[1][n];
      end
    end
  end

  assign left_valid = left_late ? child_record_key_valid : (pick[1] ? pair_valid[2] : pair_valid[0]);
  assign right_valid = right_late ? child_record_key_valid : (pick[3] ? pair_valid[3] : pair_valid[1]);
  assign left_free = left_free_late ? child_node_free : (pick[1] ? pair_free[2] : pair_free[0]);
  assign right_free = right_free_late ? child_node_free : (pick[3] ? pair_free[3] : pair_free[1]);

  // Step compares, all side by side
  logic item_before_node;
  logic right_before_left;
  logic left_before_item;
  logic right_before_item;

  assign item_before_node = key_less(1'b1, item_key, node_valid, node_key);
  assign right_before_left = key_less(right_valid, right_key, left_valid, left_key);
  assign left_before_item = key_less(left_valid, left_key, item_valid, item_key);
  assign right_before_item = key_less(right_valid, right_key, item_valid, item_key);

  logic insert_place;
  logic insert_swap;
  logic insert_right;
  logic sink_stop;

  assign insert_place = !node_valid;
  assign insert_swap = node_valid & item_before_node;
  assign insert_right = op_chosen ? (op_chosen_right ? right_free != '0 : left_free == '0) :
                                    right_free > left_free;
  assign sink_stop = LAST | (!op_chosen & !(left_before_item | right_before_item));
  assign go_right = op_insert ? insert_right : (op_chosen ? op_chosen_right : right_before_left);
  assign go_down = op_insert ? (!LAST & node_valid) : !sink_stop;

  always_comb begin
    write_key = 1'b0;
    new_valid = 1'b1;
    new_key = item_key;
    if (active) begin
      if (op_insert) begin
        write_key = insert_place | insert_swap;
      end else begin
        write_key = 1'b1;
        if (sink_stop) begin
          new_valid = item_valid;
        end else if (go_right) begin
          new_key = right_key;
        end else begin
          new_key = left_key;
        end
      end
    end
  end

  // Due and near flags of the key that the step writes. Only the subheap tops
  // need them, so only level 1 has them. We form them for every candidate from
  // flops and pick them like the keys.
  if (LEVEL == 1) begin : flags
    logic [1:0] item_flags;
    logic [1:0] record_flags;
    logic [1:0] pair_flags [4];
    logic [1:0] left_flags;
    logic [1:0] right_flags;

    assign item_flags = {item_valid & is_due(item_key[21:0]), item_valid & is_near(item_key[21:0])};
    assign record_flags = {child_record_key_valid & is_due(child_record_key[21:0]),
                           child_record_key_valid & is_near(child_record_key[21:0])};

    for (genvar k = 0; k < 4; k++) begin : pair
      assign pair_flags[k] = {pair_valid[k] & is_due(pair_key[k][21:0]), pair_valid[k] & is_near(pair_key[k][21:0])};
    end

    assign left_flags = left_late ? record_flags : (pick[1] ? pair_flags[2] : pair_flags[0]);
    assign right_flags = right_late ? record_flags : (pick[3] ? pair_flags[3] : pair_flags[1]);

    always_comb begin
      {write_due, write_near} = item_flags;
      if (!op_insert && !sink_stop) begin
        {write_due, write_near} = go_right ? right_flags : left_flags;
      end
    end
  end else begin : no_flags
    assign write_due = 1'b0;
    assign write_near = 1'b0;
  end

  // Operation for the level below
  logic [22:0]                item_key_passed;
  logic [22:0]                node_key_passed;
  logic                       pass_node;
  logic [CHILD_FREE_BITS-1:0] left_free_next;
  logic [CHILD_FREE_BITS-1:0] right_free_next;

  assign item_key_passed = {item_key[22] & !epoch_clear[0], item_key[21:0]};
  assign node_key_passed = {node_key[22] & !epoch_clear[0], node_key[21:0]};
  assign pass_node = op_insert & insert_swap;

  assign next_load_valid = active & go_down;
  assign next_load_insert = op_insert;
  assign next_load_position = {op_position, go_right};
  assign next_load_parent = op_select;
  assign next_load_item_valid = item_valid;
  assign next_load_item_key = pass_node ? node_key_passed : item_key_passed;
  assign next_load_item_payload = pass_node ? read_data_insert : item_payload;

  // Only an insert uses its node, so the node's mux follows the free counts
  // and stays off the key compares.
  assign next_load_node_valid = insert_right ? right_valid : left_valid;
  assign next_load_node_key = insert_right ? right_key : left_key;

  // Children for the level below: the four grandchildren of this node, with
  // the record two levels down and the free count that the step there writes
  // now forwarded. The key that step writes now is marked late, and the level
  // below takes it from the record in the next cycle. Nothing here waits for
  // the compares. Each of the four has its own copy of the parent select and of
  // the side, and the side picks between the even and the odd node after the
  // AND-OR, so no select flop drives more than about fifty gates.
  if (LEVEL < 6) begin : fetch
    logic [PARENTS-1:0] fetch_parent [4];
    logic [3:0]         fetch_side;

    for (genvar k = 0; k < 4; k++) begin : copy
      (* keep *)
      always_ff @(posedge gated_clk) begin
        fetch_parent[k] <= load_parent;
        fetch_side[k] <= load_position[0];
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        logic                       even_valid;
        logic [22:0]                even_key;
        logic [GRAND_FREE_BITS-1:0] even_free;
        logic                       odd_valid;
        logic [22:0]                odd_key;
        logic [GRAND_FREE_BITS-1:0] odd_free;
        logic                       grand_valid;
        logic [22:0]                grand_key;
        logic [GRAND_FREE_BITS-1:0] grand_free;
        even_valid = 1'b0;
        even_key = '0;
        even_free = '0;
        odd_valid = 1'b0;
        odd_key = '0;
        odd_free = '0;
        for (int q = 0; q < PARENTS; q++) begin
          even_valid = even_valid | (fetch_parent[k][q] & grandchild_valid[8*q+k]);
          even_key = even_key | ({23{fetch_parent[k][q]}} & grandchild_key[(8*q+k)*23 +: 23]);
          even_free = even_free | ({GRAND_FREE_BITS{fetch_parent[k][q]}} &
                                   grandchild_free[(8*q+k)*GRAND_FREE_BITS +: GRAND_FREE_BITS]);
          odd_valid = odd_valid | (fetch_parent[k][q] & grandchild_valid[8*q+4+k]);
          odd_key = odd_key | ({23{fetch_parent[k][q]}} & grandchild_key[(8*q+4+k)*23 +: 23]);
          odd_free = odd_free | ({GRAND_FREE_BITS{fetch_parent[k][q]}} &
                                 grandchild_free[(8*q+4+k)*GRAND_FREE_BITS +: GRAND_FREE_BITS]);
        end
        grand_valid = fetch_side[k] ? odd_valid : even_valid;
        grand_key = fetch_side[k] ? odd_key : even_key;
        grand_free = fetch_side[k] ? odd_free : even_free;
        if (grandchild_active && grandchild_position == {op_position, 2'(k)}) begin
          grand_free = grandchild_node_free;
        end
        if (grandchild_record_valid && grandchild_record_position == {op_position, 2'(k)}) begin
          grand_valid = grandchild_record_key_valid;
          grand_key = grandchild_record_key;
        end
        next_load_pair_valid[k] = grand_valid;
        next_load_pair_key[k*23 +: 23] = grand_key;
        next_load_pair_free[k*GRAND_FREE_BITS +: GRAND_FREE_BITS] = grand_free;
        next_load_pair_late[k] = grandchild_write && grandchild_position == {op_position, 2'(k)};
      end
    end
  end else begin : no_fetch
    assign next_load_pair_valid = '0;
    assign next_load_pair_key = '0;
    assign next_load_pair_free = '0;
    assign next_load_pair_late = '0;
  end

  // Whether the child that a forced level-1 sink moves up will hold the top's
  // key again after the step below, from the grandchildren fetched for that
  // step. A late grandchild holds it when the step two levels down writes it.
  if (LEVEL == 1) begin : forecast
    logic [3:0] grand_due;

    for (genvar k = 0; k < 4; k++) begin : grand
      assign grand_due[k] = next_load_pair_late[k] ? grandchild_step_due :
                            qualifies(next_load_pair_valid[k], next_load_pair_key[k*23 +: 23]);
    end

    assign forecast_due = active & !op_insert & op_chosen &
                          (op_chosen_right ? |grand_due[3:2] : |grand_due[1:0]);
  end else begin : no_forecast
    assign forecast_due = 1'b0;
  end

  // Whether the node holds the top's key after the step. No item is smaller
  // than the top, so a sink leaves that key when a child holds it, and an
  // insert, whose item lies beyond the window, passes such a node untouched.
  // Levels 2 and 3 tell the forced sinks above.
  if (LEVEL == 2 || LEVEL == 3) begin : due_write
    assign step_due = active & (op_insert ? qualifies(node_valid, node_key) :
                                qualifies(left_valid, left_key) | qualifies(right_valid, right_key));
  end else begin : no_due_write
    assign step_due = 1'b0;
  end

  // An insert takes one free entry below and a delete gives one back. A replace
  // leaves the counts alone. Both children's new counts are formed beside the
  // compares, so the choice only steers the value.
  assign left_free_next = op_insert ? left_free - 1'b1 : left_free + CHILD_FREE_BITS'(!item_valid);
  assign right_free_next = op_insert ? right_free - 1'b1 : right_free + CHILD_FREE_BITS'(!item_valid);
  assign next_load_node_free = go_right ? right_free_next : left_free_next;

  // The payload read below is needed only when the walk goes on, but a sink
  // reads whether or not it stops so that the enable does not wait for the
  // item compares.
  assign next_read_enable = active & !LAST & (op_insert ? node_valid : 1'b1);
  assign next_read_index = {op_position, go_right};

  // Payload write, at the edge that also writes the record into the keys
  logic             write_from_child_q;
  logic [41:0]      write_item_q;
  logic [41:0]      write_data;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_key & (op_insert | !sink_stop | item_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    write_from_child_q <= !op_insert & !sink_stop;
    write_item_q <= item_payload;
  end

  assign write_data = write_from_child_q ? child_read_data : write_item_q;

  // Payload read, data in the next cycle. The index of a read is always the
  // position that the operation register takes at the same edge, so we select
  // with op_position and op_select.
  logic read_hit_write;

  // A sink reads the child it moves up and needs only writes already made. An
  // insert compares with the node a cycle after its read, so it also takes the
  // write made in that cycle.
  assign read_hit_write = write_enable_q & (write_address_q == op_position);
  assign read_data_insert = read_hit_write ? write_data : read_data_sink;

  if (PAYLOAD_IN_MACRO) begin : macro_payload
    logic [6:0]       read_address_wide;
    logic [6:0]       write_address_wide;
    logic [63:0]      macro_read_data;
    logic [63:0]      macro_write_data;
    logic             last_write_enable_q;
    logic [LEVEL-1:0] last_write_address_q;
    logic [41:0]      last_write_data_q;

    assign read_address_wide = 7'(read_index);
    assign write_address_wide = 7'(write_address_q);
    assign macro_write_data = {22'd0, write_data};

    if (LEVEL == 7) begin : rf128
      tws_rf128 u_payload (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address_wide),
        .read_data     (macro_read_data),
        .write_enable  (write_enable_q),
        .write_address (write_address_wide),
        .write_data    (macro_write_data)
      );
    end else begin : rf64
      tws_rf64 u_payload (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address_wide[5:0]),
        .read_data     (macro_read_data),
        .write_enable  (write_enable_q),
        .write_address (write_address_wide[5:0]),
        .write_data    (macro_write_data)
      );
    end

    // The macro returns the old word when the read meets a write to the same
    // address, so we keep the last write and forward it.
    always_ff @(posedge gated_clk) begin
      last_write_enable_q <= write_enable_q;
      last_write_address_q <= write_address_q;
      last_write_data_q <= write_data;
    end

    assign read_data_sink = (last_write_enable_q && last_write_address_q == op_position) ?
                            last_write_data_q : macro_read_data[41:0];
    assign current_payload = '0;
  end else begin : flop_payload
    logic [41:0] payload [ENTRIES];

    for (genvar i = 0; i < ENTRIES; i++) begin : entry
      logic        payload_clk;
      logic [41:0] payload_bits;

      assign payload[i] = payload_bits;

      tws_clock_gate u_payload_clock_gate (
        .clk         (clk),
        .enable      (write_enable_q && write_address_q == LEVEL'(i)),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        payload_bits <= write_data;
      end
    end

    always_comb begin
      read_data_sink = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        read_data_sink = read_data_sink | ({42{op_select[i]}} & payload[i]);
      end
    end

    // Current payloads of the subheap tops and of their children, for the
    // move into the root
    if (LEVEL <= 2) begin : tops
      for (genvar i = 0; i < ENTRIES; i++) begin : top
        assign current_payload[i*42 +: 42] = (write_enable_q && write_address_q == LEVEL'(i)) ?
                                             write_data : payload[i];
      end
      if (LEVEL == 1) begin : unused
        assign current_payload[4*42-1:2*42] = '0;
      end
    end else begin : no_tops
      assign current_payload = '0;
    end
  end

endmodule
