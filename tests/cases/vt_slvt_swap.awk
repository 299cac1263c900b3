# ==============================================================================
# vt_slvt_swap.awk : DEF with two in five logic cells on SLVT
# ==============================================================================
# awk -f tests/cases/vt_slvt_swap.awk IN.def > OUT.def
# Two of every five LVT logic cells take their SLVT twin, which puts the share
# at about 40%, a little over the 35% limit. Tap, fill and decap cells keep
# their flavour, since vt_share leaves them out.

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }

inside && $3 ~ /_ASAP7_75t_L$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (logic++ % 5 < 2) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")
}

{ print }
