# ==============================================================================
# trunk_spacing_squeezed.awk : DEF with a signal wire beside a clock trunk
# ==============================================================================
# awk -f tests/cases/trunk_spacing_squeezed.awk IN.def > OUT.def
# The first M6 wire of a clock_trunk net that is at least 2 um long gets a
# parallel M6 wire on the next routed signal net, one M6 pitch (64 units)
# above it. That leaves the layer's own spacing of 0.032 um between the edges,
# half of the trunk rule's.

/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }

inside && /^ *- / {
    trunk = 0
}

inside && /\+ NONDEFAULTRULE clock_trunk/ { trunk = 1 }

# Trunk wire to squeeze
inside && trunk && !found && match($0, /M6 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) {
    split(substr($0, RSTART, RLENGTH), word, " ")
    if (word[7] - word[3] >= 2000 || word[3] - word[7] >= 2000) {
        found = 1
        x0 = word[3]
        y = word[4] + 64
        x1 = word[7]
    }
}

# Signal wire beside it
inside && found && !planted && !trunk && /^ *\+ ROUTED / && !/;[ \t]*$/ {
    print
    print "      NEW M6 ( " x0 " " y " ) ( " x1 " * )"
    planted = 1
    next
}

{ print }

END {
    if (!planted) {
        print "trunk_spacing_squeezed.awk: no M6 trunk wire of 2 um found" > "/dev/stderr"
        exit 1
    }
}
