# SRAMs in two rows on the bottom and top edges of the core, pins facing left into channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set per_row [expr {([llength $macros] + 1) / 2}]

set pitch [expr {([$core xMax] - [$core xMin]) / $per_row}]
set height [[[lindex $macros 0] getMaster] getHeight]
set top [expr {[$core yMin] + (([$core yMax] - [$core yMin] - $height) / $row_height) * $row_height}]

set index 0
foreach inst $macros {
    set column [expr {$index % $per_row}]
    set x [expr {[$core xMin] + (($column * $pitch + $pitch / 2) / $site_width) * $site_width}]
    if {$index < $per_row} {
        set y [$core yMin]
        set orient R0
    } else {
        set y $top
        set orient MX
    }
    # place_macro keeps the pins of a mirrored copy on the routing tracks
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient
    incr index
}
puts "macros: [llength $macros] placed, column pitch [expr {$pitch / double($dbu)}] um"
