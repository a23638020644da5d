// Event pool of eight single-port banks, their free entries and the bank choice for each insert.
// Free entries live in a bitmap per bank with a find-first encoder that tops up a two-address queue, so freeing
// never writes a bank and an insert always writes the head of its bank's queue. Each cycle we register the two
// eligible banks with the most free entries, and the next insert takes the first unless the drain, which owns
// any bank it reads and whose bank is a flop, reads it.

module tws_pool (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_read,
  input  logic [2:0]   drain_bank,
  input  logic [7:0]   drain_address,
  output logic [511:0] read_data,

  input  logic         insert_valid,
  input  logic [63:0]  insert_data,
  output logic [10:0]  head_first,
  output logic [10:0]  head_second,
  output logic         use_second,

  output logic         full,
  output logic         room,
  output logic [11:0]  count
);

  logic [255:0] free_entries [8];
  logic [255:0] refilled [8];
  logic [255:0] released [8];
  logic [255:0] freed_decode;
  logic [7:0]   first_free [8];
  logic [7:0]   bank_found;
  logic [7:0]   queue_head [8];
  logic [7:0]   queue_tail [8];
  logic [1:0]   queue_count [8];
  logic [7:0]   refill;
  logic [8:0]   free_count [8];
  logic [7:0]   spare;
  logic [7:0]   bank_has_free;
  logic [3:0]   banks_with_free;

  logic [7:0]   drain_select;
  logic [7:0]   insert_bank;
  logic [2:0]   first_bank;
  logic [2:0]   second_bank;
  logic         first_valid;
  logic         second_valid;
  logic [7:0]   first_select;
  logic [7:0]   second_select;
  logic [7:0]   first_next;
  logic [7:0]   second_next;
  logic [2:0]   first_index;
  logic [2:0]   second_index;

  logic [7:0]   freed_bank;
  logic [7:0]   freed_address;

  // Late bank choice, all from flops
  assign first_select = 8'd1 << first_bank;
  assign second_select = 8'd1 << second_bank;
  assign use_second = drain_read && drain_bank == first_bank;

  for (genvar b = 0; b < 8; b++) begin : g_select
    assign drain_select[b] = drain_read && drain_bank == 3'(b);
    assign insert_bank[b] = insert_valid && ((first_select[b] && !use_second) || (second_select[b] && use_second));
  end

  assign head_first = {first_bank, queue_head[first_bank]};
  assign head_second = {second_bank, queue_head[second_bank]};

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    tws_pool_ram u_ram (
      .clk          (clk),
      .enable       (drain_select[b] | insert_bank[b]),
      .write_enable (insert_bank[b]),
      .address      (drain_select[b] ? drain_address : queue_head[b]),
      .write_data   (insert_data),
      .read_data    (read_data[64 * b +: 64])
    );
  end

  // Entries read by the drain go back to their bank a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_bank <= '0;
    end else begin
      freed_bank <= drain_select;
    end
  end

  always_ff @(posedge clk) begin
    freed_address <= drain_address;
  end

  for (genvar a = 0; a < 256; a++) begin : g_decode
    assign freed_decode[a] = freed_address == 8'(a);
  end

  // Free bitmaps and address queues. An address leaves the bitmap when it enters the queue, and we refill a
  // queue only while it holds fewer than two, so the refill never waits on this cycle's bank choice.
  for (genvar b = 0; b < 8; b++) begin : g_free
    tws_find_first u_first_free (
      .bits  (free_entries[b]),
      .found (bank_found[b]),
      .index (first_free[b])
    );

    assign refill[b] = bank_found[b] && queue_count[b] != 2'd2;

    for (genvar a = 0; a < 256; a++) begin : g_entry
      assign refilled[b][a] = refill[b] && first_free[b] == 8'(a);
    end

    assign released[b] = freed_bank[b] ? freed_decode : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_entries[b] <= '1;
      end else begin
        free_entries[b] <= (free_entries[b] & ~refilled[b]) | released[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[b] <= 2'd0;
      end else begin
        queue_count[b] <= queue_count[b] - 2'(insert_bank[b]) + 2'(refill[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (queue_count[b] == 2'd0) begin
        queue_head[b] <= first_free[b];
      end else if (insert_bank[b]) begin
        queue_head[b] <= queue_count[b] == 2'd2 ? queue_tail[b] : first_free[b];
      end
      if (queue_count[b] == 2'd1 && !insert_bank[b]) begin
        queue_tail[b] <= first_free[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[b] <= 9'd256;
      end else begin
        free_count[b] <= free_count[b] - 9'(insert_bank[b]) + 9'(freed_bank[b]);
      end
    end

    assign bank_has_free[b] = free_count[b] != 9'd0;

    // A bank stays eligible if it still holds a free entry after this cycle's insert. Entries freed in this
    // cycle are not counted, because they only reach the queues a cycle later.
    assign spare[b] = free_count[b] > 9'd1 || (free_count[b] == 9'd1 && !insert_bank[b]);
  end

  // Candidates for the next cycle. Eligible banks rank above the others, and then by their free entries before
  // this cycle's insert, with ties to the lower bank. The free-count compares start from flops, so only the
  // eligibility bit waits for the insert. All pairs are compared side by side.
  always_comb begin
    logic [7:0] beats [8];
    logic [7:0] second_beats;

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (spare[i] != spare[j]) begin
          beats[i][j] = spare[i];
        end else if (i < j) begin
          beats[i][j] = free_count[i] >= free_count[j];
        end else begin
          beats[i][j] = free_count[i] > free_count[j];
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      first_next[i] = &beats[i];
    end

    for (int i = 0; i < 8; i++) begin
      second_beats = beats[i] | first_next;
      second_next[i] = &second_beats && !first_next[i];
    end

    first_index = 3'd0;
    second_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (first_next[i]) begin
        first_index = first_index | 3'(i);
      end
      if (second_next[i]) begin
        second_index = second_index | 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= 3'd0;
      second_bank <= 3'd1;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_bank <= first_index;
      second_bank <= second_index;
      first_valid <= |(first_next & spare);
      second_valid <= |(second_next & spare);
    end
  end

  // Insert drops unless two banks hold a free entry, and a migration needs four
  always_comb begin
    banks_with_free = 4'd0;
    for (int b = 0; b < 8; b++) begin
      banks_with_free = banks_with_free + 4'(bank_has_free[b]);
    end
  end

  assign full = !(first_valid && second_valid);
  assign room = banks_with_free >= 4'd4;

  // Entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 12'(insert_valid) - 12'(|freed_bank);
    end
  end

endmodule
