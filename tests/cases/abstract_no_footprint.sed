# ==============================================================================
# abstract_no_footprint.sed : abstract without its OVERLAP footprint
# ==============================================================================
# sed -f tests/cases/abstract_no_footprint.sed build/views/grant_scheduler.lef > OUT.lef
# Drops the OVERLAP layer and its two rectangles, as in releases 1.1 to 1.3,
# so the block occupies its whole box in placement.

/^ *LAYER OVERLAP ;$/,+2d
