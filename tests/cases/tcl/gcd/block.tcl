set flow $env(FLOW_HOME)
set lib $flow/platforms/asap7/lib/NLDM
if {[info exists env(ECO_GCD_DIR)]} {
  set gcd $env(ECO_GCD_DIR)
} else {
  set gcd [file join $repo_root build tcl-dev gcd]
}

database $gcd/results/asap7/gcd/base/6_final.odb
kit asap7
clock_ports clk

corner slow -role slow -rc typ -liberty [list \
  $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
corner fast -role fast -rc typ -liberty [list \
  $lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  $lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib]

mode func -sdc $flow/designs/asap7/gcd/constraint.sdc

run_dir [file join $gcd eco-run]
rounds 2
