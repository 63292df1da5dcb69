# clock tree: trunks priced on M5, skew bounded so that port registers stay
# near the mean arrival, and timing repaired behind the tree by the hook.
# The upper levels take BUFx8 and larger, since a BUFx4 there costs about
# 10 ps a level, and the cluster drivers at the registers are LVT BUFx8,
# since SLVT ones there leak about 0.15 mW more in all.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -sink_clustering_buffer BUFx8_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
