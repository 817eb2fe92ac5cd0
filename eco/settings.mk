# ==============================================================================
# settings.mk : hit counter ECO settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
# Changed points may lie only in the units that the change touches
ECO_UNITS := u_control. u_apb_regs. u_result_queue.

# The hit pulse is registered beside result_taken, which it parallels. The
# counter registers take the default, the register of the same clock net
# whose name is nearest: beside the other counters in the control logic.
ECO_BESIDE := 'u_result_queue\.hit_taken\$$_SDFF_PP0_=u_result_queue.result_taken$$_SDFF_PP0_'

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Setup repair of the new cones keeps 10 ps, the top's recovery band, since
# sign-off's extraction read the top's setup up to 6.4 ps under the layout's
# (Specification, Vt Recovery). Hold keeps the routed repair's 5 ps.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 5

# Each scan hop from a new register into an old one starts with this cell
export ECO_HOLD_CELL    = HB2xp67_ASAP7_75t_R
