#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
command -v openroad > /dev/null || fail "openroad is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
check=$repo/scripts/stub_caps.sh

# A 64x64 SRAM with a stubbed data input and data output, a tied byte mask
# bit and a clock straight from its port; the variants break one rule each.
cat > "$work/stub_top.v" <<'EOF'
module stub_top (clk, din, dout, addr, spare);
  input clk;
  input din;
  output dout;
  input addr;
  output spare;
  RM_IHPSG13_1P_64x64_c2_bm_bist sram (.A_CLK(clk));
  sg13g2_buf_1 sram_stub_din (.A(din));
  sg13g2_buf_1 sram_stub_dout (.X(dout));
  sg13g2_buf_1 addr_driver (.A(addr));
  sg13g2_buf_1 spare_load (.X(spare));
  sg13g2_tielo mask_tie ();
endmodule
EOF
cat > "$work/build.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $work/stub_top.v
link_design stub_top
set block [ord::get_db_block]
proc join_net {name pins} {
  set net [odb::dbNet_create \$::block \$name]
  foreach {inst term} \$pins {
    [[\$::block findInst \$inst] findITerm \$term] connect \$net
  }
  return \$net
}
foreach name {sram_stub_net_din sram_stub_net_dout} pins {
  {sram_stub_din X sram A_DIN[0]} {sram A_DOUT[0] sram_stub_dout A}
} {
  [join_net \$name \$pins] setDoNotTouch 1
}
join_net mask_low {mask_tie L_LO sram A_BM[0]}
write_db $work/good.odb

# a dont-touch net takes no new pin, so the flag is lifted around the edit
set stub [\$block findNet sram_stub_net_dout]
set extra [[\$block findInst spare_load] findITerm A]
\$stub setDoNotTouch 0
\$extra connect \$stub
\$stub setDoNotTouch 1
write_db $work/extra_pin.odb
\$stub setDoNotTouch 0
\$extra disconnect
\$stub setDoNotTouch 1

set direct [join_net addr_direct {addr_driver X sram A_ADDR[0]}]
write_db $work/no_stub.odb
odb::dbNet_destroy \$direct

[\$block findNet sram_stub_net_din] setDoNotTouch 0
write_db $work/loose.odb
EOF
openroad -no_init -exit "$work/build.tcl" > "$work/build.log" 2>&1 || { tail -5 "$work/build.log"; fail "cannot build the test databases"; }

# parasitics of both stubs and of the direct address net, in fF
spef() {
  local din=$1 dout=$2
  cat <<EOF
*SPEF "IEEE 1481-1998"
*DESIGN "stub_top"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

EOF
  for entry in "sram_stub_net_din sram_stub_din:X sram:A_DIN[0] $din" \
    "sram_stub_net_dout sram:A_DOUT[0] sram_stub_dout:A $dout" "addr_direct addr_driver:X sram:A_ADDR[0] 20"; do
    read -r net driver load cap <<< "$entry"
    [ "$cap" = none ] && continue
    half=$(awk -v cap="$cap" 'BEGIN { print cap / 2 }')
    printf '*D_NET %s %s\n*CONN\n*I %s O\n*I %s I\n*CAP\n1 %s %s\n2 %s %s\n*RES\n1 %s %s 10\n*END\n\n' \
      "$net" "$cap" "$driver" "$load" "$driver" "$half" "$load" "$half" "$driver" "$load"
  done
}
spef 12 30 > "$work/good.spef"
spef 12 47 > "$work/high.spef"
spef 12 none > "$work/partial.spef"

passed=0
expect() {
  local name=$1 database=$2 parasitics=$3 want=$4 pattern=$5
  local status=0
  "$check" "$work/$database.odb" "$work/$parasitics.spef" "$work/$name.tsv" > "$work/$name.out" 2>&1 || status=$?
  [ "$status" -eq "$want" ] || { cat "$work/$name.out"; fail "$name: exit $status, expected $want"; }
  grep -q -- "$pattern" "$work/$name.out" "$work/$name.tsv" 2> /dev/null || { cat "$work/$name.out"; fail "$name: no '$pattern'"; }
  echo "PASS: $name"
  passed=$((passed + 1))
}

expect good good good 0 "2 loaded, 2 with a stub buffer, 0 failures"
grep -q "sram/A_BM\[0\].*tied$" "$work/good.tsv" || fail "good: the tied mask bit is not listed as tied"
grep -q "sram/A_DOUT\[0\].*sram_stub_dout.*pass$" "$work/good.tsv" || fail "good: the output stub is not listed"
echo "PASS: good listing"
passed=$((passed + 1))
# pin capacitance adds to the wire's, so 47 fF of wire crosses 48 fF
expect high good high 1 "FAIL sram/A_DOUT\[0\]: stub capacitance .* over 48.0 fF"
expect extra_pin extra_pin good 1 "FAIL sram/A_DOUT\[0\]: stub net has 3 pins"
expect no_stub no_stub good 1 "FAIL sram/A_ADDR\[0\]: no stub buffer"
expect loose loose good 1 "FAIL sram/A_DIN\[0\]: stub net is not dont-touch"
expect partial good partial 1 "FAIL sram/A_DOUT\[0\]: stub net has no parasitics"
expect missing good none 2 "missing file"
echo "$passed passed, 0 failed"
