set flow_fast_corner 1
set flow_scan_free 1
set ::clock_tree_built 1
set input_db build/flow/4_cts.odb
if {[info exists ::env(BUILD)]} {
  set input_db $::env(BUILD)/flow/4_cts.odb
}
source flow/setup.tcl

set block [ord::get_db_block]
set start [clock seconds]

proc worst_slack {side scene} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
  set worst 1e9
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc report_stage {label} {
  puts [format "route: %s, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $label [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]
}

# global route
# Macros shut M1 to M4 over a third of the die, so the rows between and beside them carry every horizontal
# wire on M2, M4 and M6, and every macro pin leaves on its own M4 track. With a quarter of each layer held
# back, 300 gcell edges there were one or two tracks over while M5 and M7 were a fifth used. The reserve on
# the horizontal layers is cut to what pin access needs, and the vertical layers keep theirs.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25
set congestion_report $flow_dir/5_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
puts "route: global route after [expr {[clock seconds] - $start}] s"

# overflow
# The router writes the congestion report only when gcell edges are over capacity, in the marker format.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

puts "route: [overflow_count $congestion_report] gcell edges over capacity on the first global route"
estimate_parasitics -global_routing
report_stage "global route"
report_tns -max -digits 1

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# delay cells for hold only, as after the clock tree
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5.0 -max_buffer_percent 40
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
check_placement
file delete $congestion_report
tee -variable route_log {global_route -end_incremental}
estimate_parasitics -global_routing
report_stage "repaired on global routes"
set overflow [overflow_count $congestion_report]
puts "route: $overflow gcell edges over the adjusted capacity"

# overflow
# An edge short of real tracks stops the stage before detailed routing. Edges that only eat into the
# reserve held back by the layer adjustments, with free tracks left, are counted and routed.
set overflow_limit 0
if {[info exists ::env(FLOW_OVERFLOW_LIMIT)]} {
  set overflow_limit $::env(FLOW_OVERFLOW_LIMIT)
}
set free_tracks [router_reserve_only $route_log]
if {$overflow > $overflow_limit && !$free_tracks} {
  error "global route overflows on $overflow gcell edges with no free track, see $congestion_report"
}
if {$overflow > 0} {
  puts "route: every edge over the adjusted capacity has free tracks"
}
if {[worst_slack max slow] < -20.0} {
  error "setup misses by more than 20 ps on global routes"
}
report_checks -path_delay max -group_path_count 5 -format end

# antennas
# The platform's technology LEF has no antenna rules and no diode cell, so the check only counts.
check_antennas

# detailed route, saved before extraction, which drops the router's patches
proc route_and_extract {label} {
  global flow_dir platform_dir
  set route_start [clock seconds]
  detailed_route \
    -output_drc $flow_dir/5_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
  puts "route: $label detailed route took [expr {[clock seconds] - $route_start}] s"
  check_antennas
  write_db $flow_dir/5_route.odb
  write_def $flow_dir/5_route.def
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/5_route.spef
  read_spef $flow_dir/5_route.spef
  report_stage "$label, extracted"
}
route_and_extract first

# repair on extracted wires
# Extraction reads some inputs and shift paths up to 10 ps worse for hold than the global routes did, and
# can put a long wire over the slew limit. One round mends them, in which the wires of every net at a new,
# moved or resized cell are taken out and routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_design
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 3.0
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "route: repair round rerouted [dict size $touched] nets"
route_and_extract "repair round"

report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts "route: done after [expr {[clock seconds] - $start}] s"
