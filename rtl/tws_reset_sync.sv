// Reset synchronizer, asserted at the next edge and released after two

module tws_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synchronized;

  tws_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n_in),
    .data_in  (1'b1),
    .data_out (synchronized)
  );

  // Scan drives the reset straight from the pin
  assign rst_n_out = scan_mode ? rst_n_in : synchronized;

endmodule
