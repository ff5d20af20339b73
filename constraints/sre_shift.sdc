# times in ps, capacitance in fF

# clock
# the tester drives one shift clock on both clock ports, so every chain shifts on the same edge
set shift_period 10000
create_clock -name scan_clk -period $shift_period [get_ports {clk_core s_axil_aclk}]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# shift mode
# scan_en selects the scan input of every scan flip-flop and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# every port on the tester's clock
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set port_budget [expr {0.3 * $shift_period}]
set timed_inputs [get_ports {s_axis_rd_tdata[*] s_axis_rd_tvalid s_axis_rd_tlast s_axis_rd_tuser[*] m_axis_cd_tready
    s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
    s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready scan_en scan_in[*]}]
set_input_delay {*}$shift -max $port_budget $timed_inputs
set_input_delay {*}$shift -min 0 $timed_inputs
set_output_delay {*}$shift -max $port_budget [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# resets
# each reset pin is asynchronous and reaches only the flip-flops of its own synchronizer, which assert with it.
# The bound keeps the pin's wire to them within one shift cycle, and hold does not apply to an asynchronous pin.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_core_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_core_n s_axil_aresetn}]
