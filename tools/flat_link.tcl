# ==============================================================================
# flat_link.tcl : link a flat design, no black boxes
# ==============================================================================

# The layout tool links a cell that no Liberty file or netlist holds as an
# empty black box by default, which would hide a missing tile or view.
proc link_flat {top} {
    link_design -no_black_boxes $top
}
