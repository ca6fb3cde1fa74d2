# a chain of clock buffers between the clock mux and the core registers
set block [ord::get_db_block]

# the core clock is the net on the core reset synchronizer's clock pin
set mux_net ""
foreach inst [$block getInsts] {
    if {![string match core_reset.* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { set mux_net [$clock getNet] }
}
if {$mux_net eq ""} { error "core_clock_delay: no core clock net found" }
set driver ""
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq ""} { error "core_clock_delay: the core clock net [$mux_net getName] has no driver" }

set loads {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# the cells stand a few microns apart, so that each link is a routed wire
lassign [$driver getLocation] x y
set step [expr {3 * [$block getDbUnitsPerMicron]}]
set net $mux_net
for {set index 0} {$index < $::env(TILE_CORE_CLOCK_DELAY_CELLS)} {incr index} {
    set cell [odb::dbInst_create $block $master core_clock_delay_$index]
    $cell setLocation [expr {$x + ($index + 1) * $step}] $y
    $cell setPlacementStatus PLACED
    set out [odb::dbNet_create $block core_clock_delay_net_$index]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    set net $out
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
global_connect
detailed_placement
puts "core_clock_delay: [llength $loads] loads behind $::env(TILE_CORE_CLOCK_DELAY_CELLS) buffers"
