set flow $env(FLOW_HOME)
set lib $flow/platforms/ihp-sg13g2/lib
if {[info exists env(ECO_IHP_DIR)]} {
  set gcd $env(ECO_IHP_DIR)
} else {
  set gcd [file join $repo_root build tcl-dev ihp-gcd]
}

database $gcd/results/ihp-sg13g2/gcd/base/6_final.odb
kit ihp-sg13g2
clock_ports clk

corner slow -role slow -rc max -liberty [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib]
corner fast -role fast -rc min -liberty [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

mode func -sdc $flow/designs/ihp-sg13g2/gcd/constraint.sdc

run_dir [file join $gcd eco-run]
rounds 2
