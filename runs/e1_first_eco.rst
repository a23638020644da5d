==============
e1 first ECO
==============

Run e1 tried to close run r1's timing and slew misses on the routed database with ``flow/scripts/eco.tcl``: a
buffer at each scan port that met logic directly, then ``repair_design`` with a 20% slew margin, setup repair with
a 40 ps margin and hold repair with 3 ps, the drain loop held free of hold buffers, only new and resized cells
legalized, and the nets of every changed cell routed again. The database it wrote is not used. The script is no
longer in the tree (the last commit holding it is 1f83bb1); the flavour-swap stage of run e2 took its place.

Getting there took several attempts, each stopped by the tool:

.. list-table::
   :header-rows: 1

   * - Step
     - Tool's line
     - What we changed
   * - ``insert_buffer -net`` on ``scan_in[0]``
     - ``Signal 11`` in ``odb::dbNet::insertBufferAfterDriver``
     - ``-load_pins``, which crashed too (``makeNewInstName``, then ``Opendp::pointOffMacro``); the port buffers
       are now made in the database
   * - repair after ``global_route -start_incremental``
     - ``[ERROR EST-0104] inconsistent parasitics state``, with global-route and with placement estimates taken
       before the port buffers
     - placement estimates taken after the port buffers
   * - repair on the extracted wires read back with ``read_spef``
     - ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, then 5,712 hold endpoints
     - not used
   * - ``detailed_route``
     - ``[ERROR DRT-1231] Pin u_heap/level\[7\].u_level/entry\[84\].key_bits\[16\]$_DFF_P_/D does not have access point``
     - that net's wires destroyed as well and the route started again, which then ran

The repair found 141 slew violations (183 buffers in 92 nets, 49 cells resized), 49 setup endpoints (5 buffers,
46 cells resized, 41 of them to a faster threshold) and 65 hold endpoints (64 buffers). 695 nets lost their wires.
After the ECO, with the extracted wires and the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - slow
     - -14.1
     - -1.0
     - +17.3
   * - fast
     - +318.2
     - +317.0
     - -2.1

The route did not converge. It started from 4,478 violations and stayed at 1,634 from the fifth pass to the
64th, 838 of them shorts between a rerouted net and a neighbour that kept its wires, mostly on M2 and M4. We have
not yet found why the router cannot move either wire. Until it is, the misses of r1 stand in ``signoff/pending``
and the ECO is not part of ``make``. Two lessons hold already: the port buffers belong in the stitch itself, and
the repair margins must come from the extracted wires, which the placement estimates undershoot by about 15 ps of
setup and 20% of slew.
