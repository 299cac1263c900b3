# ==============================================================================
# flow.sdc : layout constraints, functional with scan enable free
# ==============================================================================
# Shift paths are timed at the functional clocks so that they get hold repair.
set test_pins_free 1
source constraints/func.sdc
