// Lowest set bit of a 256-bit vector, as a balanced tree of eight levels

module tws_find_first (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  // Node i of level k covers bits [i*2^k +: 2^k], and its index holds the low k bits of the answer
  logic [255:0] valid_level [9];
  logic [7:0]   index_level [9][256];

  always_comb begin
    valid_level[0] = bits;
    for (int i = 0; i < 256; i++) begin
      index_level[0][i] = 8'd0;
    end

    for (int k = 0; k < 8; k++) begin
      valid_level[k + 1] = '0;
      for (int i = 0; i < 256; i++) begin
        index_level[k + 1][i] = 8'd0;
      end
      for (int i = 0; i < 128; i++) begin
        if (i < (128 >> k)) begin
          valid_level[k + 1][i] = valid_level[k][2 * i] | valid_level[k][2 * i + 1];
          if (valid_level[k][2 * i]) begin
            index_level[k + 1][i] = index_level[k][2 * i];
          end else begin
            index_level[k + 1][i] = index_level[k][2 * i + 1] | (8'd1 << k);
          end
        end
      end
    end
  end

  assign found = valid_level[8][0];
  assign index = index_level[8][0];

endmodule
