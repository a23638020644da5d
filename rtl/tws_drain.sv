// List drain of the current slot, and the issue buffer in front of the issue port.
// The drain takes an occupied slot when idle, loads its head into the hold registers, and then reads one event
// a cycle, the link address in the read data driving the next read in the same cycle. The next bank is always
// a flop, because each entry also carries the bank of the entry two places on. Drain events pass straight to
// the issue register when the buffer is empty, and otherwise share a four-entry buffer with heap events due now.
// The buffer is written without regard to iss_ready, which only moves the read side.

module tws_drain (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         now_occupied,
  input  logic         now_moved,
  output logic         take,

  input  logic [14:0]  head,
  input  logic [511:0] bank_data,
  output logic         read,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_address,

  input  logic         root_valid,
  input  logic         root_due,
  input  logic [41:0]  root_payload,
  output logic         root_issue,

  output logic         iss_valid,
  output logic [41:0]  iss_data,
  input  logic         iss_ready,

  output logic         busy
);

  localparam int BufferDepth = 4;

  logic         head_pending;
  logic [7:0]   data_bank;
  logic         data_pending;
  logic         next_valid;
  logic [2:0]   next_bank;
  logic         held;
  logic [7:0]   held_address;
  logic         held_after_valid;
  logic [2:0]   held_after_bank;

  logic [7:0]   address;
  logic         after_valid;
  logic [2:0]   after_bank;
  logic [41:0]  payload;
  logic         credit;
  logic         credit_next;
  logic         go;

  logic [41:0]  buffer [BufferDepth];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   buffer_count;
  logic         buffer_empty;
  logic         load;
  logic         pop;
  logic         root_credit;
  logic [2:0]   buffer_count_next;

  assign data_pending = |data_bank;

  // Link of the read issued now, from the bank read last cycle or from the hold registers. An AND-OR tree
  // over one-hot selects keeps the bank data to address path short.
  always_comb begin
    address = {8{held}} & held_address;
    after_valid = held & held_after_valid;
    after_bank = {3{held}} & held_after_bank;
    payload = '0;
    for (int b = 0; b < 8; b++) begin
      address = address | ({8{data_bank[b]}} & bank_data[64 * b + 42 +: 8]);
      after_valid = after_valid | (data_bank[b] & bank_data[64 * b + 53]);
      after_bank = after_bank | ({3{data_bank[b]}} & bank_data[64 * b + 50 +: 3]);
      payload = payload | ({42{data_bank[b]}} & bank_data[64 * b +: 42]);
    end
  end

  // The read issued now lands next cycle, and a heap event may enter the buffer in the same cycle, so the
  // drain only goes on while two places are left after the events already on their way. We register that
  // test from the next buffer count, so the drain's read enables start from flops.
  assign credit_next = buffer_count_next + 3'(go) <= 3'(BufferDepth - 2);
  assign root_credit = buffer_count + 3'(data_pending) <= 3'(BufferDepth - 1);

  assign go = next_valid && credit;
  assign read = go;
  assign read_bank = next_bank;
  assign read_address = address;

  // A slot head waits one cycle in the hold registers, as a stalled link does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= '0;
      credit <= 1'b0;
      head_pending <= 1'b0;
      next_valid <= 1'b0;
      held <= 1'b0;
    end else begin
      data_bank <= go ? (8'd1 << next_bank) : 8'd0;
      credit <= credit_next;
      head_pending <= take;
      held <= head_pending || (next_valid && !credit);
      if (head_pending) begin
        next_valid <= 1'b1;
      end else if (go) begin
        next_valid <= after_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pending) begin
      next_bank <= head[14:12];
    end else if (go) begin
      next_bank <= after_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pending) begin
      held_address <= head[11:4];
      held_after_valid <= head[3];
      held_after_bank <= head[2:0];
    end else if (next_valid && !credit) begin
      held_address <= address;
      held_after_valid <= after_valid;
      held_after_bank <= after_bank;
    end
  end

  // Take the current slot once the previous list has ended. In the cycle after the time moves, the
  // registered occupancy still belongs to the old slot, so we wait a cycle.
  assign take = now_occupied && !now_moved && !head_pending && !data_pending && !next_valid;

  // Heap events due now
  assign root_issue = root_valid && root_due && root_credit;

  // Issue register and buffer. Every drain event enters the buffer, and one that finds it empty also goes
  // straight to the issue register, leaving its copy behind as already read. Events of one tick leave in any
  // order, so this passing is allowed, and it keeps iss_ready away from the buffer's write enables. The root
  // payload is written to the next free place whenever there is one, and only counts when it is issued, so no
  // heap flag reaches the write enables either.
  assign load = !iss_valid || iss_ready;
  assign buffer_empty = buffer_count == 3'd0;
  assign pop = load && (!buffer_empty || data_pending);

  always_ff @(posedge clk) begin
    if (data_pending) begin
      buffer[write_pointer] <= payload;
    end
    if (root_credit) begin
      buffer[write_pointer + 2'(data_pending)] <= root_payload;
    end
  end

  assign buffer_count_next = buffer_count + 3'(data_pending) + 3'(root_issue) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(data_pending) + 2'(root_issue);
      read_pointer <= read_pointer + 2'(pop);
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else if (load) begin
      iss_valid <= !buffer_empty || data_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      iss_data <= buffer_empty ? payload : buffer[read_pointer];
    end
  end

  assign busy = head_pending || data_pending || next_valid || !buffer_empty || iss_valid;

endmodule
