# clock tree; each block's clock.tcl gives the tree builder its flags
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# timing repair after the tree and at global route, both corners
# sign-off's extraction gave up to 40% more load than the flow's estimate
# on long nets (416 fF on a 300 fF limit, routing round), so repair over-fixes;
# a hold margin of 0.05 left -0.022 ns at the fast corner, and 0.1 legalized
# a hold buffer 185 um away into a corner beside a bank
export HOLD_SLACK_MARGIN = 0.08
export CAP_MARGIN = 25
export SLEW_MARGIN = 25
export TNS_END_PERCENT = 100

# global route; an overflow of a few tracks left after the congestion
# iterations goes on to the detailed router, which clears it
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Antennas are repaired after detailed routing only: at global route, the
# repair's reroute of the changed nets ran its maze router for over 20 minutes
# on three overflows over a bank, where the first route had taken two
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# fill cells only, because the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
