// Slot head table, two register-file copies with equal contents, one read by the insert pipeline and one by
// the drain. Each 16-bit field holds a slot's head entry and the bank of the entry after it, four to a word, so
// an insert writes back the word it read in its second cycle with one field replaced, forwarding the word
// written by the insert just ahead. The drain reads in the cycle it takes a slot, so a write in that cycle
// comes after the take, and the old data that the register file returns is what we want.

module tws_heads (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        insert_read,
  input  logic [7:0]  insert_read_slot,

  input  logic        insert_write,
  input  logic [7:0]  insert_write_slot,
  input  logic [10:0] head_first,
  input  logic [10:0] head_second,
  input  logic        use_second,
  input  logic        linked,
  output logic [14:0] insert_old_head,

  input  logic        drain_read,
  input  logic [7:0]  drain_read_slot,
  output logic [14:0] drain_head
);

  logic [63:0] insert_read_data;
  logic [63:0] drain_read_data;
  logic        forward;
  logic [63:0] written_word;
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic [10:0] new_head;
  logic [1:0]  drain_field;

  // Write of the previous cycle's word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= insert_read && insert_write && insert_read_slot[7:2] == insert_write_slot[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (insert_write) begin
      written_word <= new_word;
    end
  end

  // Read-modify-write of the insert's word
  assign old_word = forward ? written_word : insert_read_data;
  assign insert_old_head = old_word[16 * insert_write_slot[1:0] +: 15];
  assign new_head = use_second ? head_second : head_first;

  // The new entry heads the list, and the old head, if the slot held one, comes after it. The field is picked
  // by a loop of constant slices, since a variable slice on the left becomes a negative-offset shift in the
  // netlist that Yosys writes, which Verilator reads as zero.
  always_comb begin
    new_word = old_word;
    for (int field = 0; field < 4; field++) begin
      if (insert_write_slot[1:0] == 2'(field)) begin
        new_word[16 * field +: 16] = {1'b0, new_head, linked, insert_old_head[14:12]};
      end
    end
  end

  tws_rf64 u_insert_copy (
    .clk           (clk),
    .read_enable   (insert_read),
    .read_address  (insert_read_slot[7:2]),
    .read_data     (insert_read_data),
    .write_enable  (insert_write),
    .write_address (insert_write_slot[7:2]),
    .write_data    (new_word)
  );

  tws_rf64 u_drain_copy (
    .clk           (clk),
    .read_enable   (drain_read),
    .read_address  (drain_read_slot[7:2]),
    .read_data     (drain_read_data),
    .write_enable  (insert_write),
    .write_address (insert_write_slot[7:2]),
    .write_data    (new_word)
  );

  // Drain head
  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_field <= drain_read_slot[1:0];
    end
  end

  assign drain_head = drain_read_data[16 * drain_field +: 15];

endmodule
