// Register port crossing between reg_clk and the core clock, a four-phase level handshake in both directions.
// The reg_clk side registers the port, holds address and data while it forwards one request level, and
// answers reg_ack once the core's acknowledge comes back, with the read data the core held for it. The core
// side turns each new request into a one-cycle access and keeps its acknowledge high until the request falls.
// Each side returns to idle in its own reset, and a new request is only forwarded once the core's acknowledge
// is seen low, so a reset on one side never shows the other side a transfer that did not happen.

module tws_reg_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_n_pin,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    DONE,
    WAIT_ACK_LOW
  } request_state_t;

  request_state_t state;

  logic        request_port;
  logic        we_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        request_level;
  logic        ack_port;
  logic        ack_seen;

  logic        request_seen;
  logic        ack_level;
  logic [31:0] rdata_held;

  // Port flops
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_port <= 1'b0;
    end else begin
      request_port <= reg_req;
    end
  end

  // Address and data are taken with the first cycle of a request and then held until the core is done with them
  always_ff @(posedge reg_clk) begin
    if (!request_port && !request_level) begin
      we_held <= reg_we;
      addr_held <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  // The acknowledge synchronizer resets high, so after a reg_clk reset we wait to see the core idle
  tws_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // Request state machine
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      ack_port <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_port && !ack_seen) begin
            state <= WAIT_ACK;
            request_level <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            state <= DONE;
            request_level <= 1'b0;
            ack_port <= 1'b1;
          end
        end
        DONE: begin
          if (!request_port) begin
            state <= WAIT_ACK_LOW;
            ack_port <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data capture
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (state == WAIT_ACK && ack_seen) begin
      reg_rdata <= rdata_held;
    end
  end

  assign reg_ack = ack_port & reg_rst_n_pin;

  // Core side
  // A request still forwarded when the core leaves reset is performed then. rst_n must stay low for at least
  // four reg_clk periods, so that the reg_clk side has settled whether it saw the acknowledge before the core
  // looks at the request again. A shorter reset can perform one access twice and return the first read data.
  tws_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  assign acc_valid = request_seen & ~ack_level;
  assign acc_we = we_held;
  assign acc_addr = addr_held;
  assign acc_wdata = wdata_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (acc_valid) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      rdata_held <= acc_rdata;
    end
  end

endmodule
