# Every loaded SRAM signal pin gets one buffer at the edge of the macro's halo, so that
# the dont-touch net on the pin is a short stub and the net beyond the buffer is an
# ordinary one, which repair may buffer for hold. The buffers are fixed before global
# placement, and their size is set here, since the ECO tool leaves a cell with a pin on
# a dont-touch net as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {40 * $dbu}]
set input_master [[ord::get_db] findMaster sg13g2_buf_1]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]

proc stub_rows {block y_limit direction} {
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$direction eq "down" && [$box yMax] <= $y_limit} { lappend found [list [$box yMin] $row] }
        if {$direction eq "up" && [$box yMin] >= $y_limit} { lappend found [list [$box yMin] $row] }
    }
    set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
    set rows {}
    foreach entry [lsort -integer -index 0 $order $found] { lappend rows [lindex $entry 1] }
    return $rows
}

proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# the macros' clock pins are plain signal pins in their LEF
proc is_clock_pin {master mterm} {
    set name [$mterm getName]
    if {[string first {[} $name] >= 0} { return 0 }
    set lib_pin [get_lib_pins -quiet "*/[$master getName]/$name"]
    return [expr {[llength $lib_pin] > 0 && [get_property [lindex $lib_pin 0] is_register_clock]}]
}

set count 0
set area 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]

    # loaded signal pins, in order along the pin edge
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [tied_net $net]} { continue }
        if {[is_clock_pin [$inst getMaster] $mterm]} { continue }
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
    }
    set pins [lsort -integer -index 0 $pins]
    if {[llength $pins] == 0} { continue }

    # the pins face the logic: down from a macro at the top, up from a mirrored one
    set pin_y [[[lindex $pins 0 1] getBBox] yMin]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set rows [stub_rows $block [expr {[$box yMin] - $halo}] down]
    } else {
        set rows [stub_rows $block [expr {[$box yMax] + $halo}] up]
    }
    set row_ends {}
    foreach row $rows { lappend row_ends [[$row getBBox] xMin] }

    foreach entry $pins {
        lassign $entry pin_x iterm
        set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
        set master [expr {$output ? $output_master : $input_master}]
        set width [$master getWidth]

        # nearest row whose free space reaches the pin, else the next free spot in the first row
        set placed 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
            if {$x >= [lindex $row_ends $index] && $x + $width <= [[$row getBBox] xMax]} {
                set placed 1
                break
            }
        }
        if {!$placed} { error "no row beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes a stub buffer" }
        lset row_ends $index [expr {$x + $width}]

        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master "sram_stub_$count"]
        set stub [odb::dbNet_create $block "sram_stub_net_$count"]
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $stub
        if {$output} {
            [$buffer findITerm A] connect $stub
            [$buffer findITerm X] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $stub
        }
        $stub setDoNotTouch 1
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [[$row getBBox] yMin]
        $buffer setPlacementStatus FIRM
        incr count
        set area [expr {$area + $width * [$master getHeight]}]
    }
}
puts "sram stubs: $count buffers, [format %.1f [expr {$area / double($dbu * $dbu)}]] um2"
