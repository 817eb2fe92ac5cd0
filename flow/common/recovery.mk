# ==============================================================================
# recovery.mk : Vt recovery settings of both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Guard bands (Specification, Vt Recovery)
# ------------------------------------------------------------------------------
# A move is undone when its cell's setup slack falls under the setup band in
# any mode or corner. After each batch of kept moves, every endpoint under a
# band must be no worse than it was at closure.
RECOVER_SETUP_GUARD_PS := 6
RECOVER_HOLD_GUARD_PS  := 6
RECOVER_BATCH          := 2000

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The tile's port cones keep their Vt, so that its views keep the arcs that
# the top was closed with.
RECOVER_PORT_CONES_triangle_tile     := 1
RECOVER_PORT_CONES_curve_intersector := 0

# Register groups whose logic the recovery reports by Vt
RECOVER_GROUPS_triangle_tile := shear g_shear* edge u_edge.* depth u_depth.* \
                                normalise u_normalise.* divide u_divide.* distance u_distance.*
