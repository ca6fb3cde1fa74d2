# times in ps, loads in fF
set mode func
if {[info exists ::env(TILE_MODE)]} { set mode $::env(TILE_MODE) }
if {$mode ni {func lowspeed}} { error "tile.sdc: unknown mode $mode" }

set core_period 700
if {[info exists ::env(TILE_CORE_PERIOD)]} { set core_period $::env(TILE_CORE_PERIOD) }
set bus_period 1200
# a crossing settles within one core period, the faster of the two clocks
set crossing_bound $core_period

# mode select: the low-speed input is static in each mode and puts the core on bclk
set_case_analysis [expr {$mode eq "lowspeed"}] [get_ports lowspeed]

# clocks
create_clock -name cclk -period $core_period [get_ports cclk]
create_clock -name bclk -period $bus_period [get_ports bclk]
if {$mode eq "lowspeed"} {
    # the core's branch of bclk behind the clock mux, named apart so that the bus
    # port budgets count from the bus registers alone
    set mux_output [get_pins -of_objects [get_nets clock_mux.core_clk] -filter "direction == output"]
    create_generated_clock -name core_bclk -combinational -source [get_ports bclk] $mux_output
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# bus interface, against the mean arrival of bclk at its registers
source /opt/signoff/sdc.tcl
set bus_inputs [get_ports {bus_req_valid bus_req_write bus_req_addr[*] bus_req_wdata[*] bus_rsp_ready}]
set bus_outputs [get_ports {bus_req_ready bus_rsp_valid bus_rsp_data[*]}]
set outside [at_mean_arrival bclk]
set_input_delay {*}$outside -max 300 $bus_inputs
set_input_delay {*}$outside -min 20 $bus_inputs
set_output_delay {*}$outside -max 300 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# resets are asynchronous; each goes to its own reset synchronizer and the other domain's
set resets [get_ports {crst_n brst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# reset release is retimed by the synchronizers, so no hold check applies from the pins
set_false_path -hold -from $resets

if {$mode eq "func"} {
    # core and bus clocks are unrelated in func: the FIFO pointers cross through
    # two-flop synchronizers and the FIFO words are qualified by them
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks bclk] -to [get_clocks cclk]
    # a bounded crossing has no hold relation between unrelated clocks
    set_false_path -hold -from [get_clocks bclk] -to [get_clocks cclk]
    # bounded as above, core to bus
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cclk] -to [get_clocks bclk]
    # no hold relation, core to bus
    set_false_path -hold -from [get_clocks cclk] -to [get_clocks bclk]
}
