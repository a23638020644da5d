// Control and status registers of the core domain.
// The crossing presents one access strobe per request and takes the read data in the same cycle, so the read
// is a plain multiplexer over flops and inputs. Status bits and the drop counter are set by one-cycle pulses
// from the core units, and a pulse always wins over a clearing write in the same cycle so no event goes unseen.

module tws_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,

  input  logic [6:0]  status_set,
  input  logic        drop,
  input  logic [31:0] now,
  input  logic [11:0] pool_count,
  input  logic [8:0]  heap_count,

  output logic        heap_iso,
  output logic        heap_reset
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h02;
  localparam logic [5:0] ADDR_NOW = 6'h03;
  localparam logic [5:0] ADDR_POOL_COUNT = 6'h04;
  localparam logic [5:0] ADDR_HEAP_COUNT = 6'h05;

  logic [5:0]  word;
  logic        write;
  logic [6:0]  status;
  logic [31:0] drop_count;

  assign word = acc_addr[7:2];
  assign write = acc_valid & acc_we;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heap_iso <= 1'b1;
      heap_reset <= 1'b1;
    end else if (write && word == ADDR_CTRL) begin
      heap_iso <= acc_wdata[0];
      heap_reset <= acc_wdata[1];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write && word == ADDR_STATUS) begin
      status <= (status & ~acc_wdata[6:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // DROP_COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write && word == ADDR_DROP_COUNT) begin
      drop_count <= {31'd0, drop};
    end else if (drop && drop_count != '1) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // Read
  always_comb begin
    case (word)
      ADDR_CTRL:       acc_rdata = {30'd0, heap_reset, heap_iso};
      ADDR_STATUS:     acc_rdata = {25'd0, status};
      ADDR_DROP_COUNT: acc_rdata = drop_count;
      ADDR_NOW:        acc_rdata = now;
      ADDR_POOL_COUNT: acc_rdata = {20'd0, pool_count};
      ADDR_HEAP_COUNT: acc_rdata = {23'd0, heap_count};
      default:         acc_rdata = '0;
    endcase
  end

endmodule
