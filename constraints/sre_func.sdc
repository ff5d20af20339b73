# times in ps, capacitance in fF

# clocks
# the lite period is exactly twice the core one, so that the two stay edge-aligned
set core_period 666.65
set lite_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name lite_clk -period $lite_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# test mode off
# scan_en selects the functional data of every scan flip-flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# design rules
set_max_transition 120 [current_design]
set_max_transition -clock_path 70 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]

# read stream, west edge
set read_inputs [get_ports {s_axis_rd_tdata[*] s_axis_rd_tvalid s_axis_rd_tlast s_axis_rd_tuser[*]}]
set_input_delay {*}$core -max 270 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 300 [get_ports s_axis_rd_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_rd_tready]

# corrected stream, east edge
set corrected_outputs [get_ports {m_axis_cd_tdata[*] m_axis_cd_tvalid m_axis_cd_tlast m_axis_cd_tuser[*]}]
set_output_delay {*}$core -max 300 $corrected_outputs
set_output_delay {*}$core -min 0 $corrected_outputs
set_input_delay {*}$core -max 270 [get_ports m_axis_cd_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_cd_tready]

# axi4-lite and interrupt, south edge
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$lite -max 600 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 600 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# scan ports, south edge
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# each reset pin is asynchronous and reaches only the flip-flops of its own synchronizer, which assert with it.
# The bound keeps the pin's wire to them within one cycle of its clock, and hold does not apply to an asynchronous pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $lite_period -from [get_ports s_axil_aresetn]
set_false_path -hold -from [get_ports s_axil_aresetn]
