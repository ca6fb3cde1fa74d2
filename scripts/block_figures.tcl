# standard-cell area, Vt mix, utilization and counts of a placed block
# env: FIGURES_DB, FIGURES_OUT (tab-separated figure and value)
# run as: openroad -no_init -exit scripts/block_figures.tcl
proc figures_fail {message} {
    puts stderr "block_figures: error: $message"
    exit 1
}

foreach name {FIGURES_DB FIGURES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        figures_fail "$name is not set"
    }
}
if {![file readable $::env(FIGURES_DB)]} {
    figures_fail "missing database $::env(FIGURES_DB)"
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by kind and Vt flavour
set counts [dict create]
set areas [dict create]
set macro_area 0.0
foreach kind {cells logic_cells macros physical R L SL single} {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    dict incr counts cells
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* $name] || [string match DECAP* $name]
        || [regexp {^sg13g2_(fill|decap)} $name]} {
        dict incr counts physical
        continue
    }
    # IHP SG13G2 has one Vt
    if {[string match sg13g2_* $name]} {
        set flavour single
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        figures_fail "cannot tell the Vt flavour of master $name ([$inst getName])"
    }
    dict incr counts logic_cells
    dict incr counts $flavour
    dict set areas logic_cells [expr {[dict get $areas logic_cells] + $cell_area}]
    dict set areas $flavour [expr {[dict get $areas $flavour] + $cell_area}]
}
if {[dict get $counts logic_cells] == 0} {
    figures_fail "no standard cell in $::env(FIGURES_DB)"
}

# utilization of the core that the macros leave free
set core_box [$block getCoreArea]
set core [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set free [expr {$core - $macro_area}]
set logic [dict get $areas logic_cells]

set out [open $::env(FIGURES_OUT) w]
puts $out "figure\tvalue"
puts $out "instances_all\t[dict get $counts cells]"
puts $out "instances_physical\t[dict get $counts physical]"
puts $out "standard_cells\t[dict get $counts logic_cells]"
puts $out "srams\t[dict get $counts macros]"
puts $out "standard_cell_area_um2\t[format %.2f $logic]"
puts $out "macro_area_um2\t[format %.2f $macro_area]"
puts $out "core_area_um2\t[format %.2f $core]"
puts $out "utilization_free_core\t[format %.4f [expr {$logic / $free}]]"
set flavours {L R SL}
if {[dict get $counts single] > 0} {
    set flavours {single}
}
foreach flavour $flavours {
    puts $out "vt_${flavour}_cells\t[dict get $counts $flavour]"
    puts $out "vt_${flavour}_area_share\t[format %.4f [expr {[dict get $areas $flavour] / $logic}]]"
}
close $out
