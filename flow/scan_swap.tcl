# ==============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: no port scan_en" }
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each plain flop is replaced by the scan flop of the same edge, drive and
# flavour, under the same name. The masters differ in pin count, which
# swapMaster refuses, so the flop is made anew. The synchronizer flops with an
# asynchronous clear have no twin and stay out.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
        if {[string match DFF* $name]} { incr kept }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "scan_swap.tcl: no scan twin for $name" }
    set instance_name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept other flops left"
if {!$swapped} { error "scan_swap.tcl: no flop to swap" }
