# ==============================================================================
# abstract_notch.tcl : abstract footprint in a chip placement
# ==============================================================================
# openroad -no_init -exit scripts/abstract_notch.tcl with TECH_LEF, CELL_LEF,
# ABSTRACT, OVERLAP_LEF and WORK in the environment. Ends in an error unless
# the notch cell is accepted and each cell on the L is refused as an overlap.

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Technology and libraries
# ------------------------------------------------------------------------------
# The LEF reader adds no layer to a technology already read, so the block's
# overlap layer is joined into a copy of the kit's technology LEF.
set tech_text    [read_text $::env(TECH_LEF)]
set overlap_text [read_text $::env(OVERLAP_LEF)]
if {![regexp {LAYER\s+OVERLAP\s.*?END\s+OVERLAP} $overlap_text layer_text]} {
    error "abstract_notch: $::env(OVERLAP_LEF) defines no OVERLAP layer"
}
if {![regexp -line {^\s*LAYER\s+OVERLAP\s*$} $tech_text]} {
    if {[regsub {\nEND\s+LIBRARY\s*$} $tech_text "\n$layer_text\n\nEND LIBRARY\n" tech_text] != 1} {
        error "abstract_notch: $::env(TECH_LEF) does not end in END LIBRARY"
    }
}
file mkdir $::env(WORK)
set tech_lef [file join $::env(WORK) tech_overlap.lef]
set channel [open $tech_lef w]
puts -nonewline $channel $tech_text
close $channel

read_lef $tech_lef
read_lef $::env(CELL_LEF)
read_lef $::env(ABSTRACT)

set db       [ord::get_db]
set tech     [ord::get_db_tech]
set dbu      [$tech getDbUnitsPerMicron]
set master   [$db findMaster grant_scheduler]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
if {$master eq "NULL" || $inverter eq "NULL"} { error "abstract_notch: grant_scheduler or INVx2_ASAP7_75t_L not found" }
proc dbu {microns} { expr {round($microns * $::dbu)} }

# Footprint rectangles of the abstract
set footprint 0
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} { incr footprint }
}
puts "abstract_notch: [file tail $::env(ABSTRACT)] has $footprint OVERLAP rectangles"
if {$footprint == 0} { fail "abstract: no OVERLAP footprint, so the block occupies its whole box" }

# ------------------------------------------------------------------------------
# Chip floorplan
# ------------------------------------------------------------------------------
set block_x 10.8
set block_y 10.8

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip]
set die_width  [expr {[$master getWidth] + 2 * [dbu $block_x]}]
set die_height [expr {[$master getHeight] + 2 * [dbu $block_y]}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]

# Rows cover the die under and around the block
set site       [$inverter getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
for {set row 0} {$row < $die_height / $row_height} {incr row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block row_$row $site 0 [expr {$row * $row_height}] $orient HORIZONTAL \
        [expr {$die_width / $site_width}] $site_width
}
$block setCoreArea [$block computeCoreArea]

# The block is FIXED in DEF terms, which the database calls FIRM.
set macro [odb::dbInst_create $block $master u_block]
$macro setOrient R0
$macro setLocation [dbu $block_x] [dbu $block_y]
$macro setPlacementStatus FIRM

# check_placement judges padding against the block's whole box, in order of
# instance name, so it refuses a notch cell whose name sorts before u_block
# (DPL-0011 on the block). The cell is named to sort after it, which leaves
# the overlap rule alone to judge the footprint.
set cell [odb::dbInst_create $block $inverter u_cell]

# ------------------------------------------------------------------------------
# Placements
# ------------------------------------------------------------------------------
# One cell at a time. Returns the failure categories of check_placement,
# empty when it accepts the placement.
set report [file join $::env(WORK) check_placement.json]
proc categories_at {x y} {
    set row [expr {[dbu $y] / $::row_height}]
    $::cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $::cell setLocation [dbu $x] [dbu $y]
    $::cell setPlacementStatus PLACED
    file delete $::report
    if {![catch {check_placement -verbose -report_file_name $::report} message]} { return {} }
    if {![file exists $::report]} { return [list "no report ($message)"] }
    set categories [lsort -unique [regexp -all -inline {[A-Za-z_]+?(?=_failures")} [read_text $::report]]]
    if {![llength $categories]} { return [list "unparsed report ($message)"] }
    return $categories
}

# The notch's inner corner is at (204.66, 122.58) um. The notch cell stands
# at 219.996 um, the site nearest 220.0 um, because the block and the rows
# share the site grid. An off-grid block has its footprint rounded to whole
# sites, which lets a cell 0.004 um over an arm pass.
set placements {
    notch         219.996  140.13  accepted
    notch_corner  204.66   122.58  accepted
    upper_arm     204.606  122.58  overlap
    bottom_arm    204.66   122.31  overlap
}

foreach {name x y expected} $placements {
    set categories [categories_at $x $y]
    set where "$name cell at ($x, $y)"
    if {$expected eq "accepted"} {
        if {[llength $categories]} {
            fail "$where refused: [join $categories {, }]"
        } else {
            puts "abstract_notch: $where accepted"
        }
    } elseif {"Overlap" ni $categories || [llength [lsearch -all -inline -not -exact $categories Padding]] != 1} {
        fail "$where not refused as an overlap alone: [expr {[llength $categories] ? [join $categories {, }] : {accepted}}]"
    } else {
        puts "abstract_notch: $where refused as an overlap with u_block"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} { error "abstract_notch: [llength $failures] items failed" }
puts "abstract_notch: all items passed"
