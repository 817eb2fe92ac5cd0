# ==============================================================================
# clock.mk : tile clock tree and its repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# LVT buffers, BUFx12f at the root and in the trunks. The skew bound keeps
# the builder from spending skew on timing; 25 ps is under 3% of the period.
export PRE_CTS_TCL          = $(FLOW_DIR)/common/clock_wires.tcl
export CTS_ARGS             = -root_buf BUFx12f_ASAP7_75t_L \
                              -tree_buf BUFx12f_ASAP7_75t_L \
                              -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                              -max_skew 25 \
                              -max_slew 70

# ------------------------------------------------------------------------------
# Repair on the tree
# ------------------------------------------------------------------------------
# The stock repair after the tree would read the port budgets before the
# tree; the hook reads them again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/common/clock_repair.tcl

# Hold at the top reads 4 to 6 ps worse in flat timing than in the tile alone.
export HOLD_SLACK_MARGIN    = 6
export SETUP_SLACK_MARGIN   = 0
