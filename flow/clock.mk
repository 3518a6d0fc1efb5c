# Clock tree and repair settings

# SLVT buffers with the closest rise and fall delays at SS (fall 1.3 to
# 2.8 ps later), since the narrowest core clock pulse has 4.6 ps of margin.
# BUFx4, BUFx10 and BUFx12 are left out, being up to 1 ps worse and, for
# BUFx4, slow at the middle levels of the tree.
export CLOCK_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -max_slew 60 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC ?= $(SDC_FILE)

# Hold margin for the difference between estimated and extracted wires and
# between one session of two corners and sign-off's one corner at a time
export HOLD_SLACK_MARGIN = 10

# Setup margin for the reading of wires still to come
export SETUP_SLACK_MARGIN = 10
