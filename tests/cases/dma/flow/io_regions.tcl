# No pins on the die edge across an SRAM and its halo. The macros block Metal1 to Metal4 and
# Metal5 runs across them, so a pin there reaches the logic only around the macro; after
# repair the incremental global route then ends with congestion (GRT-0116).
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 40]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [expr {max([$die xMin], [$box xMin] - $halo)}]]
    set high [ord::dbu_to_microns [expr {min([$die xMax], [$box xMax] + $halo)}]]
    if {[$core yMax] - [$box yMax] <= $halo} {
        exclude_io_pin_region -region top:$low-$high
        puts "io_regions: top $low-$high ([$inst getName])"
    }
    if {[$box yMin] - [$core yMin] <= $halo} {
        exclude_io_pin_region -region bottom:$low-$high
        puts "io_regions: bottom $low-$high ([$inst getName])"
    }
}
