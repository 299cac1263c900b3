# ==============================================================================
# count_doubled.awk : DEF with every component placed twice
# ==============================================================================
# awk -f tests/cases/count_doubled.awk IN.def > OUT.def
# Each component gets a twin named NAME_twin at the same place, unconnected,
# so the count doubles whatever the estimate and band of instance_count.

/^COMPONENTS / {
    print "COMPONENTS " 2 * $2 " ;"
    inside = 1
    next
}

/^END COMPONENTS/ { inside = 0 }

inside && /^ *- / {
    print
    sub(/- [^ ]+/, "&_twin")
}

{ print }
