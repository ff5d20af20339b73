--- a/sre_func.sdc
+++ b/sre_func.sdc
@@ -7,14 +7,14 @@
 create_clock -name core_clk -period $core_period [get_ports clk_core]
 create_clock -name lite_clk -period $lite_period [get_ports s_axil_aclk]
 set_clock_uncertainty -setup 20 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # test mode off
 # scan_en selects the functional data of every scan flip-flop and leaves the clock gates to their enables
 set_case_analysis 0 [get_ports scan_en]
 
 # design rules
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 70 [all_clocks]
 
 # on-chip variation
