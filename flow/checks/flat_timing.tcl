# Timing of one mode at one corner, flat or of one level alone

source [file join [file dirname [info script]] session.tcl]
set corner [load_design]
set design [current_design]
set mode [setting TIMING_MODE]
set scope [setting TIMING_SCOPE flat]
set title [dict get [dict create flat "Flat timing of $design" fec_port "Timing of $design alone" \
  fec_top "Timing of $design on the partitions' models"] $scope]

# Partition exceptions
# The top's constraints see each partition as its timing model, so they
# carry none of the partition's own exceptions. On the flat layout the
# crossings between each port's rx_clk and core_clk, which all end in
# synchronizers, are bounded as the partition's constraints bound them.
if {$design eq "fec_top" && $mode eq "func"} {
  set core_period [get_property [get_clocks core_clk] period]
  foreach clock [get_clocks -quiet rx_clk_*] {
    set_max_delay -ignore_clock_latency -from $clock -to [get_clocks core_clk] $core_period
    set_false_path -hold -from $clock -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $clock $core_period
    set_false_path -hold -from [get_clocks core_clk] -to $clock
  }
}
# In shift mode the partition's constraints leave the hold of its
# synchronizers' first stages unchecked, since with scan_en high those D
# pins carry nothing.
if {$design eq "fec_top" && $mode eq "shift"} {
  set_false_path -hold -to [get_pins -hierarchical {*_sync.stage*/D}]
}

# Link
# The netlists carry taps and fill, which have no Liberty. Any other cell
# without a model would leave its paths untimed.
set cells 0
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr cells
  set liberty [get_property $cell liberty_cell]
  if {($liberty eq "" || $liberty eq "NULL") && ![physical_only [get_property $cell ref_name]]} {
    lappend unmodelled [get_full_name $cell]
  }
}
if {[llength $unmodelled]} {
  error "[llength $unmodelled] cells have no timing model, such as [lrange $unmodelled 0 4]"
}
if {!$cells} {
  error "$design has no cells"
}

# Parasitics
# A driver whose net has loads must be annotated in whole, which also
# catches a partition SPEF read under the wrong instance path.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "cannot find the unannotated driver $name"
    }
    # A port's pin has no net of its own, so its net is found by name
    set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend unannotated $name
    }
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count"
}
set allowed [setting CHECK_UNANNOTATED_MAX 0]
if {[llength $unannotated]} {
  set listing [open [output_file [file rootname [setting CHECK_REPORT]]_unannotated.txt] w]
  puts $listing [join $unannotated \n]
  close $listing
}
if {[llength $unannotated] > $allowed} {
  miss "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# Clocks
# A register whose clock pin is held constant or reached by no clock has
# no check at all. OpenSTA counts a pin behind a gate that it takes as shut
# as clocked, so the pins are counted one by one. A capture pattern pulses
# one group of domains, so there the pins of the other groups are held at
# 0. They are listed, and check-capture finds every register clocked in
# some group.
set unclocked 0
set unclocked_names {}
set held {}
foreach pin [all_registers -clock_pins] {
  set value [sta::pin_sim_logic_value $pin]
  if {$mode eq "capture" && $value eq "0"} {
    lappend held [get_full_name $pin]
  } elseif {$value in {0 1} || [get_property $pin arrival_max_rise] eq ""} {
    incr unclocked
    if {[llength $unclocked_names] < 5} { lappend unclocked_names [get_full_name $pin] }
  }
}
if {$unclocked} {
  miss "$unclocked register clock pins of $design have no clock in mode $mode, such as $unclocked_names"
}
set held_note ""
if {$mode eq "capture"} {
  set listing [open [output_file [file rootname [setting CHECK_REPORT]]_held.txt] w]
  if {[llength $held]} { puts $listing [join [lsort $held] \n] }
  close $listing
  set held_note ", [llength $held] held by the capture group [setting CAPTURE_GROUP]"
}

# Slack
set paths_report [output_file [setting CHECK_PATHS_REPORT]]
close [open $paths_report w]
set least [setting TIMING_SLACK_LIMIT 0]
set rows {}
foreach check [setting TIMING_CHECKS] {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    error "no $check check is constrained in $design"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  # Violations are counted on the reported endpoints. OpenSTA's own count
  # keeps a few endpoints from the constants that load_design sets for a
  # moment in the flat layout.
  sta::redirect_string_begin
  report_checks -path_delay $side -slack_max -0.001 -format end -group_path_count 1000000 -endpoint_path_count 1
  set violations [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  sta::redirect_file_append_begin $paths_report
  puts "$check, mode $mode, corner $corner"
  report_checks -path_delay $side -group_path_count [setting TIMING_PATHS 20] -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  set result [expr {$worst < $least ? "FAIL" : "pass"}]
  lappend rows [list $mode $corner $check [format %.1f $worst] [format %.1f $total] $violations $result]
  if {$worst < $least} {
    miss [format "%s slack of %s is %.1f ps in mode %s at %s, under %s ps, %d endpoints negative" \
      $check $design $worst $mode $corner $least $violations]
  }
}

write_table [setting CHECK_REPORT] \
  "$title ($cells cells), mode $mode, corner $corner, [llength $unannotated] loaded nets without parasitics, $unclocked unclocked register pins$held_note" \
  {Mode Corner Check "WNS (ps)" "TNS (ps)" Violations Result} $rows
puts "worst paths: $paths_report"
finish flat_timing
