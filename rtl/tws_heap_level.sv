// One heap level: keys, valid bits and free counts in flops, payloads in flops or
// in a register-file macro, and the step of the operation that sits at this level.
// An insert keeps the smaller of its item and the node and walks towards the child
// with more free entries, while a delete or replace fills its hole with the smaller
// child, or with its item once that is no larger than both children. Keys move in
// the cycle of the step and payloads follow a cycle later through the write port.

module tws_heap_level #(
  parameter int LEVEL = 1,
  parameter bit PAYLOAD_IN_MACRO = 1'b0,
  localparam int ENTRIES = 2 ** LEVEL,
  localparam int FREE_BITS = 8 - LEVEL,
  localparam int CHILD_FREE_BITS = (LEVEL < 7) ? 7 - LEVEL : 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 epoch_clear,

  // operation arriving from the level above
  input  logic                                 above_active,
  input  logic                                 load_valid,
  input  logic                                 load_insert,
  input  logic [LEVEL-1:0]                     load_position,
  input  logic [ENTRIES-1:0]                   load_select,
  input  logic                                 load_item_valid,
  input  logic [22:0]                          load_item_key,
  input  logic [41:0]                          load_item_payload,
  input  logic                                 load_node_valid,
  input  logic [22:0]                          load_node_key,

  // free count write and payload read requested by the level above
  input  logic                                 free_write,
  input  logic [FREE_BITS-1:0]                 free_value_left,
  input  logic [FREE_BITS-1:0]                 free_value_right,
  input  logic                                 read_enable,
  input  logic [LEVEL-1:0]                     read_index,

  // state seen by the level above
  output logic [ENTRIES-1:0]                   entry_valid,
  output logic [ENTRIES*23-1:0]                entry_key,
  output logic [ENTRIES*FREE_BITS-1:0]         entry_free,
  output logic [41:0]                          read_data_sink,
  output logic [41:0]                          read_data_insert,
  output logic [2*42-1:0]                      top_payload,
  output logic                                 active,

  // state of the level below
  input  logic [2*ENTRIES-1:0]                 child_valid,
  input  logic [2*ENTRIES*23-1:0]              child_key,
  input  logic [2*ENTRIES*CHILD_FREE_BITS-1:0] child_free,
  input  logic [41:0]                          child_read_data,

  // operation and requests for the level below
  output logic                                 next_load_valid,
  output logic                                 next_load_insert,
  output logic [LEVEL:0]                       next_load_position,
  output logic [2*ENTRIES-1:0]                 next_load_select,
  output logic                                 next_load_item_valid,
  output logic [22:0]                          next_load_item_key,
  output logic [41:0]                          next_load_item_payload,
  output logic                                 next_load_node_valid,
  output logic [22:0]                          next_load_node_key,
  output logic                                 next_free_write,
  output logic [CHILD_FREE_BITS-1:0]           next_free_value_left,
  output logic [CHILD_FREE_BITS-1:0]           next_free_value_right,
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

  // Level clock, for the operation, valid, wrap and free flops
  logic gated_clk;
  logic clock_enable;
  logic write_enable_q;

  assign clock_enable = above_active | active | write_enable_q | epoch_clear | !rst_n;

  tws_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Operation register
  logic               op_insert;
  logic [LEVEL-1:0]   op_position;
  logic [ENTRIES-1:0] op_select;
  logic               item_valid;
  logic [22:0]        item_key;
  logic [41:0]        item_payload;
  logic               node_valid;
  logic [22:0]        node_key;
  logic               forward_node;
  logic               write_key;
  logic               new_valid;
  logic [22:0]        new_key;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= load_valid;
    end
  end

  // The position is kept in binary for compares and macro addresses and one-hot
  // for the wide selects, whose fanout trees then stay shallow. An insert brings
  // its node's key from the level above, and we forward the write that the
  // operation ahead may make to that node in the same cycle.
  assign forward_node = write_key & (op_position == load_position);

  always_ff @(posedge gated_clk) begin
    op_insert <= load_insert;
    op_position <= load_position;
    op_select <= load_select;
    item_valid <= load_item_valid;
    item_key <= load_item_key;
    item_payload <= load_item_payload;
    if (forward_node) begin
      node_valid <= new_valid;
      node_key <= {new_key[22] & !epoch_clear, new_key[21:0]};
    end else begin
      node_valid <= load_node_valid;
      node_key <= {load_node_key[22] & !epoch_clear, load_node_key[21:0]};
    end
  end

  // Key, wrap, valid and free storage
  logic [21:0]          key [ENTRIES];
  logic                 wrap [ENTRIES];
  logic                 valid [ENTRIES];
  logic [FREE_BITS-1:0] free [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        key_clk;
    logic        key_write;
    logic [21:0] key_bits;

    assign key[i] = key_bits;
    assign entry_valid[i] = valid[i];
    assign entry_key[i*23 +: 23] = {wrap[i], key[i]};
    assign entry_free[i*FREE_BITS +: FREE_BITS] = free[i];

    // Each entry's key bits are clocked only when the entry is written
    assign key_write = write_key & op_select[i];

    tws_clock_gate u_key_clock_gate (
      .clk         (clk),
      .enable      (key_write),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_bits <= new_key[21:0];
    end

    always_ff @(posedge gated_clk) begin
      if (key_write) begin
        wrap[i] <= new_key[22] & !epoch_clear;
      end else begin
        wrap[i] <= wrap[i] & !epoch_clear;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (key_write) begin
        valid[i] <= new_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        free[i] <= '1;
      end else if (free_write && load_select[i]) begin
        free[i] <= (i % 2 == 1) ? free_value_right : free_value_left;
      end
    end
  end

  // Children of the operation, an AND-OR select on the one-hot position
  logic                       left_valid;
  logic [22:0]                left_key;
  logic                       right_valid;
  logic [22:0]                right_key;
  logic [CHILD_FREE_BITS-1:0] left_free;
  logic [CHILD_FREE_BITS-1:0] right_free;

  always_comb begin
    left_valid = 1'b0;
    left_key = '0;
    left_free = '0;
    right_valid = 1'b0;
    right_key = '0;
    right_free = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      left_valid = left_valid | (op_select[i] & child_valid[2*i]);
      left_key = left_key | ({23{op_select[i]}} & child_key[2*i*23 +: 23]);
      left_free = left_free | ({CHILD_FREE_BITS{op_select[i]}} &
                               child_free[2*i*CHILD_FREE_BITS +: CHILD_FREE_BITS]);
      right_valid = right_valid | (op_select[i] & child_valid[2*i+1]);
      right_key = right_key | ({23{op_select[i]}} & child_key[(2*i+1)*23 +: 23]);
      right_free = right_free | ({CHILD_FREE_BITS{op_select[i]}} &
                                child_free[(2*i+1)*CHILD_FREE_BITS +: CHILD_FREE_BITS]);
    end
  end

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
  logic sink_stop;
  logic go_right;
  logic go_down;

  assign insert_place = !node_valid;
  assign insert_swap = node_valid & item_before_node;
  assign sink_stop = LAST | !(left_before_item | right_before_item);
  assign go_right = op_insert ? (right_free > left_free) : right_before_left;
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

  // Operation for the level below
  logic [22:0] item_key_passed;
  logic [22:0] node_key_passed;
  logic        pass_node;

  assign item_key_passed = {item_key[22] & !epoch_clear, item_key[21:0]};
  assign node_key_passed = {node_key[22] & !epoch_clear, node_key[21:0]};
  assign pass_node = op_insert & insert_swap;

  assign next_load_valid = active & go_down;
  assign next_load_insert = op_insert;
  assign next_load_position = {op_position, go_right};

  for (genvar i = 0; i < ENTRIES; i++) begin : next_select
    assign next_load_select[2*i] = op_select[i] & !go_right;
    assign next_load_select[2*i+1] = op_select[i] & go_right;
  end
  assign next_load_item_valid = item_valid;
  assign next_load_item_key = pass_node ? node_key_passed : item_key_passed;
  assign next_load_item_payload = pass_node ? read_data_insert : item_payload;
  assign next_load_node_valid = go_right ? right_valid : left_valid;
  assign next_load_node_key = go_right ? right_key : left_key;

  // An insert takes one free entry below and a delete gives one back. A replace
  // leaves the counts alone. Both children's new counts are formed beside the
  // compares, so the choice only steers the write.
  assign next_free_write = active & go_down & (op_insert | !item_valid);
  assign next_free_value_left = op_insert ? left_free - 1'b1 : left_free + 1'b1;
  assign next_free_value_right = op_insert ? right_free - 1'b1 : right_free + 1'b1;

  // The payload read below is needed only when the walk goes on, but a sink
  // reads whether or not it stops so that the enable does not wait for the
  // item compares.
  assign next_read_enable = active & !LAST & (op_insert ? node_valid : 1'b1);
  assign next_read_index = {op_position, go_right};

  // Payload write, one cycle behind the key step
  logic [LEVEL-1:0] write_address_q;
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
    write_address_q <= op_position;
    write_from_child_q <= !op_insert & !sink_stop;
    write_item_q <= item_payload;
  end

  assign write_data = write_from_child_q ? child_read_data : write_item_q;

  // Payload read, data in the next cycle
  logic [LEVEL-1:0] read_address_q;
  logic             read_hit_write;

  always_ff @(posedge gated_clk) begin
    read_address_q <= read_index;
  end

  // A sink reads the child it moves up and needs only writes already made. An
  // insert compares with the node a cycle after its read, so it also takes the
  // write made in that cycle.
  assign read_hit_write = write_enable_q & (write_address_q == read_address_q);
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

    assign read_data_sink = (last_write_enable_q && last_write_address_q == read_address_q) ?
                            last_write_data_q : macro_read_data[41:0];
    assign top_payload = '0;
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

    assign read_data_sink = payload[read_address_q];

    // Current payloads of the two subheap tops, for the move into the root
    if (LEVEL == 1) begin : tops
      for (genvar s = 0; s < 2; s++) begin : top
        assign top_payload[s*42 +: 42] = (write_enable_q && write_address_q == LEVEL'(s)) ?
                                         write_data : payload[s];
      end
    end else begin : no_tops
      assign top_payload = '0;
    end
  end

endmodule
