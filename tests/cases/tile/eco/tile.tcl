# the tile's block configuration; ECO_TILE_DB, ECO_TILE_RUN, ECO_TILE_ROUNDS, ECO_TILE_PERIOD and ECO_TILE_THREADS come from scripts/eco_tile.sh
set lib $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile [file normalize [file join [file dirname [info script]] ..]]

database $env(ECO_TILE_DB)
kit asap7
clock_ports {cclk bclk}

proc tile_liberty {lib corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                       SIMPLE_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib} {
            lappend files $lib/asap7sc7p5t_[string map [list VT $vt C $corner] $group]
        }
    }
    lappend files $lib/fakeram7_256x32.lib
    return $files
}

corner slow -role slow -rc typ -liberty [tile_liberty $lib SS]
corner fast -role fast -rc typ -liberty [tile_liberty $lib FF]

# the constraints count port budgets from the built tree
mode func -sdc $tile/sdc/tile.sdc -env [list TILE_MODE func TILE_CORE_PERIOD $env(ECO_TILE_PERIOD)] -vars {clock_tree_built 1}
mode lowspeed -sdc $tile/sdc/tile.sdc -env [list TILE_MODE lowspeed TILE_CORE_PERIOD $env(ECO_TILE_PERIOD)] -vars {clock_tree_built 1}

run_dir $env(ECO_TILE_RUN)
rounds $env(ECO_TILE_ROUNDS)
if {[info exists env(ECO_TILE_THREADS)]} {
    setting threads $env(ECO_TILE_THREADS)
}

# engine settings of a comparison run, as key and value pairs
if {[info exists env(ECO_TILE_SETTINGS)]} {
    foreach {key value} $env(ECO_TILE_SETTINGS) {
        setting $key $value
    }
}
