# fec_port, scan capture mode

source [file join [file dirname [info script]] port_budget.tcl]
set_units -time ps -capacitance fF

# Capture group
# The top pulses one group of domains a pattern: the core group through
# the partition's core_clk pin, or the rx group through its scan_clk pin,
# which the rx root mux selects in scan mode. CAPTURE_GROUP names the group
# that a session times, and the other pin is held low.
set capture_pins {core core_clk rx scan_clk}
if {![info exists ::env(CAPTURE_GROUP)] || ![dict exists $capture_pins $::env(CAPTURE_GROUP)]} {
  error "CAPTURE_GROUP must name one of the capture groups [dict keys $capture_pins]"
}
set capture_group $::env(CAPTURE_GROUP)

# Clocks
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports [dict get $capture_pins $capture_group]]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# scan_clk at the rx root mux, tester drives the resets directly
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The rx root mux deselects the line clock, which is held low
set_case_analysis 0 [get_ports rx_clk]
# The group left out gets no pulse
dict for {group pin} $capture_pins {
  if {$group ne $capture_group} {
    set_case_analysis 0 [get_ports $pin]
  }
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

# Core interface
# The configuration inputs leave core registers of the top, which a core
# capture pulses with the partition's core flops, so they keep the
# functional split of the period. In an rx capture they reach no clocked
# register.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max [budget 0.50 $scan_period] [get_ports cfg_*]
set_input_delay {*}$scan_clock -min 0 [get_ports cfg_*]
set captured_outputs [get_ports {out_data* out_valid stat_* scan_out*}]
set_output_delay {*}$scan_clock -max [budget 0.60 $scan_period] $captured_outputs
set_output_delay {*}$scan_clock -min 0 $captured_outputs

# Tester inputs
# The pattern sets the receive ports, the resets and the chain inputs by 40%
# of the period and holds them until 40% after the capture pulse
set held_inputs [get_ports {rx_data* rx_cw_start rx_valid rx_rst_n rst_n scan_in*}]
set_input_delay {*}$scan_clock -max [budget 0.40 $scan_period] $held_inputs
set_input_delay {*}$scan_clock -min [budget 0.40 $scan_period] $held_inputs
