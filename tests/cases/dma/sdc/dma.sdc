# times in ns, loads in pF
set sys_period 10.0
if {[info exists ::env(DMA_PERIOD)]} { set sys_period [expr {$::env(DMA_PERIOD) / 1000.0}] }

# system clock
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]

# The bus clock is the system clock divided by two outside the block, so the crossings
# between the register port and the engine are timed as synchronous paths.
create_generated_clock -name bus_clk -source [get_ports sys_clk] -divide_by 2 [get_ports bus_clk]

# The divider's clock to output makes bus_clk lag sys_clk at the pins (ns, rise and fall,
# by corner role), as printed by scripts/bus_clock_lag.tcl.
set bus_clock_lag {
    slow    {0.274 0.268}
    typical {0.174 0.168}
    fast    {0.116 0.114}
}

# A session of one corner is told its role by sign-off or by the ECO export, and takes that
# corner's lag. A session of several corners (the flow) takes the whole range, which can
# only add repair.
set lag_role ""
foreach name {SIGNOFF_ROLE ECO_ROLE} {
    if {$lag_role ne ""} break
    if {[info exists ::$name]} {
        set lag_role [set ::$name]
    } elseif {[info exists ::env($name)]} {
        set lag_role $::env($name)
    }
}
if {$lag_role eq ""} {
    set lags [concat {*}[dict values $bus_clock_lag]]
    set_clock_latency -source -early [tcl::mathfunc::min {*}$lags] [get_clocks bus_clk]
    set_clock_latency -source -late [tcl::mathfunc::max {*}$lags] [get_clocks bus_clk]
} elseif {[dict exists $bus_clock_lag $lag_role]} {
    lassign [dict get $bus_clock_lag $lag_role] rise fall
    set_clock_latency -source -rise $rise [get_clocks bus_clk]
    set_clock_latency -source -fall $fall [get_clocks bus_clk]
} else {
    error "no bus_clk lag for corner role '$lag_role'"
}

set_clock_uncertainty -setup 0.1 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Outside delays are the memory's and the bus master's own, so they stay fixed at every period.

# register port, against the bus clock
set bus_inputs [get_ports {bus_req_valid bus_req_write bus_req_addr[*] bus_req_wdata[*]}]
set bus_outputs [get_ports {bus_req_ready bus_rsp_valid bus_rsp_data[*] bus_irq}]
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max 5.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 5.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# memory master, against the system clock
set memory_inputs [get_ports {mem_rd_ready mem_rsp_valid mem_rsp_data[*] mem_wr_ready}]
set memory_outputs [get_ports {mem_rd_valid mem_rd_addr[*] mem_rsp_ready mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_wr_strb[*]}]
set outside [at_mean_arrival sys_clk]
set_input_delay {*}$outside -max 2.5 $memory_inputs
set_input_delay {*}$outside -min 0.0 $memory_inputs
set_output_delay {*}$outside -max 2.5 $memory_outputs
set_output_delay {*}$outside -min 0.0 $memory_outputs

# SRAM read data; clock to output is longer than a period, so the data is taken two edges
# after the read. The macro is enabled on the first of those edges only and is idle on the
# second, so nothing launches from it in between and the two-cycle path is exact.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_multicycle_path -setup 2 -from $srams
# hold stays on the launching edge, where the next access starts
set_multicycle_path -hold 1 -from $srams

# The kit's Liberty gives A_DOUT 6.4e-14 in picofarads, a unit error against its
# own load table, which ends at 0.064 pF. That end is the limit here. OpenSTA keeps
# the tighter Liberty value, so the flow leaves these nets alone (dont-touch) and
# sign-off lists the pins as macro pins held to this figure.
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# resets are asynchronous and go to a synchronizer in each domain
set resets [get_ports {sys_rst_n bus_rst_n}]
set_max_delay -ignore_clock_latency $sys_period -from $resets
# reset release is retimed by the synchronizers, so no hold check applies from the pins
set_false_path -hold -from $resets
