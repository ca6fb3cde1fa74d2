#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
require_engine

kit_block=$repo/tests/cases/tcl/gcd/block.tcl
kit_db=$gcd_db
kit_sdc=$FLOW_HOME/designs/asap7/gcd/constraint.sdc
kit_buffer=BUFx2_ASAP7_75t_R
source "$repo/tests/tcl/access_kit.sh"
echo "PASS: $test_name"
