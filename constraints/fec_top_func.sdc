# fec_top, functional mode

source [file join [file dirname [info script]] port_budget.tcl]
set_units -time ps -capacitance fF

# Clocks
set core_period 941.176
set cfg_period [expr {2 * $core_period}]
set rx_period 1505.882

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.236 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk is defined on the clock buffer that follows the divider register in
# clock_ctrl, found as the kit buffer there whose input comes from a register
# through inverters or buffers only (synthesis leaves an inverter behind QN,
# and the clock tree stage puts a delay chain there).
# The register's own output would stop the tree builder.
set register_outputs {}
foreach pin [all_registers -output_pins] {
  dict set register_outputs [get_full_name $pin] 1
}
set divider_buffer {}
foreach buffer [get_cells -filter "ref_name == BUFx4_ASAP7_75t_L" u_clock_ctrl.*] {
  set cell $buffer
  for {set depth 0} {$depth < 64} {incr depth} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
    if {[llength $driver] != 1} break
    if {[dict exists $register_outputs [get_full_name $driver]]} {
      lappend divider_buffer $buffer
      break
    }
    set cell [get_cells -of_objects $driver]
  }
}
if {[llength $divider_buffer] != 1} {
  error "expected one clock buffer after the cfg_clk divider, found [llength $divider_buffer]"
}
set cfg_root_pin [get_pins -of_objects $divider_buffer -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_root_pin
set_clock_uncertainty -setup 56.471 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Forwarded to the control fabric, which clocks the AXI ports with it. The
# source is the buffer that drives the pin, since a generated clock's latency
# counts only up to its source pin, and the pin's buffer hangs on a cfg leaf.
set forward_pin [get_pins -of_objects [get_nets cfg_clk_out] -filter "direction == output"]
if {[llength $forward_pin] != 1} {
  error "expected one driver of cfg_clk_out, found [llength $forward_pin]"
}
create_generated_clock -name cfg_clk_out -source $forward_pin -master_clock cfg_clk -divide_by 1 \
  [get_ports cfg_clk_out]
set_clock_uncertainty -setup 56.471 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]

# The forwarded clock also reaches its own port as data. A zero output delay
# against cfg_clk keeps that port a constrained endpoint and holds the
# forwarding delay within one cfg_clk period.
set_output_delay -clock cfg_clk 0 [get_ports cfg_clk_out]

for {set port 0} {$port < 8} {incr port} {
  create_clock -name rx_clk_$port -period $rx_period [get_ports "rx_clk\[$port\]"]
  set_clock_uncertainty -setup 45.177 [get_clocks rx_clk_$port]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk_$port]
}

# Mode
# Functional clocks at every clock mux, reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take D and clock gates follow their enables. The flow reads this
# file through fec_top_flow.sdc, which leaves scan_en free.
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}
# The tester holds scan_clk low outside scan mode
set_case_analysis 0 [get_ports scan_clk]

# Neighbors abut the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have only a typical view, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# South: receive ports
for {set port 0} {$port < 8} {incr port} {
  set rx_clock [at_mean_arrival rx_clk_$port]
  set first [expr {80 * $port}]
  set receive_ports [get_ports [list "rx_cw_start\[$port\]" "rx_valid\[$port\]"]]
  for {set bit $first} {$bit < $first + 80} {incr bit} {
    lappend receive_ports [get_ports "rx_data\[$bit\]"]
  }
  set_input_delay {*}$rx_clock -max [budget 0.45 $rx_period] $receive_ports
  set_input_delay {*}$rx_clock -min 0 $receive_ports
}

# North: mapper lanes
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max [budget 0.50 $core_period] [get_ports lane_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports lane_ready*]
set_output_delay {*}$core_clock -max [budget 0.40 $core_period] [get_ports {lane_data* lane_valid*}]
set_output_delay {*}$core_clock -min 0 [get_ports {lane_data* lane_valid*}]

# West: AXI4-Lite, timed against the forwarded clock at its pin
set_input_delay -clock cfg_clk_out -max [budget 0.55 $cfg_period] [get_ports -filter "direction == input" s_axi_*]
set_input_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock cfg_clk_out -max [budget 0.55 $cfg_period] [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == output" s_axi_*]

# West: scan ports
# With scan_en low the chains carry nothing, so the scan ports are not
# timed in this mode. The shift constraints time the chains on scan_clk,
# with a lockup latch wherever a chain changes clock.
# Before the chains are stitched the scan ports are tied off and none of
# these paths exist. The lockup latches that the flow puts where a chain
# changes clock carry data only in shift mode.
set_input_delay {*}$core_clock 0 [get_ports scan_in*]
set_output_delay {*}$core_clock 0 [get_ports scan_out*]
# Links into a partition cross from core_clk to the partition's rx_clk, so
# they get a bound of one core period instead of a false path. The scan
# inputs, which feed partitions first and carry data only in shift mode, are
# bounded by the scan period.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 10000.0
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
  set_max_delay -ignore_clock_latency -through [get_pins u_port*/scan_in*] $core_period
  set_false_path -hold -through [get_pins u_port*/scan_in*]
  set_max_delay -ignore_clock_latency -from $lockups $core_period
  set_false_path -hold -from $lockups
}

# Capture clock gates
# Outside scan mode the capture selects on the first two scan inputs are
# held low, as sign-off's netlist simulation holds every scan input. The
# two gates in clock_ctrl then stay shut on a clock that is held low too,
# and their enables have no check to meet.
set_case_analysis 0 [get_ports {scan_in[0] scan_in[1]}]

# Resets
# They are asynchronous, so their delay counts from the clock edge at the
# pin, not from the registers' mean arrival.
set_input_delay -clock core_clk 0 [get_ports rst_n]
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -clock rx_clk_$port 0 [get_ports "rx_rst_n\[$port\]"]
}
# Both resets are asynchronous and enter through reset synchronizers, the
# partitions' included. Bound the wire to them by one period of the domain
# they reset, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n*] $rx_period
set_false_path -hold -from [get_ports {rst_n rx_rst_n*}]
