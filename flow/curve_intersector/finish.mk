# ==============================================================================
# finish.mk : top fill, final report and stream
# ==============================================================================

# The platform's fill list, fillers and decaps, fills every gap in the rows
# and leaves the taps in place. The SRAM has no layout, and the tile's comes
# from its own run.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/common/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_figures.tcl
