# times in ps, capacitance in fF

# an input straight into a register misses hold, and a small inverter cannot drive the output's load within 90 ps
create_clock -name core_clk -period 666.65 [get_ports clk_core]
set_clock_uncertainty -hold 5 [all_clocks]
set_input_delay -clock core_clk -min 0 [get_ports data_in]
set_input_delay -clock core_clk -max 100 [get_ports data_in]
set_output_delay -clock core_clk -min 0 [get_ports data_out]
set_output_delay -clock core_clk -max 100 [get_ports data_out]
set_load 200 [get_ports data_out]
