# ==============================================================================
# layer_rc.tcl : resistance of the M8 and M9 power mesh
# ==============================================================================

# The platform's RC table stops at M7, and the drop analysis of the final
# report stops on a layer without resistance. Values from the kit's
# extraction rules, in the units of the platform's table.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
