# ==============================================================================
# clock_wires.tcl : clock wires estimated on M5 before the tree
# ==============================================================================

# The platform prices every clock wire at 51 ohm/um, while the tree's wires
# lie on M4 and M5 (about 20 ohm/um), which would make the builder buffer
# the tree too often.
set_wire_rc -clock -layer M5
