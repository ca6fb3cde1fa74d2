#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_ihp
require_engine

kit_block=$repo/tests/cases/tcl/ihp-gcd/block.tcl
kit_db=$ihp_db
kit_sdc=$repo/tests/cases/tcl/ihp-gcd/tight.sdc
kit_buffer=sg13g2_buf_1
source "$repo/tests/tcl/access_kit.sh"
echo "PASS: $test_name"
