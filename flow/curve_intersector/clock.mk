# ==============================================================================
# clock.mk : top clock trees, macro clocks and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# LVT buffers, BUFx12f at the root and in the trunks. The SRAM clock pins
# join the tree after it is built, and the tile clock pins are moved to
# where their banks' registers need them. The trunks get their rule from the
# hook below, so the builder adds none.
export PRE_CTS_TCL          = $(FLOW_DIR)/curve_intersector/clock_macro_detach.tcl
export CTS_ARGS             = -root_buf BUFx12f_ASAP7_75t_L \
                              -tree_buf BUFx12f_ASAP7_75t_L \
                              -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                              -max_skew 30 \
                              -max_slew 70 \
                              -apply_ndr none

# ------------------------------------------------------------------------------
# Macro clocks and trunks
# ------------------------------------------------------------------------------
export POST_CTS_TCL         = $(FLOW_DIR)/curve_intersector/clock_macro_attach.tcl
export SRAM_CLOCK_LEAD      = 60
export SRAM_CLOCK_BUFFER    = BUFx4_ASAP7_75t_L
export TILE_CLOCK_BUFFER    = BUFx6f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Repair on the trees
# ------------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1

# The SRAM inputs keep 50 ps of hold by skew, not by margin. Each hold
# repair keeps the margin that the gap between its wire estimate and the
# extracted wires calls for (Specification, Hold Repair): 5 ps on the tree,
# 9 ps after global route (route.mk) and 5 ps on the routed top. Setup keeps
# 20 ps, because the tile outputs into the bank nodes lost 18 ps of setup
# against the global routes.
export HOLD_SLACK_MARGIN    = 5
export SETUP_SLACK_MARGIN   = 20
