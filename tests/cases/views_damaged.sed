# ==============================================================================
# views_damaged.sed : constraint view with a burst feedback budget raised
# ==============================================================================
# sed -i -f tests/cases/views_damaged.sed build/views/func.sdc
# The burst feedback inputs get 400 ps of external delay in place of 390 ps.

s/-max 390\.0 \[get_ports {burst\*_valid burst\*_data\[\*\]}\]/-max 400.0 [get_ports {burst*_valid burst*_data[*]}]/
