# fec_port, scan shift mode

source [file join [file dirname [info script]] port_budget.tcl]
set_units -time ps -capacitance fF

# Clocks
# In scan mode the top's clock mux puts scan_clk on core_clk, and the rx
# root mux selects the scan_clk port, so both ports carry the one tester clock.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# scan_clk at the rx root mux, tester drives the resets directly
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The rx root mux deselects the line clock, which is held low
set_case_analysis 0 [get_ports rx_clk]

# Neighbors abut the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have only a typical view, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan ports
# A chain hop between two partitions crosses the top, so each side keeps 40%
# of the period and the top's wire gets the remaining 20%.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max [budget 0.60 $scan_period] [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max [budget 0.60 $scan_period] [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# Functional ports and resets
# The tester holds them during shift and moves them only in mid-period, so
# inputs change between 40% and 60% of the scan period. The resets reach the
# synchronizers' asynchronous pins and, through the scan-mode bypass, every
# synchronous reset.
set held_inputs [get_ports {rx_data* rx_cw_start rx_valid rx_rst_n rst_n cfg_*}]
set_input_delay {*}$scan_clock -max [budget 0.60 $scan_period] $held_inputs
set_input_delay {*}$scan_clock -min [budget 0.40 $scan_period] $held_inputs
set held_outputs [get_ports {out_data* out_valid stat_*}]
set_output_delay {*}$scan_clock -max [budget 0.60 $scan_period] $held_outputs
set_output_delay {*}$scan_clock -min 0 $held_outputs

# Synchronizer inputs
# In shift mode rx_clk's root selects scan_clk, so each crossing into a
# synchronizer's first stage becomes a path of one clock between two trees
# about 200 ps apart. With scan_en high every scan flop captures SI, and
# the floorplan check proves that each SE pin hangs on scan_en, so those D
# pins carry nothing in this mode and their hold is not checked.
set_false_path -hold -to [get_pins -hierarchical {*_sync.stage*/D}]
