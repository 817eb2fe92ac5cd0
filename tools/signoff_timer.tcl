# ==============================================================================
# signoff_timer.tcl : layout tool's timer set to sign-off's model
# ==============================================================================

# Sign-off times each input of a gate on its own. The layout tool by default
# times inputs that carry one signal as switching together, which in the flat
# design added up to 8.6 ps a gate on reconvergent paths inside the tiles.
# Flat timing and the flat recovery must read the design as sign-off does.
set_joint_inputs 0
