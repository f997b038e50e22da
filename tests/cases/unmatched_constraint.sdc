# Constraint on a port that the lane partition does not have
set_input_delay 100 -clock core_clk [get_ports cfg_strobe]
