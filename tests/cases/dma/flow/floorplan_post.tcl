# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is the picofarad, so repair would stop on every read-data net
# (RSZ-0169). The nets are dont-touch until the macro step puts a stub buffer on
# each SRAM pin (stubs.tcl) and moves the dont-touch to the stubs.
set read_data {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {[llength $net]} { lappend read_data $net }
  }
}
set_dont_touch $read_data
puts "dont_touch: [llength $read_data] SRAM read-data nets"
