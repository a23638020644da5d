# After the placed repair of slew and load: setup repair, then the new cells' domain and supplies

# The iterations are capped to keep the step within a few minutes. The margin is left for the
# clock tree and the routed wires.
repair_timing -setup -skip_last_gasp -verbose \
  -max_iterations $::env(TWS_PLACE_REPAIR_ITERATIONS) \
  -setup_margin $::env(TWS_PLACE_REPAIR_SETUP_MARGIN)

source $::env(TWS_ROOT)/flow/scripts/cells_after.tcl
