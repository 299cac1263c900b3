# ==============================================================================
# hold_on_port.tcl : hold buffers on a grant-ready input net
# ==============================================================================
# Run in the router with ODB (the final layout) and OUT in the environment.
# Six buffers named as hold repair names its own go in series after the input
# buffer of gnt3_ready, ahead of every load, as hold repair once placed two.

read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port [$block findBTerm gnt3_ready]
if {$port eq "NULL" || $master eq "NULL"} { error "hold_on_port.tcl: no gnt3_ready port or buffer found" }

set input_buffer ""
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input_buffer [$iterm getInst]
    }
}
if {$input_buffer eq ""} { error "hold_on_port.tcl: gnt3_ready has no input buffer" }

set shared [[$input_buffer findITerm Y] getNet]
set loads [lmap iterm [$shared getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $loads { $iterm disconnect }

lassign [$input_buffer getLocation] x y
set net $shared
for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [odb::dbInst_create $block $master hold_planted_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block hold_planted_net_$stage]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
}
foreach iterm $loads { $iterm connect $net }
puts "hold on port: [llength $loads] loads of gnt3_ready behind six buffers"

write_db $::env(OUT)
