# Clock tree and the repair after it

# The tree is built of BUFx12 cells and balanced to within 30 ps, the spread
# that the port registers may have around the mean arrival.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KTEX_SDC = constraints/$(DESIGN_NAME)_func.sdc

# Repair at both corners. The routed hold slack came within 2 ps of
# sign-off's, and a hold margin of 15 ps cost the lane 800 more buffers
# than 5 ps, most of them on the scan chains.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
