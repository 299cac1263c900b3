# ==============================================================================
# floorplan_notch_open.awk : DEF without its routing blockages
# ==============================================================================
# awk -f tests/cases/floorplan_notch_open.awk IN.def > OUT.def
# Keeps only the placement blockages, as the flow's final report leaves them.

/^BLOCKAGES / {
    inside = 1
    count = 0
    kept = ""
    next
}

inside && /^END BLOCKAGES/ {
    print "BLOCKAGES " count " ;"
    printf "%s", kept
    print
    inside = 0
    next
}

inside && /^ *- LAYER / {
    skipping = 1
}

inside && /^ *- PLACEMENT/ {
    skipping = 0
    count++
}

inside {
    if (!skipping) kept = kept $0 "\n"
    if (/;[ \t]*$/) skipping = 0
    next
}

{ print }
