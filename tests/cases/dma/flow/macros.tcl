# SRAMs along the top edge of the core, and the bottom edge as well beyond three, mirrored
# so that their pins, which are all on one edge, face the logic across a channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set rows [expr {[llength $macros] > 3 ? 2 : 1}]
set per_row [expr {([llength $macros] + $rows - 1) / $rows}]

set pitch [expr {([$core xMax] - [$core xMin]) / $per_row}]
set width [[[lindex $macros 0] getMaster] getWidth]
set height [[[lindex $macros 0] getMaster] getHeight]
set top [expr {[$core yMin] + (([$core yMax] - [$core yMin] - $height) / $row_height) * $row_height}]

set index 0
foreach inst $macros {
    set column [expr {$index % $per_row}]
    set x [expr {[$core xMin] + (($column * $pitch + ($pitch - $width) / 2) / $site_width) * $site_width}]
    if {$index < $per_row} {
        set y $top
        set orient R0
    } else {
        set y [$core yMin]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient
    incr index
}
puts "macros: [llength $macros] placed in $rows rows, column pitch [expr {$pitch / double($dbu)}] um"
