# Both loops of loop_case are covered, which the loop report must refuse
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {enable term}]
set_output_delay 100 -clock clk [get_ports out*]

# A false path on the toggle and a max delay on the accumulator
set_false_path -from [get_cells toggle*] -to [get_cells toggle*]
set_max_delay 600 -from [get_cells sum*] -to [get_cells sum*]
