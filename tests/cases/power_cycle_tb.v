// Four-state power cycle of the heap on a tws netlist in Icarus

`timescale 1ps/1fs

module power_cycle_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #588.25 clk = ~clk;

  initial begin
    #2500;
    forever #5000 reg_clk = ~reg_clk;
  end

  reg         rst_n = 1'b0;
  reg         reg_rst_n = 1'b0;
  reg         ins_valid = 1'b0;
  reg  [63:0] ins_data = 64'd0;
  reg         iss_ready = 1'b1;
  reg         tick_advance = 1'b0;
  reg  [31:0] tick_advance_to = 32'd0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [31:0] reg_wdata = 32'd0;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;

  wire        ins_ready;
  wire        iss_valid;
  wire [41:0] iss_data;
  wire        tick_done;
  wire [31:0] tick_next_time;
  wire [31:0] reg_rdata;
  wire        reg_ack;
  wire [7:0]  scan_out;

  tws dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_data        (ins_data),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_data        (iss_data),
    .tick_done       (tick_done),
    .tick_next_time  (tick_next_time),
    .tick_advance    (tick_advance),
    .tick_advance_to (tick_advance_to),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  localparam [7:0] CTRL = 8'h00;
  localparam [7:0] STATUS = 8'h04;
  localparam [7:0] DROP_COUNT = 8'h08;
  localparam [7:0] HEAP_COUNT = 8'h14;

  localparam integer PENDING = 1;
  localparam integer ISSUED = 2;
  localparam integer DROPPED = 3;
  localparam integer LOST = 4;

  localparam integer EVENTS = 4096;

  string  phase = "reset";
  integer cycle = 0;

  task fail(input string reason);
    begin
      $display("cycle %0d, %0.3f ns, phase %0s", cycle, $realtime / 1000.0, phase);
      $display("POWER CYCLE FAIL %0s", reason);
      $finish;
    end
  endtask

  integer unknown_state = 0;

  task state_unknown(input string name);
    begin
      unknown_state = unknown_state + 1;
      if (unknown_state <= 8) begin
        $display("always-on %0s is unknown", name);
      end
    end
  endtask

  task heap_not_unknown(input string name);
    begin
      $display("%0s is known while the heap supply is off", name);
      fail("heap output or flop not unknown while isolated");
    end
  endtask

  integer settled_flops = 0;

  task flop_settled(input string name);
    begin
      settled_flops = settled_flops + 1;
      if (settled_flops <= 8) begin
        $display("always-on flop %0s unknown after reset, given a known value", name);
      end
    end
  endtask

  `include "power_cycle_probes.vh"

  // Scoreboard, indexed by tag
  reg [31:0] due_of [0:EVENTS-1];
  reg [41:0] payload_of [0:EVENTS-1];
  reg        heap_of [0:EVENTS-1];
  integer    state_of [0:EVENTS-1];

  integer events = 0;
  integer issued = 0;
  integer drops = 0;
  integer lost = 0;
  integer advances = 0;
  reg [31:0] model_now = 32'd0;
  reg        model_heap_on = 1'b0;

  // Traffic settings, changed by the sequence below
  integer rounds_left = 0;
  integer burst_left = 0;
  integer heap_percent = 0;
  integer far_percent = 0;
  reg        advancing = 1'b0;
  reg [31:0] advance_limit = 32'hFFFF_FFFF;
  reg        at_barrier = 1'b0;
  reg        check_outputs = 1'b0;
  reg        check_state = 1'b0;
  reg        check_next_time = 1'b1;

  // Core-side state of the evaluator and time controller
  integer last_insert_cycle = -100;
  reg     done_before_1 = 1'b0;
  reg     done_before_2 = 1'b0;
  reg     advanced_before = 1'b0;

  integer seed = 1;

  task expect_known(input string name, input [63:0] value);
    begin
      if ((^value) === 1'bx) begin
        $display("%0s = %h", name, value);
        fail({name, " unknown"});
      end
    end
  endtask

  function automatic [31:0] min_pending_due();
    integer tag;
    begin
      min_pending_due = 32'hFFFF_FFFF;
      for (tag = 0; tag < events; tag = tag + 1) begin
        if (state_of[tag] == PENDING && due_of[tag] < min_pending_due) begin
          min_pending_due = due_of[tag];
        end
      end
    end
  endfunction

  function automatic integer heap_held();
    integer tag;
    begin
      heap_held = 0;
      for (tag = 0; tag < events; tag = tag + 1) begin
        if (state_of[tag] == PENDING && heap_of[tag] && due_of[tag] - model_now >= 256) begin
          heap_held = heap_held + 1;
        end
      end
    end
  endfunction

  reg [21:0] next_delay = 22'd0;

  // Wheel delays stay small so that ticks lie close together
  function automatic [21:0] pick_delay();
    integer draw;
    begin
      draw = $unsigned($random(seed)) % 100;
      if (next_delay != 22'd0) begin
        pick_delay = next_delay;
        next_delay = 22'd0;
      end else if (draw < far_percent) begin
        pick_delay = 22'd4000 + ($unsigned($random(seed)) % 1000);
      end else if (draw < far_percent + heap_percent) begin
        pick_delay = 22'd256 + ($unsigned($random(seed)) % 700);
      end else if (draw < 90) begin
        pick_delay = $unsigned($random(seed)) % 48;
      end else begin
        pick_delay = $unsigned($random(seed)) % 256;
      end
    end
  endfunction

  task offer_insert(input [21:0] delay);
    reg [23:0] net;
    reg [1:0]  value;
    reg [15:0] tag;
    begin
      if (events >= EVENTS) fail("scoreboard full");
      if (ins_ready !== 1'b1) fail("ins_ready low outside reset");
      net = $unsigned($random(seed));
      value = $random(seed);
      tag = events;
      ins_valid = 1'b1;
      ins_data = {net, value, delay, tag};
      due_of[tag] = model_now + delay;
      payload_of[tag] = {net, value, tag};
      heap_of[tag] = delay >= 22'd256;
      if (delay >= 22'd256 && !model_heap_on) begin
        state_of[tag] = DROPPED;
        drops = drops + 1;
      end else begin
        state_of[tag] = PENDING;
      end
      events = events + 1;
      last_insert_cycle = cycle;
    end
  endtask

  task take_issue(input [41:0] data);
    integer tag;
    begin
      tag = data[15:0];
      if (tag >= events) fail("issue of an event never inserted");
      if (state_of[tag] == LOST) begin
        $display("tag %0d due %0d held in the heap at power-down", tag, due_of[tag]);
        fail("heap event lost at power-down was issued");
      end
      if (state_of[tag] == DROPPED) fail("dropped event issued");
      if (state_of[tag] == ISSUED) fail("event issued twice");
      if (data !== payload_of[tag]) begin
        $display("iss_data %h, expected %h", data, payload_of[tag]);
        fail("wrong payload");
      end
      if (due_of[tag] != model_now) begin
        $display("tag %0d due %0d issued at time %0d", tag, due_of[tag], model_now);
        fail("event issued outside its tick");
      end
      state_of[tag] = ISSUED;
      issued = issued + 1;
    end
  endtask

  event cycle_done;

  task begin_phase(input string name);
    begin
      phase = name;
      $display("cycle %0d, time %0d: %0s", cycle, model_now, name);
    end
  endtask

  // Core side: output checks, issue stream, evaluator and time controller
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (check_outputs) begin
      expect_known("ins_ready", {63'd0, ins_ready});
      expect_known("iss_valid", {63'd0, iss_valid});
      expect_known("tick_done", {63'd0, tick_done});
      expect_known("tick_next_time", {32'd0, tick_next_time});
      if (iss_valid) begin
        expect_known("iss_data", {22'd0, iss_data});
      end
    end
    // A chain's last flop drives its scan_out in every mode, and it may be one that no reset loads, so we
    // check scan_out with the always-on flops, once those hold a known value
    if (check_state) begin
      expect_known("scan_out", {56'd0, scan_out});
      always_on_state_check;
      if (unknown_state > 0) fail("always-on flop or macro pin unknown");
    end

    // The evaluator takes seven events in eight
    iss_ready = ($unsigned($random(seed)) % 8) != 0;
    if (iss_valid === 1'b1 && iss_ready) begin
      take_issue(iss_data);
    end

    ins_valid = 1'b0;
    ins_data = 64'd0;
    tick_advance = 1'b0;
    at_barrier = 1'b0;

    // The barrier rule, with tick_done also high at the advance edge itself
    if (burst_left == 0 && done_before_2 && done_before_1 && tick_done === 1'b1 && !advanced_before &&
        cycle - last_insert_cycle >= 4) begin
      if (check_next_time && tick_next_time !== min_pending_due()) begin
        $display("tick_next_time %h, earliest held due time %h, now %0d", tick_next_time, min_pending_due(),
                 model_now);
        fail("tick_next_time does not match the events held");
      end
      at_barrier = 1'b1;
      if (advancing && tick_next_time != 32'hFFFF_FFFF && tick_next_time < advance_limit) begin
        tick_advance = 1'b1;
        tick_advance_to = tick_next_time;
        model_now = tick_next_time;
        advances = advances + 1;
      end
      if (rounds_left > 0) begin
        rounds_left = rounds_left - 1;
        burst_left = 1 + $unsigned($random(seed)) % 5;
      end
    end else if (burst_left > 0 && ($unsigned($random(seed)) % 4) != 0) begin
      offer_insert(pick_delay());
      burst_left = burst_left - 1;
    end

    done_before_2 = done_before_1;
    done_before_1 = tick_done === 1'b1;
    advanced_before = tick_advance;
    -> cycle_done;
  end

  // Register-side outputs
  always @(negedge reg_clk) begin
    if (check_outputs) begin
      expect_known("reg_ack", {63'd0, reg_ack});
      expect_known("reg_rdata", {32'd0, reg_rdata});
    end
  end

  // Register port, driven 1 ns after the reg_clk edge
  task reg_access(input write, input [7:0] address, input [31:0] data, output [31:0] read_data);
    integer cycles;
    begin
      @(posedge reg_clk);
      #1000;
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      cycles = 0;
      while (reg_ack !== 1'b1) begin
        @(posedge reg_clk);
        #1000;
        cycles = cycles + 1;
        if (cycles > 40) fail("no reg_ack");
      end
      read_data = reg_rdata;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(posedge reg_clk);
        #1000;
        cycles = cycles + 1;
        if (cycles > 80) fail("reg_ack stays high");
      end
      reg_we = 1'b0;
      reg_addr = 8'd0;
      reg_wdata = 32'd0;
    end
  endtask

  task write_register(input [7:0] address, input [31:0] value);
    reg [31:0] read_data;
    begin
      reg_access(1'b1, address, value, read_data);
    end
  endtask

  task expect_register(input [7:0] address, input [31:0] value, input string name);
    reg [31:0] read_data;
    begin
      reg_access(1'b0, address, 32'd0, read_data);
      if (read_data !== value) begin
        $display("%0s read %h, expected %h", name, read_data, value);
        fail({name, " wrong"});
      end
    end
  endtask

  // Wait for a barrier at which the evaluator is idle and time stays. The sequence waits on the core
  // side's own event, not on the clock edge, so that it reads this cycle's decisions.
  task wait_quiet_barrier(input integer limit);
    integer cycles;
    begin
      cycles = 0;
      @(cycle_done);
      while (!(at_barrier && !tick_advance && rounds_left == 0 && burst_left == 0)) begin
        @(cycle_done);
        cycles = cycles + 1;
        if (cycles > limit) fail("no barrier");
      end
    end
  endtask

  // Advance through every held event below the limit
  task drain(input [31:0] limit);
    begin
      advance_limit = limit;
      advancing = 1'b1;
      wait_quiet_barrier(40000);
      advancing = 1'b0;
    end
  endtask

  task traffic(input integer rounds, input integer heap, input integer far);
    integer cycles;
    begin
      heap_percent = heap;
      far_percent = far;
      advance_limit = 32'hFFFF_FFFF;
      advancing = 1'b1;
      @(cycle_done);
      rounds_left = rounds;
      cycles = 0;
      while (rounds_left > 0 || burst_left > 0) begin
        @(cycle_done);
        cycles = cycles + 1;
        if (cycles > 40000) fail("traffic stalls");
      end
      advancing = 1'b0;
      wait_quiet_barrier(1000);
    end
  endtask

  // The supply comes on and the heap drives its outputs again, from arbitrary state. The forces on the
  // output nets also reach the heap's own loads, so they go first.
  task power_up;
    begin
      heap_outputs_release;
      heap_supply_on;
      repeat (4) @(negedge clk);
      heap_supply_settled;
      repeat (8) @(negedge clk);
      write_register(CTRL, 32'h1);
      write_register(CTRL, 32'h0);
      model_heap_on = 1'b1;
      expect_register(CTRL, 32'h0, "CTRL after power-up");
      expect_register(HEAP_COUNT, 32'd0, "HEAP_COUNT after power-up");
    end
  endtask

  integer tag;
  integer held_before;
  integer isolated_drops;
  reg [31:0] last_lost_due;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #1;
    always_on_macros_fill;
    heap_outputs_unknown;
    heap_supply_off;

    // Both resets, released off the clock edges
    repeat (6) @(posedge reg_clk);
    #1300;
    rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #2100;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    check_outputs = 1'b1;
    repeat (20) @(negedge clk);
    expect_register(CTRL, 32'h3, "CTRL after reset");

    // Flops that no reset has loaded hold an unknown value here, which silicon never does. We give each
    // a known value through its D pin for one clock edge, so that any unknown seen later has come from
    // the heap.
    always_on_flops_settle;
    #12000;
    always_on_flops_release;
    repeat (4) @(negedge clk);
    check_state = 1'b1;

    // First power-up, the heap supply being off since time zero
    begin_phase("first power-up");
    power_up;
    wait_quiet_barrier(1000);

    // Wheel and heap traffic, with events far out that stay in the heap
    begin_phase("heap on");
    traffic(40, 25, 10);
    drain(model_now + 1300);
    held_before = heap_held();
    if (held_before == 0) fail("no event held in the heap before power-down");
    expect_register(HEAP_COUNT, held_before, "HEAP_COUNT before power-down");
    expect_register(STATUS, 32'h0, "STATUS before power-down");
    expect_register(DROP_COUNT, 32'h0, "DROP_COUNT before power-down");

    // Power-down at a barrier. Outputs go unknown once HEAP_ISO holds, and state once the supply is off.
    begin_phase("power-down");
    model_heap_on = 1'b0;
    check_next_time = 1'b0;
    write_register(CTRL, 32'h1);
    last_lost_due = 32'd0;
    for (tag = 0; tag < events; tag = tag + 1) begin
      if (state_of[tag] == PENDING && heap_of[tag] && due_of[tag] - model_now >= 256) begin
        state_of[tag] = LOST;
        lost = lost + 1;
        if (due_of[tag] > last_lost_due) last_lost_due = due_of[tag];
      end
    end
    check_next_time = 1'b1;
    heap_outputs_unknown;
    #1;
    heap_outputs_check_unknown;
    write_register(CTRL, 32'h3);
    heap_supply_off;
    repeat (2) @(negedge clk);
    heap_state_check_unknown;
    expect_register(HEAP_COUNT, 32'd0, "HEAP_COUNT while isolated");

    // Wheel traffic goes on, long delays are dropped
    begin_phase("isolated");
    traffic(40, 20, 5);
    drain(32'hFFFF_FFFF);
    expect_register(DROP_COUNT, drops, "DROP_COUNT while isolated");
    if (drops == 0) fail("no long-delay insert while isolated");
    expect_register(STATUS, 32'h4, "STATUS while isolated");
    expect_register(HEAP_COUNT, 32'd0, "HEAP_COUNT while isolated");
    write_register(STATUS, 32'h7F);
    write_register(DROP_COUNT, 32'h0);
    expect_register(STATUS, 32'h0, "STATUS after clearing");
    isolated_drops = drops;
    drops = 0;

    begin_phase("power-up");
    power_up;

    // New heap events are stored and issued in their ticks, and time passes every lost one
    begin_phase("heap on again");
    traffic(40, 30, 10);
    if (last_lost_due >= model_now) next_delay = last_lost_due + 1 - model_now;
    traffic(1, 30, 0);
    held_before = heap_held();
    if (held_before == 0) fail("no event stored in the heap after power-up");
    expect_register(HEAP_COUNT, held_before, "HEAP_COUNT after power-up traffic");
    drain(32'hFFFF_FFFF);
    expect_register(HEAP_COUNT, 32'd0, "HEAP_COUNT at the end");
    expect_register(STATUS, 32'h0, "STATUS at the end");
    expect_register(DROP_COUNT, 32'h0, "DROP_COUNT at the end");

    for (tag = 0; tag < events; tag = tag + 1) begin
      if (state_of[tag] == PENDING) begin
        $display("tag %0d due %0d never issued", tag, due_of[tag]);
        fail("stored event never issued");
      end
      if (state_of[tag] == LOST && due_of[tag] >= model_now) fail("time did not pass every lost event");
    end

    $display("%0d events, %0d issued, %0d dropped while isolated, %0d lost at power-down, %0d advances, now %0d",
             events, issued, isolated_drops, lost, advances, model_now);
    $display("%0d cycles, %0d always-on flops checked every cycle (%0d given a known value after reset)",
             cycle, ALWAYS_ON_FLOPS, settled_flops);
    $display("%0d heap output bits forced unknown, %0d heap flops and %0d heap macros unknown while the supply is off",
             HEAP_OUTPUT_BITS, HEAP_FLOPS, HEAP_MACROS);
    $display("POWER CYCLE PASS");
    $finish;
  end

  initial begin
    #50000000;
    fail("watchdog");
  end

endmodule
