# ==============================================================================
# finish.mk : tile fill, final report and stream
# ==============================================================================

# The platform's fill list, fillers and decaps, fills every gap in the rows
# and leaves the taps in place.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/common/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_figures.tcl
