# ==============================================================================
# repair_in_place.tcl : router options that keep placed cells in place
# ==============================================================================
# Sourced by the ECO's repair stage. laypnr's repair_timing moves placed cells
# to shorten wires and may place a crowded die again; these options stop both.

set ::repair_in_place_options {-skip_cell_moves -skip_placing_again}
