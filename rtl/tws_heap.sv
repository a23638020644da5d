// Overflow heap: a root entry over two subheaps of 127 entries (levels 1 to 7),
// with every key in flops and the payloads of the lower levels in macros.
// Each cycle at most one operation starts: an insert, a delete that moves a
// subheap top into the root, or a replace that does both. A delete or replace
// never follows an operation on the same subheap in the next cycle, so every
// step compares keys that settled a cycle earlier.

module tws_heap #(
  parameter int HEAP_FLOP_LEVELS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] now,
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

  // Every key loses its wrap bit when now crosses a multiple of 2^22. No held
  // entry is ever overdue, so a jump crosses at most one such boundary and bit
  // 22 toggles exactly then.
  logic epoch_bit_q;
  logic epoch_clear;

  always_ff @(posedge clk) begin
    epoch_bit_q <= now[22];
  end

  assign epoch_clear = now[22] ^ epoch_bit_q;

  // Connections between levels, indexed by the receiving level
  logic              load_valid [1:8];
  logic              load_insert [1:8];
  logic [7:0]        load_position [1:8];
  logic [255:0]      load_select [1:8];
  logic              load_item_valid [1:8];
  logic [22:0]       load_item_key [1:8];
  logic [41:0]       load_item_payload [1:8];
  logic              load_node_valid [1:8];
  logic [22:0]       load_node_key [1:8];
  logic              free_write [1:8];
  logic [6:0]        free_value_left [1:8];
  logic [6:0]        free_value_right [1:8];
  logic              read_enable [1:8];
  logic [7:0]        read_index [1:8];
  logic              above_active [1:8];
  logic              level_active [1:7];
  logic [255:0]      level_valid [1:8];
  logic [256*23-1:0] level_key [1:8];
  logic [255:0]      level_free [1:8];
  logic [41:0]       read_data_sink [1:8];
  logic [41:0]       read_data_insert [1:7];
  logic [2*42-1:0]   top_payload [1:7];

  assign level_valid[8] = '0;
  assign level_key[8] = '0;
  assign level_free[8] = '0;
  assign read_data_sink[8] = '0;

  for (genvar j = 1; j <= 7; j++) begin : level
    localparam int FREE_BITS = 8 - j;
    localparam int CHILD_FREE_BITS = (j < 7) ? 7 - j : 1;

    if (j > 1) begin : chain
      assign above_active[j] = level_active[j-1];
    end

    tws_heap_level #(
      .LEVEL            (j),
      .PAYLOAD_IN_MACRO (j >= HEAP_FLOP_LEVELS)
    ) u_level (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .epoch_clear            (epoch_clear),
      .above_active           (above_active[j]),
      .load_valid             (load_valid[j]),
      .load_insert            (load_insert[j]),
      .load_position          (load_position[j][j-1:0]),
      .load_select            (load_select[j][2**j-1:0]),
      .load_item_valid        (load_item_valid[j]),
      .load_item_key          (load_item_key[j]),
      .load_item_payload      (load_item_payload[j]),
      .load_node_valid        (load_node_valid[j]),
      .load_node_key          (load_node_key[j]),
      .free_write             (free_write[j]),
      .free_value_left        (free_value_left[j][FREE_BITS-1:0]),
      .free_value_right       (free_value_right[j][FREE_BITS-1:0]),
      .read_enable            (read_enable[j]),
      .read_index             (read_index[j][j-1:0]),
      .entry_valid            (level_valid[j][2**j-1:0]),
      .entry_key              (level_key[j][2**j*23-1:0]),
      .entry_free             (level_free[j][2**j*FREE_BITS-1:0]),
      .read_data_sink         (read_data_sink[j]),
      .read_data_insert       (read_data_insert[j]),
      .top_payload            (top_payload[j]),
      .active                 (level_active[j]),
      .child_valid            (level_valid[j+1][2**(j+1)-1:0]),
      .child_key              (level_key[j+1][2**(j+1)*23-1:0]),
      .child_free             (level_free[j+1][2**(j+1)*CHILD_FREE_BITS-1:0]),
      .child_read_data        (read_data_sink[j+1]),
      .next_load_valid        (load_valid[j+1]),
      .next_load_insert       (load_insert[j+1]),
      .next_load_position     (load_position[j+1][j:0]),
      .next_load_select       (load_select[j+1][2**(j+1)-1:0]),
      .next_load_item_valid   (load_item_valid[j+1]),
      .next_load_item_key     (load_item_key[j+1]),
      .next_load_item_payload (load_item_payload[j+1]),
      .next_load_node_valid   (load_node_valid[j+1]),
      .next_load_node_key     (load_node_key[j+1]),
      .next_free_write        (free_write[j+1]),
      .next_free_value_left   (free_value_left[j+1][CHILD_FREE_BITS-1:0]),
      .next_free_value_right  (free_value_right[j+1][CHILD_FREE_BITS-1:0]),
      .next_read_enable       (read_enable[j+1]),
      .next_read_index        (read_index[j+1][j:0])
    );

    assign level_valid[j][255:2**j] = '0;
    assign level_key[j][256*23-1:2**j*23] = '0;
    assign level_free[j][255:2**j*FREE_BITS] = '0;

    if (j < 7) begin : upper_bits
      assign load_position[j+1][7:j+1] = '0;
      assign load_select[j+1][255:2**(j+1)] = '0;
      assign read_index[j+1][7:j+1] = '0;
      assign free_value_left[j+1][6:CHILD_FREE_BITS] = '0;
      assign free_value_right[j+1][6:CHILD_FREE_BITS] = '0;
    end else begin : last_bits
      assign free_value_left[j+1][6:1] = '0;
      assign free_value_right[j+1][6:1] = '0;
    end
  end

  // Subheap tops
  logic [1:0]        top_near;
  logic [1:0]        top_due;
  logic [1:0]        top_room;
  logic [22:0]       top_word [2];
  logic [6:0]        top_free [2];
  logic [21:0]       top_offset [2];

  for (genvar s = 0; s < 2; s++) begin : top
    assign top_word[s] = level_key[1][s*23 +: 23];
    assign top_free[s] = level_free[1][s*7 +: 7];
    assign top_offset[s] = top_word[s][21:0] - now[21:0];
    assign top_near[s] = level_valid[1][s] & (top_offset[s][21:8] == '0);
    assign top_due[s] = level_valid[1][s] & (top_word[s][21:0] == now[21:0]);
    assign top_room[s] = top_free[s] != '0;
    assign top_key[s*22 +: 22] = top_word[s][21:0];
  end

  assign top_valid = level_valid[1][1:0];

  // Root
  logic        root_valid_q;
  logic [21:0] root_key_q;
  logic [41:0] root_payload_q;
  logic [21:0] root_offset;

  assign root_offset = root_key_q - now[21:0];
  assign root_due = root_valid_q & (root_key_q == now[21:0]);
  assign root_near = root_valid_q & (root_offset[21:8] == '0);
  assign root_valid = root_valid_q;
  assign root_entry = {root_payload_q, root_key_q};

  // Start of an operation
  logic       previous_valid_q;
  logic       previous_subheap_q;
  logic [1:0] allowed;
  logic       root_leaving;
  logic       root_free;
  logic [1:0] refill;
  logic [1:0] swap;
  logic [1:0] waiting;
  logic       refill_subheap;
  logic       swap_subheap;
  logic       insert_subheap;
  logic       top_order;

  assign allowed[0] = !(previous_valid_q & !previous_subheap_q);
  assign allowed[1] = !(previous_valid_q & previous_subheap_q);
  assign root_leaving = root_valid_q & root_take;
  assign root_free = !root_valid_q | root_take;

  // A top moves into a free root once it is due within 256 ticks. A root event
  // that is not due trades places with a top that is, and a root event beyond
  // the window trades places with a top inside it.
  assign top_order = top_word[1] < top_word[0];

  for (genvar s = 0; s < 2; s++) begin : want
    logic sink_wanted;

    assign sink_wanted = (root_free & top_near[s]) |
                         (root_valid_q & !root_take &
                          ((top_due[s] & !root_due) | (top_near[s] & !root_near)));
    assign refill[s] = root_free & top_near[s] & allowed[s];
    assign swap[s] = root_valid_q & !root_take & allowed[s] &
                     ((top_due[s] & !root_due) | (top_near[s] & !root_near));
    assign waiting[s] = sink_wanted & !allowed[s];
  end

  assign refill_subheap = (refill[0] & refill[1]) ? top_order : refill[1];

  always_comb begin
    if (swap[0] && swap[1]) begin
      swap_subheap = (top_due[1] != top_due[0]) ? top_due[1] : top_order;
    end else begin
      swap_subheap = swap[1];
    end
  end

  // Inserts go to the subheap with more free entries, but away from one whose
  // delete waits out its turn, so that inserts never starve it.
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
  logic        root_wrap;
  logic        start_insert;
  logic        start_sink;
  logic        start_subheap;
  logic        root_from_insert;
  logic        sink_item_valid;
  logic [22:0] sink_item_key;
  logic [41:0] sink_item_payload;

  // A key that is not overdue lies in the next epoch exactly when it is below
  // now, so the root needs no stored wrap bit of its own.
  assign insert_wrap = ins_entry[21:0] < now[21:0];
  assign root_wrap = root_key_q < now[21:0];

  always_comb begin
    start_insert = 1'b0;
    start_sink = 1'b0;
    root_from_insert = 1'b0;
    start_subheap = 1'b0;
    sink_item_valid = 1'b0;
    sink_item_key = {insert_wrap, ins_entry[21:0]};
    sink_item_payload = ins_entry[63:22];
    if (ins_valid) begin
      if (|refill) begin
        start_sink = 1'b1;
        start_subheap = refill_subheap;
        sink_item_valid = 1'b1;
      end else if (|top_room) begin
        start_insert = 1'b1;
        start_subheap = insert_subheap;
      end else begin
        root_from_insert = root_free;
      end
    end else if (|refill) begin
      start_sink = 1'b1;
      start_subheap = refill_subheap;
    end else if (|swap) begin
      start_sink = 1'b1;
      start_subheap = swap_subheap;
      sink_item_valid = 1'b1;
      sink_item_key = {root_wrap, root_key_q};
      sink_item_payload = root_payload_q;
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

  // Level 1 requests
  assign load_valid[1] = start_insert | start_sink;
  assign load_insert[1] = start_insert;
  assign load_position[1] = {7'd0, start_subheap};
  assign load_select[1] = {254'd0, start_subheap, !start_subheap};
  assign load_item_valid[1] = start_insert | sink_item_valid;
  assign load_item_key[1] = sink_item_key;
  assign load_item_payload[1] = sink_item_payload;
  assign load_node_valid[1] = top_valid[start_subheap];
  assign load_node_key[1] = top_word[start_subheap];
  assign free_write[1] = start_insert | (start_sink & !sink_item_valid);
  assign free_value_left[1] = start_sink ? top_free[0] + 7'd1 : top_free[0] - 7'd1;
  assign free_value_right[1] = start_sink ? top_free[1] + 7'd1 : top_free[1] - 7'd1;
  assign read_enable[1] = start_insert;
  assign read_index[1] = {7'd0, start_subheap};
  assign above_active[1] = start_insert | start_sink;

  // Root update
  logic root_clk;
  logic root_clock_enable;

  assign root_clock_enable = start_sink | root_from_insert | root_leaving | !rst_n;

  tws_clock_gate u_root_clock_gate (
    .clk         (clk),
    .enable      (root_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root_valid_q <= 1'b0;
    end else if (start_sink || root_from_insert) begin
      root_valid_q <= 1'b1;
    end else if (root_leaving) begin
      root_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge root_clk) begin
    if (start_sink) begin
      root_key_q <= top_word[start_subheap][21:0];
      root_payload_q <= top_payload[1][start_subheap*42 +: 42];
    end else if (root_from_insert) begin
      root_key_q <= ins_entry[21:0];
      root_payload_q <= ins_entry[63:22];
    end
  end

  // Status
  logic any_active;

  always_comb begin
    any_active = 1'b0;
    for (int j = 1; j <= 7; j++) begin
      any_active = any_active | level_active[j];
    end
  end

  assign full = !(|top_room) & root_valid_q & !root_take;
  assign count = 9'd254 - {2'd0, top_free[0]} - {2'd0, top_free[1]} + {8'd0, root_valid_q};
  assign busy = any_active |
                (!root_valid_q & (|top_near)) |
                (root_valid_q & (((|top_due) & !root_due) | ((|top_near) & !root_near)));

endmodule
