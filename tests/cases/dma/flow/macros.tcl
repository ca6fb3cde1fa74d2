# SRAMs along the top edge of the core, and along the bottom edge those that do not fit,
# mirrored so that their pins, which are all on one edge, face the logic across a channel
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
# top row while the macros fit across the core with their halos, the rest along the bottom
set halo [expr {40 * $dbu}]
set span [expr {[$core xMax] - [$core xMin]}]
set top_row {}
set bottom_row {}
set used 0
foreach inst $macros {
    set width [[$inst getMaster] getWidth]
    if {$used + $width + $halo <= $span && [llength $bottom_row] == 0} {
        lappend top_row $inst
        set used [expr {$used + $width + $halo}]
    } else {
        lappend bottom_row $inst
    }
}

foreach row [list $top_row $bottom_row] orient {R0 MX} {
    if {[llength $row] == 0} { continue }
    set pitch [expr {$span / [llength $row]}]
    set column 0
    foreach inst $row {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {[$core xMin] + (($column * $pitch + ($pitch - $width) / 2) / $site_width) * $site_width}]
        if {$orient eq "R0"} {
            set y [expr {[$core yMin] + (([$core yMax] - [$core yMin] - $height) / $row_height) * $row_height}]
        } else {
            set y [$core yMin]
        }
        place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient
        incr column
    }
}
puts "macros: [llength $top_row] along the top, [llength $bottom_row] along the bottom"
