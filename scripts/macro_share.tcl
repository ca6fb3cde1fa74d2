# failing setup endpoints of one corner, and how many of them have a worst path that starts at a macro
# env: SHARE_VERILOG, SHARE_TOP, SHARE_SPEF, SHARE_LIBERTY, SHARE_SDC, SHARE_MACROS (cell name patterns)
# run as: sta -no_init -exit scripts/macro_share.tcl
proc share_fail {message} {
    puts stderr "macro_share: error: $message"
    exit 1
}

foreach name {SHARE_VERILOG SHARE_TOP SHARE_SPEF SHARE_LIBERTY SHARE_SDC SHARE_MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        share_fail "$name is not set"
    }
}
foreach path [list $::env(SHARE_VERILOG) $::env(SHARE_SPEF) $::env(SHARE_SDC) {*}$::env(SHARE_LIBERTY)] {
    if {![file readable $path]} {
        share_fail "missing file $path"
    }
}

foreach path $::env(SHARE_LIBERTY) {
    read_liberty $path
}
read_verilog $::env(SHARE_VERILOG)
link_design $::env(SHARE_TOP)
read_spef $::env(SHARE_SPEF)

# the constraints count port budgets from the built tree
set ::clock_tree_built 1
if {[catch {source $::env(SHARE_SDC)} message]} {
    share_fail "SDC $::env(SHARE_SDC): $message"
}
set_propagated_clock [all_clocks]

set macros {}
foreach pattern $::env(SHARE_MACROS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
        lappend macros $cell
    }
}
set macro_names {}
foreach cell $macros {
    dict set macro_names [get_full_name $cell] 1
}
if {[dict size $macro_names] == 0} {
    share_fail "no instance of $::env(SHARE_MACROS) in $::env(SHARE_TOP)"
}

# worst path of each failing endpoint, across path groups
set worst {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
        continue
    }
    set start [get_property $path startpoint]
    set from_macro 0
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne ""} {
        set from_macro [dict exists $macro_names [get_full_name $cell]]
    }
    dict set worst $endpoint [list $slack $from_macro [get_full_name $start]]
}
set failing 0
set from_macro 0
set wns 0.0
dict for {endpoint entry} $worst {
    if {[lindex $entry 0] >= 0} { continue }
    incr failing
    set wns [expr {min($wns, [lindex $entry 0])}]
    incr from_macro [lindex $entry 1]
}
set expected [sta::endpoint_violation_count max]
if {$failing != $expected} {
    share_fail "found $failing failing endpoints, OpenSTA counts $expected"
}
set share [expr {$failing ? double($from_macro) / $failing : 0.0}]
set scale [expr {[sta::unit_scale time] / 1e-12}]
puts [format "macro_share failing %d from_macro %d share %.4f wns_ps %.1f macros %d" \
    $failing $from_macro $share [expr {$wns * $scale}] [dict size $macro_names]]
