--- a/sre_shift.sdc
+++ b/sre_shift.sdc
@@ -5,14 +5,14 @@
 set shift_period 10000
 create_clock -name scan_clk -period $shift_period [get_ports {clk_core s_axil_aclk}]
 set_clock_uncertainty -setup 20 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # shift mode
 # scan_en selects the scan input of every scan flip-flop and holds every clock gate open
 set_case_analysis 1 [get_ports scan_en]
 
 # design rules
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 70 [all_clocks]
 
 # on-chip variation
