# clock tree: trunks priced on M5, skew bounded so that port registers stay
# near the mean arrival, and timing repaired behind the tree by the hook
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
