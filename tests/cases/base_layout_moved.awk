# deliberate test bug: moves the first placed standard cell of the DEF by one
# placement site (0.054 um) to the right
BEGIN { moved = 0 }
!moved && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") { $(i + 1) = $(i + 1) + 54; moved = 1; break }
    }
}
{ print }
END { if (!moved) exit 1 }
