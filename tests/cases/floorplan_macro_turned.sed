# ==============================================================================
# floorplan_macro_turned.sed : DEF with one tuning bank turned R90
# ==============================================================================
# sed -i -f tests/cases/floorplan_macro_turned.sed FILE.def
# DEF orientation W is R90, which leaves the bank's pin edge facing up.

/^ *- u_tuning\.u_tune_even\.u_macro / s/) [NSEWF]* ;$/) W ;/
