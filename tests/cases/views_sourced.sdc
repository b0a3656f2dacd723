current_design chest
set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source port_budgets.tcl
set_input_delay 400 {*}[at_mean_arrival clk] -max [get_ports {eq_ready}]
set_load 3 [get_ports {eq_valid}]
