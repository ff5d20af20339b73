# repair settings of the 1.6 GHz grade
# the grade's cell area has room (the die is fixed at the 1.5 GHz outline), so setup repair may pay more area
# for period than the default price, and goes on past an end that cannot meet to close the others
set_opt_config -area_per_period 20 -close_reachable 1

# room for metal-only changes
# the register block and the AXI4-Lite front end are where late changes are likeliest, and a change there puts a
# spare gate and the wires to it and back into a path: the ID change of the metal-only stepping took about 55 ps
# from the read data's paths. So the repairs hold the ends of those registers to 50 ps of setup slack over the
# SDC's 20 ps of uncertainty. Sign-off times them at the SDC's own uncertainty.
set_clock_uncertainty -setup 70.0 [get_pins {u_regs.*/CLK u_axil.*/CLK}]
