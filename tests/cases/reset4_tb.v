// Four-state reset check of the tws block in Icarus

`timescale 1ps/1fs

module reset4_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #588.25 clk = ~clk;

  initial begin
    #2500;
    forever #5000 reg_clk = ~reg_clk;
  end

  // Inputs, every one driven from the start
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

  task fail(input [8*64-1:0] reason);
    begin
      $display("RESET4 FAIL: %0s at %0.3f ns", reason, $realtime / 1000.0);
      $finish;
    end
  endtask

  // Unknown outputs. The reduction is X for any X or Z bit.
  reg check_control = 1'b0;
  reg check_core_data = 1'b0;
  reg check_reg_data = 1'b0;
  integer checks = 0;

  task expect_known(input [8*16-1:0] name, input [63:0] value);
    begin
      checks = checks + 1;
      if ((^value) === 1'bx) begin
        $display("%0s = %h", name, value);
        fail({name, " unknown"});
      end
    end
  endtask

  always @(negedge clk) begin
    if (check_control) begin
      expect_known("ins_ready", {63'd0, ins_ready});
      expect_known("iss_valid", {63'd0, iss_valid});
      expect_known("tick_done", {63'd0, tick_done});
      expect_known("scan_out", {56'd0, scan_out});
    end
    if (check_core_data) begin
      // iss_data has no reset and counts only with iss_valid
      if (iss_valid) begin
        expect_known("iss_data", {22'd0, iss_data});
      end
      expect_known("tick_next_time", {32'd0, tick_next_time});
    end
  end

  always @(negedge reg_clk) begin
    if (check_control) begin
      expect_known("reg_ack", {63'd0, reg_ack});
    end
    if (check_reg_data) begin
      expect_known("reg_rdata", {32'd0, reg_rdata});
    end
  end

  // Register port
  task reg_access(input write, input [7:0] addr, input [31:0] data, output [31:0] read_data);
    integer cycles;
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = addr;
      reg_wdata = data;
      cycles = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
        if (cycles > 100) fail("no reg_ack");
      end
      read_data = reg_rdata;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
        if (cycles > 200) fail("reg_ack stuck high");
      end
    end
  endtask

  task expect_register(input [7:0] addr, input [31:0] value);
    reg [31:0] read_data;
    begin
      reg_access(1'b0, addr, 32'd0, read_data);
      if (read_data !== value) begin
        $display("register %h read %h, expected %h", addr, read_data, value);
        fail("wrong register value");
      end
    end
  endtask

  task write_register(input [7:0] addr, input [31:0] value);
    reg [31:0] read_data;
    begin
      reg_access(1'b1, addr, value, read_data);
    end
  endtask

  // Insert and issue
  task insert(input [23:0] net, input [1:0] value, input [21:0] delay, input [15:0] tag);
    integer cycles;
    begin
      cycles = 0;
      @(negedge clk);
      while (ins_ready !== 1'b1) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > 200) fail("ins_ready stays low");
      end
      ins_valid = 1'b1;
      ins_data = {net, value, delay, tag};
      @(negedge clk);
      ins_valid = 1'b0;
      ins_data = 64'd0;
    end
  endtask

  task expect_issue(input [41:0] payload);
    integer cycles;
    begin
      cycles = 0;
      while (iss_valid !== 1'b1) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > 200) fail("no issue");
      end
      if (iss_data !== payload) begin
        $display("iss_data %h, expected %h", iss_data, payload);
        fail("wrong issue");
      end
      @(negedge clk);
    end
  endtask

  task wait_tick_done;
    integer cycles;
    begin
      cycles = 0;
      while (tick_done !== 1'b1) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > 1000) fail("tick_done stays low");
      end
    end
  endtask

  initial begin
    // Both resets held with the clocks running
    repeat (4) @(posedge reg_clk);
    check_control = 1'b1;
    repeat (2) @(posedge reg_clk);

    // Release off the clock edges, core first
    #1300;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    check_core_data = 1'b1;
    repeat (3) @(posedge reg_clk);
    #2100;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    check_reg_data = 1'b1;
    repeat (60) @(posedge clk);

    // Registers, then the heap on
    expect_register(8'h00, 32'h3);
    expect_register(8'h08, 32'h0);
    expect_register(8'h0C, 32'h0);
    write_register(8'h00, 32'h0);
    expect_register(8'h00, 32'h0);

    // One event due now and one for the heap
    insert(24'h123456, 2'b01, 22'd0, 16'hBEEF);
    insert(24'h654321, 2'b10, 22'd300, 16'h1234);
    expect_issue({24'h123456, 2'b01, 16'hBEEF});
    wait_tick_done;
    repeat (20) @(negedge clk);
    if (tick_next_time !== 32'd300) begin
      $display("tick_next_time %h", tick_next_time);
      fail("tick_next_time is not the heap event");
    end

    // Core reset alone, with the heap holding an event
    @(negedge clk);
    rst_n = 1'b0;
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    expect_register(8'h00, 32'h3);
    expect_register(8'h0C, 32'h0);

    // Register-side reset alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    expect_register(8'h00, 32'h3);

    insert(24'h00ABCD, 2'b11, 22'd0, 16'h0042);
    expect_issue({24'h00ABCD, 2'b11, 16'h0042});
    wait_tick_done;
    repeat (50) @(negedge clk);

    $display("%0d output checks, none unknown", checks);
    $display("RESET4 PASS");
    $finish;
  end

  initial begin
    #200000000;
    fail("watchdog");
  end

endmodule
