=================================
f1 bench on the netlist reading
=================================

The mutant check first runs every bench run on the RTL as Yosys reads it, with no mutant on. The smoke run
failed there while it passed on the RTL::

  BENCH FAIL STATUS after reset: register 04 reads 00000003, expected 00000000 (test smoke, edge 194, 228.700 ns)
  BENCH FAIL event 4 due 00000000 issued twice (test smoke, edge 1504, 1768.116 ns)

We replaced one module at a time by Yosys's reading of it and found two causes.

The register requester of the bench wrote ``reg_addr`` and ``reg_req`` at the ``reg_clk`` edge itself. The port
flops raced those writes, and Verilator settled the race one way in the RTL and the other way in the netlist, so
the address flops kept the previous address. The bench now drives the register port 1 ns after the edge.

``tws_heads`` replaced one 16-bit field of a head word through a variable slice on the left of an assignment. Yosys
writes that as a shift by a negative offset, which Verilator reads as zero, so a head write to any field but
the first wrote nothing. The field is now picked by a loop of constant slices. The RTL's function is unchanged,
and the bench passes on both readings.
