set flow_fast_only 1
set flow_scan_free 1
set ::clock_tree_built 1
set input_db build/flow/5_route.odb
if {[info exists ::env(BUILD)]} {
  set input_db $::env(BUILD)/flow/5_route.odb
}
source flow/setup.tcl

set block [ord::get_db_block]
set start [clock seconds]

proc worst_hold {} {
  with_output_to_variable text {report_checks -path_delay min -format slack_only}
  set worst 1e9
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc extract {name} {
  global flow_dir platform_dir sdc_file
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  read_spef $flow_dir/$name.spef
  # port budgets hang on the register nearest the mean arrival, found again on the extracted tree
  read_sdc $sdc_file
}

# hold at FF alone
# With both corners loaded, the input budgets hang on one register near the mean of both. On the layout
# of the first whole sign-off that register was 11 ps later at FF than the one that sign-off's session of
# FF alone takes, so 88 input-port paths passed the route stage by 6 ps and missed sign-off by 5 ps. A
# session of FF alone read -4.9 ps on them, within 0.3 ps of sign-off.
extract 5_eco_before
set hold_margin 4.0
set worst [worst_hold]
puts [format "eco: before, hold %.1f ps at FF" $worst]
report_checks -path_delay min -group_path_count 5 -format end

# The repair also pads thousands of narrowly met endpoints, which costs setup, so it runs only when an
# endpoint is under the margin. Extraction changes the database, so then the routed one is kept as it is.
if {$worst >= $hold_margin} {
  file copy -force $input_db $flow_dir/5_eco.odb
  file mtime $flow_dir/5_eco.odb [clock seconds]
  puts "eco: hold met at FF with $hold_margin ps to spare, routed database kept"
  puts "eco: done after [expr {[clock seconds] - $start}] s"
  exit
}

# endpoints under the margin
# Only their nets are left open to the repair. Given the whole design, it raises every endpoint to the
# level of the worst one that it mends, and on the layout of ECO1 that cost 6,096 buffers for two scan
# inputs under the margin.
with_output_to_variable text {report_checks -path_delay min -group_path_count 10000 -format end}
set open_nets {}
foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text] {
  if {$slack < $hold_margin} {
    set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$endpoint eq ""} {
      error "endpoint $pin not found"
    }
    lappend open_nets [get_nets -of_objects $endpoint]
  }
}
puts "eco: [llength $open_nets] endpoints under the margin"

# repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set_dont_touch [get_nets *]
unset_dont_touch $open_nets
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
unset_dont_touch [get_nets *]
detailed_placement
check_placement

# wires of every net at a new, moved or resized cell routed again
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
puts "eco: [llength [dict keys $before]] cells before, [llength [$block getInsts]] after, [dict size $touched] nets rerouted"
set route_start [clock seconds]
detailed_route \
  -output_drc $flow_dir/5_eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"
check_antennas
write_db $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def

extract 5_eco
puts [format "eco: after, hold %.1f ps at FF" [worst_hold]]
report_checks -path_delay min -group_path_count 5 -format end
puts "eco: done after [expr {[clock seconds] - $start}] s"
