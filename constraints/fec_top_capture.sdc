# fec_top, scan capture mode

source [file join [file dirname [info script]] port_budget.tcl]
set_units -time ps -capacitance fF

# Capture group
# A pattern pulses one group of domains, chosen by its select on a scan
# input: core (scan_in[0]: the top's core and cfg domains, cfg_clk_out and
# every partition's core domain) or rx (scan_in[1]: the rx domains of all
# eight partitions). CAPTURE_GROUP names the group that a session times,
# and each group is timed alone.
set capture_selects {core 0 rx 1}
if {![info exists ::env(CAPTURE_GROUP)] || ![dict exists $capture_selects $::env(CAPTURE_GROUP)]} {
  error "CAPTURE_GROUP must name one of the capture groups [dict keys $capture_selects]"
}
set capture_group $::env(CAPTURE_GROUP)

# Clocks
# scan_clk reaches the selected group through its capture gate in
# clock_ctrl. The other gate stays shut for the pulse.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# scan_clk at every clock mux, tester drives the resets directly
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The clock muxes deselect the functional clocks, which are held low
set_case_analysis 0 [get_ports {core_clk rx_clk*}]
# The tester holds the selects for the whole capture cycle
dict for {group bit} $capture_selects {
  set_case_analysis [expr {$group eq $capture_group}] [get_ports "scan_in\[$bit\]"]
}

# Neighbors abut the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have only a typical view, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Forwarded clock
# In a core capture cfg_clk_out carries the pulse, as a clock at its pin.
# It also reaches the port as data, which a zero output delay keeps
# constrained. In an rx capture the port stays low.
if {$capture_group eq "core"} {
  create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_out]
  set_output_delay -clock scan_clk 0 [get_ports cfg_clk_out]
}

# Tester inputs
# The pattern sets every input by 40% of the period and holds it until 40%
# after the capture pulse. The selects among the scan inputs are constants
# here. The resets reach every synchronous reset through the scan-mode
# bypass of the synchronizers. An rx pulse reaches no register of the top,
# only the partitions' scan_clk pins, so in that group the budgets count
# from the scan_clk pin.
if {$capture_group eq "rx"} {
  set scan_clock [list -clock scan_clk]
} else {
  set scan_clock [at_mean_arrival scan_clk]
}
set held_inputs [get_ports {rx_data* rx_cw_start* rx_valid* lane_ready* s_axi_* rst_n rx_rst_n* scan_in*} \
  -filter "direction == input"]
set_input_delay {*}$scan_clock -max [budget 0.40 $scan_period] $held_inputs
set_input_delay {*}$scan_clock -min [budget 0.40 $scan_period] $held_inputs

# Outputs
# The tester strobes them in the last 10% of the period ahead of the pulse
set strobed_outputs [get_ports {lane_data* lane_valid* s_axi_* scan_out*} -filter "direction == output"]
set_output_delay {*}$scan_clock -max [budget 0.10 $scan_period] $strobed_outputs
set_output_delay {*}$scan_clock -min 0 $strobed_outputs
