# env: STUB_DB, STUB_SPEF, STUB_LIBERTY (files), STUB_OUT (table)
# run as: openroad -no_init -exit scripts/stub_caps.tcl
proc stub_fail {message} {
    puts stderr "stub_caps: error: $message"
    exit 2
}

foreach name {STUB_DB STUB_SPEF STUB_LIBERTY STUB_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stub_fail "$name is not set"
    }
}
foreach path [list $::env(STUB_DB) $::env(STUB_SPEF) {*}$::env(STUB_LIBERTY)] {
    if {![file readable $path]} {
        stub_fail "missing file $path"
    }
}

# limit of a routed stub at the slow corner, in fF
set limit 48.0

# design and parasitics
read_db $::env(STUB_DB)
foreach path $::env(STUB_LIBERTY) {
    read_liberty $path
}
read_spef $::env(STUB_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc stub_name {name prefix} {
    regexp "(^|\[./\])$prefix" $name
}

proc constant_net {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [sta::net_driver_pins [sta::find_net [$net getName]]] {
        set port [$driver liberty_port]
        if {$port ne "NULL" && [$port function] in {0 1}} {
            return 1
        }
    }
    return 0
}

# capacitance in fF as wire, pins and total
proc net_caps {net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        stub_fail "net [$net getName] is not in the timing network"
    }
    lmap kind {wire_capacitance pin_capacitance capacitance} {
        expr {[$sta_net $kind $::scene max] * 1e15}
    }
}

set rows {}
set failures {}
set counts [dict create signal 0 loaded 0 stubbed 0]
set stub_nets {}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    incr srams
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        dict incr counts signal
        set pin "[$inst getName]/[$mterm getName]"
        set direction [string tolower [$mterm getIoType]]
        set net [$iterm getNet]
        set others {}
        set ports {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend others $other
                }
            }
            set ports [$net getBTerms]
        }

        # unconnected, unloaded and tied pins need no stub
        if {$net eq "NULL" || [llength $others] + [llength $ports] == 0} {
            lappend rows [list $pin $direction [expr {$net eq "NULL" ? "-" : [$net getName]}] - - - - unloaded]
            continue
        }
        if {$direction eq "input" && [constant_net $net]} {
            lappend rows [list $pin $direction [$net getName] - - - - tied]
            continue
        }
        dict incr counts loaded

        # the stub buffer drives an SRAM input or takes an SRAM output
        set side [expr {$direction eq "input" ? "OUTPUT" : "INPUT"}]
        set buffers {}
        foreach other $others {
            set other_inst [$other getInst]
            if {[stub_name [$other_inst getName] sram_stub_]
                && [string match sg13g2_buf_* [[$other_inst getMaster] getName]]
                && [[$other getMTerm] getIoType] eq $side} {
                lappend buffers [$other_inst getName]
            }
        }
        lassign [net_caps $net] wire pins total
        set caps [list [format %.2f $wire] [format %.2f $pins] [format %.2f $total]]
        set problems {}
        if {[llength $buffers] == 0} {
            lappend problems "no stub buffer"
        } else {
            dict incr counts stubbed
            lappend stub_nets [$net getName]
            if {[llength $others] + [llength $ports] > 1} {
                lappend problems "stub net has [expr {[llength $others] + [llength $ports] + 1}] pins"
            }
            if {![stub_name [$net getName] sram_stub_net_]} {
                lappend problems "stub net is not named sram_stub_net_*"
            }
            if {![$net isDoNotTouch]} {
                lappend problems "stub net is not dont-touch"
            }
            if {$wire <= 0.0} {
                lappend problems "stub net has no parasitics in the SPEF"
            }
            if {$total > $limit} {
                lappend problems "stub capacitance [format %.2f $total] fF over $limit fF"
            }
        }
        set result [expr {[llength $problems] ? "FAIL" : "pass"}]
        lappend rows [list $pin $direction [$net getName] [expr {[llength $buffers] ? [join $buffers ,] : "none"}] \
            {*}$caps $result]
        foreach problem $problems {
            lappend failures "FAIL $pin: $problem ([lindex $caps 2] fF on [$net getName])"
        }
    }
}

# a stub net off every SRAM signal pin is misplaced
foreach net [$block getNets] {
    if {[stub_name [$net getName] sram_stub_net_] && [lsearch -exact $stub_nets [$net getName]] < 0} {
        lappend failures "FAIL [$net getName]: stub net on no loaded SRAM signal pin"
    }
}
if {$srams == 0} {
    lappend failures "FAIL: no SRAM in [$block getName]"
}

set channel [open $::env(STUB_OUT) w]
puts $channel [join {pin direction net stub_buffer wire_fF pin_fF total_fF result} "\t"]
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel
foreach line $failures {
    puts $line
}
puts "stub_caps: $srams SRAMs, [dict get $counts signal] signal pins, [dict get $counts loaded] loaded,\
    [dict get $counts stubbed] with a stub buffer, [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
