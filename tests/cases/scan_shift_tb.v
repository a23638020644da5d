// Scan shift through every chain of a tws netlist

`timescale 1ps/1ps

module scan_shift_tb;

  parameter integer PATTERN = 512;

  `include "scan_shift_chains.vh"

  localparam integer CHAINS = 8;
  localparam integer CYCLES = LONGEST + PATTERN;
  localparam integer HALF_PERIOD = 5000;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  // Shift mode. Resets are synchronous through the flops' D path, which scan_en deselects, and we hold them
  // released as in capture.
  reg         rst_n = 1'b1;
  reg         reg_rst_n = 1'b1;
  reg         scan_en = 1'b1;
  reg         scan_mode = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  reg         ins_valid = 1'b0;
  reg  [63:0] ins_data = 64'd0;
  reg         iss_ready = 1'b0;
  reg         tick_advance = 1'b0;
  reg  [31:0] tick_advance_to = 32'd0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [31:0] reg_wdata = 32'd0;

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

  // Both clocks at 100 MHz, reg_clk a quarter period behind. Each stops low after its last rising edge, so
  // the flops hold still for the final check.
  initial begin
    repeat (2 * CYCLES) #HALF_PERIOD clk = ~clk;
  end

  initial begin
    #(HALF_PERIOD / 2);
    repeat (2 * CYCLES) #HALF_PERIOD reg_clk = ~reg_clk;
  end

  // Bits sent into each chain, by the rising edge that takes them
  reg     sent [0:CHAINS*CYCLES-1];
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer misplaced [0:CHAINS-1];
  integer seed = 1;

  function automatic integer chain_length(input integer chain);
    begin
      chain_length = CHAIN_LENGTHS[32 * chain +: 32];
    end
  endfunction

  // Check the scan_out bit of the last rising edge, then drive the bit for the next one. A chain of L flops
  // returns bit n at edge n + L, inverted when L is odd, since every flop passes on its QN.
  task automatic shift_step(input integer domain, input integer edges);
    integer chain;
    integer length;
    reg     expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (ON_REG_CLK[chain] == domain) begin
          length = chain_length(chain);
          if (edges >= length) begin
            expected = sent[chain * CYCLES + edges - length] ^ length[0];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
              unknown[chain] = unknown[chain] + 1;
              if (unknown[chain] + wrong[chain] <= 4) begin
                $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
              end
            end else if (scan_out[chain] !== expected) begin
              wrong[chain] = wrong[chain] + 1;
              if (unknown[chain] + wrong[chain] <= 4) begin
                $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
              end
            end
          end
          if (edges < CYCLES) begin
            sent[chain * CYCLES + edges] = $random(seed);
            scan_in[chain] = sent[chain * CYCLES + edges];
          end
        end
      end
    end
  endtask

  // After the last edge the flop at position p, counted from scan_in, holds the bit sent p edges before the
  // end, inverted p times
  task automatic flop_check(input integer chain, input integer position, input value);
    reg expected;
    begin
      expected = sent[chain * CYCLES + CYCLES - position] ^ position[0];
      if (value !== expected) begin
        misplaced[chain] = misplaced[chain] + 1;
        if (misplaced[chain] <= 4) begin
          $display("chain %0d position %0d: QN %b, expected %b", chain, position, value, expected);
        end
      end
    end
  endtask

  integer core_edges = 0;
  integer register_edges = 0;

  always @(negedge clk) begin
    core_edges = core_edges + 1;
    shift_step(0, core_edges);
    if (core_edges % 500 == 0) begin
      $display("shift edge %0d of %0d", core_edges, CYCLES);
      $fflush;
    end
  end

  always @(negedge reg_clk) begin
    register_edges = register_edges + 1;
    shift_step(1, register_edges);
  end

  integer chain;
  integer failed = 0;
  reg     passed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("%0d flops on %0d chains, longest %0d, %0d shift cycles, seed %0d", FLOPS, CHAINS, LONGEST, CYCLES,
             seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      misplaced[chain] = 0;
      sent[chain * CYCLES] = $random(seed);
      scan_in[chain] = sent[chain * CYCLES];
    end

    wait (core_edges == CYCLES && register_edges == CYCLES);
    #(HALF_PERIOD);
    chain_order_check;

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      passed = checked[chain] == CYCLES - chain_length(chain) + 1 && wrong[chain] == 0 && unknown[chain] == 0 &&
               misplaced[chain] == 0;
      if (!passed) failed = failed + 1;
      $display("chain %0d %0s length %0d: %0d bits checked, %0d wrong, %0d unknown, %0d flops out of order, %0s",
               chain, ON_REG_CLK[chain] ? "reg_clk" : "clk", chain_length(chain), checked[chain], wrong[chain],
               unknown[chain], misplaced[chain], passed ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", failed);
    end
    $finish;
  end

  initial begin
    #((CYCLES + 100) * 2 * HALF_PERIOD);
    $display("SCAN SHIFT FAIL watchdog at edge %0d of clk and %0d of reg_clk", core_edges, register_edges);
    $finish;
  end

endmodule
