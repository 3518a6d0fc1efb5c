# Routing and finishing settings

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_pre.tcl
