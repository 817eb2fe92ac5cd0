# ==============================================================================
# finish.mk : tile fill, final report and stream
# ==============================================================================

# The platform's fill list, fillers and decaps, fills every gap in the rows
# and leaves the taps in place.

# Before the final report, SLVT cells with 80 ps of slack go to LVT until
# SLVT is at most 24% of the cells, a point under the limit of 25%. A swap
# that leaves its cell under 60 ps is undone. With the chains kept within
# each clock branch, 100 ps gave too few candidates.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/common/final_vt.tcl
export VT_SLVT_SHARE         = 0.24
export VT_SWAP_SLACK_PS      = 80
export VT_KEEP_SLACK_PS      = 60
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_figures.tcl
