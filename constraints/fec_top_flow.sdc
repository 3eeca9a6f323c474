# fec_top, constraints for the implementation flow

# The functional mode with scan_en left free, so that shift paths are timed
# on the functional clocks and get hold repair. ORFS reads a copy of this
# file, so the functional SDC is found through the project root.
set scan_en_free 1
source [file join $::env(FLOW_ROOT) constraints fec_top_func.sdc]

# scan_en
# It is constant in both sign-off modes, so its own timing is never judged.
# The SE pins get a whole core period for setup and no hold check, which
# keeps hold repair off the scan enable tree.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
# The partitions' models carry a setup arc for scan_en relative to their
# own clocks. The tester changes scan_en a whole scan_clk period ahead of
# any edge, so the long wire to the partitions is kept out of repair.
set_false_path -setup -from [get_ports scan_en] -through [get_pins u_port*/scan_en]
