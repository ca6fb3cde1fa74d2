# The stock period of 2.8 ns leaves 0.5 ns of setup slack, so the setup pass
# has nothing to resize. At 2.0 ns the worst paths fail.
create_clock -name core_clock -period 2.0 [get_ports clk]
set_input_delay 0.4 -clock core_clock [all_inputs -no_clocks]
set_output_delay 0.4 -clock core_clock [all_outputs]
