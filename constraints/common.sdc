# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DESIGN RULES
set_max_transition 250 [current_design]
set_max_fanout 40 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have a typical view only, so their delays are derated by 10% either
# way and their setup checks are lengthened by the same amount.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_check $register_files

# RESET PINS
# The four reset pins are asynchronous and reach only the reset synchronizers. Each is bounded
# from its pin to one core period, and its hold and removal checks are cut, because release is
# retimed by the synchronizer that follows. The bound also covers cfg_rst_n through the clear of
# its synchronizer to the AXI slave's ready and valid outputs, which fall with the pin.
set reset_pins [get_ports {core_rst_n cfg_rst_n rx0_rst_n rx1_rst_n}]
set_max_delay 941.176 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
