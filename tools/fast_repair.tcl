# repair settings of the 1.6 GHz grade
# the grade's cell area has room (the die is fixed at the 1.5 GHz outline), so setup repair may pay more area
# for period than the default price, and goes on past an end that cannot meet to close the others
set_opt_config -area_per_period 20 -close_reachable 1
