# The DMA engine's bus clock lags its system clock by the outside divider's clock to output.
# Run as 'sta -no_init -exit scripts/bus_clock_lag.tcl' with FLOW_HOME set. Each line printed
# is a corner role with its rise and fall lag in ns.

proc lag_fail {message} {
  puts stderr "bus_clock_lag: error: $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  lag_fail "FLOW_HOME is not set"
}
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typical sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

# corners
define_corners {*}[dict keys $corners]
dict for {role file} $corners {
  if {![file readable $lib/$file]} {
    lag_fail "cannot read $lib/$file"
  }
  read_liberty -corner $role $lib/$file
}

# The divider is a toggle register as the stock synthesis builds it for this block, whose
# registers are all sg13g2_dfrbpq_1. Q feeds D through an inverter and drives the bus_clk
# port's buffer, the driver that the constraints name.
set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] bus_clock_lag.[pid].v]
set channel [open $netlist w]
puts $channel {module divider (clk, bus_clk);
  input clk;
  output bus_clk;
  wire q, d, high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 divide (.CLK(clk), .D(d), .RESET_B(high), .Q(q));
  sg13g2_inv_1 feedback (.A(q), .Y(d));
  sg13g2_buf_4 driver (.A(q), .X(bus_clk));
endmodule}
close $channel
read_verilog $netlist
file delete $netlist
link_design divider

# the clock pin is driven as the constraints drive the block's inputs
create_clock -name sys_clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
sta::worst_slack_cmd max

# {role edge} -> latest arrival in seconds
proc arrivals {name edge} {
  set found {}
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> role]} {
      continue
    }
    dict set found $role [$path arrival]
  }
  $paths finish
  return $found
}

# clock to output: arrival at Q less the rising edge's arrival at CLK
set edge [arrivals divide/CLK rise]
set rise [arrivals divide/Q rise]
set fall [arrivals divide/Q fall]
foreach role [dict keys $corners] {
  foreach table {edge rise fall} {
    if {![dict exists [set $table] $role]} {
      lag_fail "no $table arrival at the $role corner"
    }
  }
  set start [dict get $edge $role]
  puts [format "%s %.4f %.4f" $role [expr {([dict get $rise $role] - $start) * 1e9}] \
    [expr {([dict get $fall $role] - $start) * 1e9}]]
}
