# Clock tree, routing and finishing settings, compact derivative

# Clock tree: the released trunk and spine on the compact outline, leaves by the tree builder
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))clock_trunk.tcl
export CTS_ARGS = -max_skew 20 -max_slew 45
export HOLD_SLACK_MARGIN = 10

# Port budgets follow the tree, so the constraints are read again after it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))post_cts.tcl

# Global route: a smaller reserve on the layers that cross the macros
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../global_route.tcl

# Final report: resistance of the top straps for the drop analysis
export PRE_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))../final_rc.tcl
