# ORFS settings of the stages from detailed placement on: the design's configuration and the
# back-end hooks. Kept apart from flow/config.mk so that the stages up to global placement, whose
# content stamps read only that file, do not rebuild when a back-end setting changes.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The eight scan chains are stitched by location on the repaired placement, ahead of legalization
export PRE_DETAIL_PLACE_TCL = $(TWS_SCRIPTS)/scan_stitch.tcl

# Clock tree: SLVT buffers from a BUFx24 root, clock gates sized and copied per 32 registers, the
# macro clock pins hung on the register tree after the build (flow/scripts/cts.tcl). Leaf clusters
# hold up to 30 flops within 40 um: the 24 within 30 um of run r2 left its skew at 83.8 ps against
# 71.9 ps in r1, and did not cure the clock slew either (a leaf round a macro, mended at global route).
export TWS_CLOCK_FLAVOUR = SL
export PRE_CTS_TCL  = $(TWS_SCRIPTS)/cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list BUFx12_ASAP7_75t_$(TWS_CLOCK_FLAVOUR) -root_buf BUFx24_ASAP7_75t_$(TWS_CLOCK_FLAVOUR) \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60
# Port budgets follow the built tree: repair runs in our own hook once the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TWS_SCRIPTS)/cts_repair.tcl
# Margins over the flow's estimates. Against the extracted wires of sign-off, run r1 read setup
# 15 ps worse than at global route and slew up to 47% worse. Hold lost 9 ps at an input port and
# little elsewhere, so the ports get 10 ps more of their own (flow/scripts/port_hold.tcl).
export HOLD_SLACK_MARGIN = 10
export TWS_SETUP_MARGIN  = 25

# Global routing, with our own repair after it (flow/scripts/groute_repair.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export TWS_GRT_SLEW_MARGIN = 20
export TWS_GRT_CAP_MARGIN  = 10
export PRE_GLOBAL_ROUTE_TCL  = $(TWS_SCRIPTS)/groute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TWS_SCRIPTS)/groute_report.tcl

# Final report: the power-only layers' resistance, and fill and repair cells in the fence on VDD_SW
export PRE_FINAL_REPORT_TCL = $(TWS_SCRIPTS)/final_domain.tcl
