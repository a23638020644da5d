// Event pool of eight single-port banks, their free entries and the bank choice for each insert.
// Free entries live in a bitmap per bank with a find-first encoder that tops up a two-address queue, so freeing
// never writes a bank and an insert always writes the head of its bank's queue. Each cycle we register the two
// eligible banks with the most free entries, and the next insert takes the first unless the drain, which owns
// any bank it reads and whose bank is a flop, reads it. The ranking is worked out for each place this cycle's
// insert can go, and the insert picks among the results at the end of the cycle.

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
  logic [7:0]   spare_untouched;
  logic [7:0]   spare_written;
  logic [7:0]   spare_if_first;
  logic [7:0]   spare_if_second;
  logic [63:0]  larger;
  logic [18:0]  rank_none;
  logic [18:0]  rank_first;
  logic [18:0]  rank_second;
  logic [18:0]  rank_chosen;

  logic [7:0]   drain_select;
  logic [7:0]   insert_bank;
  logic [2:0]   first_bank;
  logic [2:0]   second_bank;
  logic         first_valid;
  logic         second_valid;
  logic [7:0]   first_select;
  logic [7:0]   second_select;
  logic [7:0]   first_address;
  logic [7:0]   second_address;

  logic [7:0]   freed_bank;
  logic [7:0]   freed_address;

  // Late bank choice, all from flops. The candidates are kept one-hot, and their numbers are encoded from that.
  for (genvar b = 0; b < 8; b++) begin : g_select
    assign drain_select[b] = drain_read && drain_bank == 3'(b);
    assign insert_bank[b] = insert_valid && (use_second ? second_select[b] : first_select[b]);
  end

  assign use_second = drain_read && first_select[drain_bank];

  always_comb begin
    first_bank = 3'd0;
    second_bank = 3'd0;
    first_address = 8'd0;
    second_address = 8'd0;
    for (int b = 0; b < 8; b++) begin
      if (first_select[b]) begin
        first_bank = first_bank | 3'(b);
      end
      if (second_select[b]) begin
        second_bank = second_bank | 3'(b);
      end
      first_address = first_address | ({8{first_select[b]}} & queue_head[b]);
      second_address = second_address | ({8{second_select[b]}} & queue_head[b]);
    end
  end

  assign head_first = {first_bank, first_address};
  assign head_second = {second_bank, second_address};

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
      // The tail only counts once the queue holds two, so it is loaded without waiting for the insert
      if (queue_count[b] == 2'd1) begin
        queue_tail[b] <= first_free[b];
      end
    end

    // The insert decides late, so it only picks between counts worked out from the flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[b] <= 9'd256;
      end else if (insert_bank[b] && !freed_bank[b]) begin
        free_count[b] <= free_count[b] - 9'd1;
      end else if (!insert_bank[b] && freed_bank[b]) begin
        free_count[b] <= free_count[b] + 9'd1;
      end
    end

    // A bank stays eligible if it still holds a free entry after this cycle's insert. Entries freed in this
    // cycle are not counted, because they only reach the queues a cycle later.
    assign spare_untouched[b] = free_count[b] != 9'd0;
    assign spare_written[b] = free_count[b] > 9'd1;
  end

  assign spare_if_first = (first_select & spare_written) | (~first_select & spare_untouched);
  assign spare_if_second = (second_select & spare_written) | (~second_select & spare_untouched);

  // Candidates for the next cycle. Eligible banks rank above the others, and then by their free entries before
  // this cycle's insert, with ties to the lower bank. All pairs are compared side by side.
  for (genvar i = 0; i < 8; i++) begin : g_larger
    for (genvar j = 0; j < 8; j++) begin : g_pair
      if (i < j) begin : g_lower
        assign larger[8 * i + j] = free_count[i] >= free_count[j];
      end else begin : g_upper
        assign larger[8 * i + j] = free_count[i] > free_count[j];
      end
    end
  end

  assign rank_none = rank(spare_untouched, freed_bank, larger);
  assign rank_first = rank(spare_if_first, freed_bank, larger);
  assign rank_second = rank(spare_if_second, freed_bank, larger);

  always_comb begin
    if (!insert_valid) begin
      rank_chosen = rank_none;
    end else if (use_second) begin
      rank_chosen = rank_second;
    end else begin
      rank_chosen = rank_first;
    end
  end

  // Room for a migration is registered from the banks that will hold a free entry next cycle, so the heap root
  // decision starts from flops. Entries freed in this cycle count here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_select <= 8'd1;
      second_select <= 8'd2;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      first_select <= rank_chosen[7:0];
      second_select <= rank_chosen[15:8];
      first_valid <= rank_chosen[16];
      second_valid <= rank_chosen[17];
      room <= rank_chosen[18];
    end
  end

  // Insert drops unless two banks hold a free entry, and a migration needs four
  assign full = !(first_valid && second_valid);

  // Entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 12'(insert_valid) - 12'(|freed_bank);
    end
  end

  // Ranking for one placement of this cycle's insert: {room, second valid, first valid, second bank, first bank},
  // the banks one-hot
  function automatic logic [18:0] rank(logic [7:0] spare, logic [7:0] freed, logic [63:0] larger_count);
    logic [63:0] beats;
    logic [7:0]  first;
    logic [7:0]  second;
    logic [3:0]  banks;

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          beats[8 * i + j] = 1'b1;
        end else if (spare[i] != spare[j]) begin
          beats[8 * i + j] = spare[i];
        end else begin
          beats[8 * i + j] = larger_count[8 * i + j];
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      first[i] = &beats[8 * i +: 8];
    end

    for (int i = 0; i < 8; i++) begin
      second[i] = &(beats[8 * i +: 8] | first) && !first[i];
    end

    banks = 4'd0;
    for (int i = 0; i < 8; i++) begin
      banks = banks + 4'(spare[i] | freed[i]);
    end

    rank = {banks >= 4'd4, |(second & spare), |(first & spare), second, first};
  endfunction

endmodule
