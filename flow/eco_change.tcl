set ::clock_tree_built 1
set input_db $::env(ECO_START)
source flow/setup.tcl
source flow/scan.tcl
source tools/eco.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set step $::env(ECO_STEP)
set loop_patterns {u_req_arbiter_*}
if {[info exists ::env(ECO_LOOP)]} {
  set loop_patterns $::env(ECO_LOOP)
}

proc design_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# lists give names without the escapes of the database
proc flop_named {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc extract {name} {
  global flow_dir platform_dir sdc_file
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  read_spef $flow_dir/$name.spef
  read_sdc $sdc_file
}

proc worst_slack {args} {
  with_output_to_variable text {report_checks -path_delay max {*}$args -format slack_only}
  set worst 1e9
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# the request arbiter loop, from the heads and the space counter through the grant to the arbiter registers
proc loop_pins {} {
  global loop_patterns
  set pins {}
  foreach pattern $loop_patterns {
    set pins [concat $pins [get_pins -quiet $pattern/D]]
  }
  if {[llength $pins] == 0} {
    error "no register matches $loop_patterns"
  }
  return $pins
}

proc report_timing_at {label} {
  global loop_slack
  set loop_slack($label) [worst_slack -to [loop_pins]]
  puts [format "eco: %s, setup %.1f ps at SS, arbiter loop %.1f ps" $label [worst_slack] $loop_slack($label)]
  report_checks -path_delay max -to [loop_pins]
}

# Only new and resized cells may move. The others are locked while the placer runs and get their own
# status back after it. A site of padding each side of a moving cell keeps new logic, which lands among
# the densest control logic, from crowding the pin access of its neighbours.
proc legalize_changed_cells {before} {
  set block [ord::get_db_block]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      dict set locked $name [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isBlock]} {
      lappend moving $name
    }
  }
  if {[llength $moving] > 0} {
    set moving [get_cells $moving]
    set_placement_padding -instances $moving -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $moving -left 0 -right 0
  }
  dict for {name entry} $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# wires of every net whose pins changed or moved taken out and routed again
proc reroute_changed_nets {before_cells before_nets} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]
        && [dict get $before_cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set changed 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $moved $inst_name]} {
        set changed 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$changed || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets to route, [dict size $moved] cells moved or resized"

  # A call that leaves violations is followed by another, in which the nets at the violations are routed
  # anew, so that the router can move the old wires beside the new ones.
  global flow_dir step
  set block [ord::get_db_block]
  set route_start [clock seconds]
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route \
      -output_drc $flow_dir/${step}_drc.rpt \
      -bottom_routing_layer M2 \
      -top_routing_layer M7 \
      -verbose 1
    set channel [open $flow_dir/${step}_drc.rpt]
    set report [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type:} $report]
    puts "eco: detailed route call $call left $violations violations after [expr {[clock seconds] - $route_start}] s"
    if {$violations == 0} {
      break
    }
    set crowded {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set crowded $name $net
      }
    }
    global_route -start_incremental
    dict for {name net} $crowded {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts "eco: [dict size $crowded] nets at the violations to route anew"
  }
  if {$violations > 0} {
    write_db $flow_dir/${step}_unrouted.odb
    error "$violations routing violations left, see $flow_dir/${step}_drc.rpt"
  }
  check_antennas

  # saved before extraction, which changes the database
  write_db $flow_dir/5_route.odb
  write_def $flow_dir/5_route.def
  return [dict size $touched]
}

# start without fill
remove_fillers

# registers that synthesis named after another kind of flop take the new name
set renames {}
set channel [open $::env(ECO_RENAMES)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line old_name new_name
  set inst [flop_named $old_name]
  if {$inst eq "NULL"} {
    error "$old_name is not in the layout"
  }
  $inst rename [string map {[ \\[ ] \\]} $new_name]
  dict set renames $old_name $new_name
}
close $channel
puts "eco: [dict size $renames] registers renamed"

lassign [design_snapshot] start_cells start_nets
puts "eco: [dict size $start_cells] cells at the start"

# ungated clock leaves
# A leaf is a tree buffer's net that clocks flops. Its source is the first cell behind it that is no
# buffer: the clock port, or a clock gate, whose flops only that gate's leaves may take.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
set leaf_limit 0
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
      set sink "[[$iterm getInst] getName]/CLK"
    }
  }
  if {$flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] [list $net [$driver getLocation] $flops [clock_source $net] $sink]
    set leaf_limit [expr {max($leaf_limit, $flops)}]
  }
}
puts "eco: [dict size $leaves] clock leaves, at most $leaf_limit flops on one"

# timing at the start
extract ${step}_start
report_timing_at start

# new netlist
# Every cell of the start is locked while the new logic is placed and repaired, so that only new cells
# move, and gets its own status back after. The merge repairs setup on global routes, which read the
# arbiter loop 30 ps better than the detailed route of ECO1 did, so it aims 40 ps above zero.
set statuses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set setup_margin 40.0
eco_take_netlist $::env(ECO_NETLIST) [list -ext_model_file $platform_dir/rcx_patterns.rules] $setup_margin
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
read_sdc $sdc_file
check_placement
global_route -start_incremental

set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_flops] new scan flops"

# each new flop on a leaf of its own clock source
# Of the leaves with room within 10 um of the nearest, the new flop takes the one whose arrival best
# balances the setup slack of the paths into it and out of it, both read with the flop on its nearest
# leaf. The loss counts of ECO1 end deep cones and also feed the arbiter loop, whose registers are
# clocked early, so neither the latest nor the nearest leaf suits them. A leaf takes at most four new
# flops. Piled on two leaves, the new flops of ECO1 made them about 5 ps later, hold on one of their old
# flops fell under the margin of the hold stage at FF, and its repair then padded 7,220 endpoints.
proc leaf_arrival {leaf} {
  set pin [get_pins [lindex $leaf 4]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return 0.0
  }
  return $late
}

proc leaf_candidates {flop leaf_loads} {
  global leaves leaf_limit dbu
  set source [clock_source [[$flop findITerm CLK] getNet]]
  set candidates {}
  dict for {name leaf} $leaves {
    lassign $leaf net location flops leaf_source
    set added [expr {[dict exists $leaf_loads $name] ? [dict get $leaf_loads $name] : 0}]
    if {$leaf_source eq $source && $flops + $added < $leaf_limit && $added < 4} {
      lappend candidates [list [distance $location [$flop getLocation]] $name]
    }
  }
  if {[llength $candidates] == 0} {
    error "no clock leaf with room for [$flop getName]"
  }
  set candidates [lsort -real -index 0 $candidates]
  set reach [expr {[lindex $candidates 0 0] + 10 * $dbu}]
  set within {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] > $reach} {
      break
    }
    lappend within $candidate
  }
  return $within
}

proc move_clock_pin {flop leaf_name} {
  global leaves
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex [dict get $leaves $leaf_name] 0]
}

# first pass, nearest leaves
set leaf_loads {}
set nearest_leaf {}
foreach flop $new_flops {
  set name [lindex [leaf_candidates $flop $leaf_loads] 0 1]
  move_clock_pin $flop $name
  dict incr leaf_loads $name
  dict set nearest_leaf [$flop getName] $name
}
estimate_parasitics -global_routing

# slack on both sides of each new flop
set shifts {}
foreach flop $new_flops {
  set name [$flop getName]
  set slack_in [worst_slack -to [get_pins $name/D]]
  set slack_out [worst_slack -from [get_pins $name/CLK]]
  dict set shifts $name [expr {($slack_out - $slack_in) / 2.0}]
}

# second pass, balanced leaves
set leaf_loads {}
foreach flop $new_flops {
  set name [$flop getName]
  set target [expr {[leaf_arrival [dict get $leaves [dict get $nearest_leaf $name]]] + [dict get $shifts $name]}]
  set best ""
  foreach candidate [leaf_candidates $flop $leaf_loads] {
    lassign $candidate gap leaf_name
    set arrival [leaf_arrival [dict get $leaves $leaf_name]]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $leaf_name
      set best_gap $gap
      set best_arrival $arrival
    }
  }
  move_clock_pin $flop $best
  dict incr leaf_loads $best
  puts [format "eco: %s on %s, %.1f um away, %.1f ps for %.1f ps" $name $best [expr {$best_gap / double($dbu)}] $best_arrival $target]
}

# scan
# The chain order was set at the first global placement, so flops that follow each other in a chain
# can lie far apart in the final layout, and moving the cuts between chains would join such flops and
# the long paths to the scan ports anew. The cuts therefore stay, and the new flops are shared out over
# the chains so that these stay within one flop of each other: each chain is first brought up to the
# shortest length, the rest go to distinct chains, and each flop goes to the chains where it lengthens
# the serial wiring least, between the two neighbours where that is least.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# the cheapest place for a flop at location in a chain, as {cost index}, between two clk flops
proc best_gap {entries location} {
  global places
  set best [list 1e18 -1]
  for {set index 0} {$index < [llength $entries] - 1} {incr index} {
    lassign [lindex $entries $index] clock name
    lassign [lindex $entries [expr {$index + 1}]] next_clock next_name
    if {$clock ne "clk" || $next_clock ne "clk"} {
      continue
    }
    set here [dict get $places $name]
    set there [dict get $places $next_name]
    set cost [expr {[distance $here $location] + [distance $location $there] - [distance $here $there]}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

# chains of the start
set chain_channel [open $::env(ECO_CHAINS)]
set chains {}
set places {}
foreach line [split [string trim [read $chain_channel]] "\n"] {
  lassign $line chain position clock name
  if {[dict exists $renames $name]} {
    set name [dict get $renames $name]
  }
  set inst [flop_named $name]
  if {$inst eq "NULL"} {
    error "$name of the chains is no longer in the layout"
  }
  dict lappend chains $chain [list $clock $name]
  dict set places $name [$inst getLocation]
}
close $chain_channel

# lengths to reach
set sizes {}
set total [llength $new_flops]
dict for {chain entries} $chains {
  set size 0
  foreach entry $entries {
    if {[lindex $entry 0] ne "lockup"} {
      incr size
    }
  }
  dict set sizes $chain $size
  incr total $size
}
set shortest [expr {$total / $scan_chain_count}]
dict for {chain size} $sizes {
  if {$size > $shortest + 1} {
    error "chain $chain holds $size flops, over the $shortest or [expr {$shortest + 1}] that $total flops allow"
  }
}

# shares, cheapest first
set offers {}
foreach flop $new_flops {
  set name [string map {\\ {}} [$flop getName]]
  if {[scan_clock_root [[$flop findITerm CLK] getNet]] ne "clk"} {
    error "new flop $name is not clocked by clk, whose flops alone can go between two chained flops"
  }
  dict set places $name [$flop getLocation]
  dict for {chain entries} $chains {
    lappend offers [list [lindex [best_gap $entries [$flop getLocation]] 0] $name $chain]
  }
}
set offers [lsort -real -index 0 $offers]
set shares {}
foreach round {fill spread} {
  dict for {chain size} $sizes {
    dict set room $chain [expr {$round eq "fill" ? $shortest - $size : ($size == $shortest ? 1 : 0)}]
  }
  foreach offer $offers {
    lassign $offer cost name chain
    if {![dict exists $shares $name] && [dict get $room $chain] > 0} {
      dict set shares $name $chain
      dict incr room $chain -1
      dict incr sizes $chain
    }
  }
}
if {[dict size $shares] != [llength $new_flops]} {
  error "[expr {[llength $new_flops] - [dict size $shares]}] new flops found no chain"
}

# stitching
# Each new flop takes the serial path that led to the flop after it, and drives that flop's serial
# input itself. Where either wire is long, a buffer at its source keeps the wire off the flop's output
# and the path, whose other loads are functional or timed for hold.
set long_wire [expr {20 * $dbu}]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffers 0
proc scan_wire {source_net sink location} {
  global block step buffers scan_buffer long_wire
  set driver_place ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_place [[$iterm getInst] getLocation]
    }
  }
  if {$driver_place ne "" && [distance $driver_place [[$sink getInst] getLocation]] > $long_wire} {
    set buffer [odb::dbInst_create $block $scan_buffer ${step}_scan_buffer_$buffers]
    set net [odb::dbNet_create $block ${step}_scan_wire_$buffers]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set source_net $net
    incr buffers
  }
  reconnect $sink $source_net
}

foreach flop $new_flops {
  set name [string map {\\ {}} [$flop getName]]
  set chain [dict get $shares $name]
  set entries [dict get $chains $chain]
  lassign [best_gap $entries [$flop getLocation]] cost index
  set before [flop_named [lindex $entries $index 1]]
  set after [flop_named [lindex $entries [expr {$index + 1}] 1]]
  set path_end [[$after findITerm SI] getNet]
  scan_wire $path_end [$flop findITerm SI] [$after getLocation]
  scan_wire [[$flop findITerm QN] getNet] [$after findITerm SI] [$flop getLocation]

  # scan enable from the nearest scan flop
  set nearest ""
  set nearest_distance 1e18
  dict for {other place} $places {
    set inst [flop_named $other]
    if {$other ne $name && [string match SDFH* [[$inst getMaster] getName]]} {
      set gap [distance $place [$flop getLocation]]
      if {$gap < $nearest_distance} {
        set nearest $inst
        set nearest_distance $gap
      }
    }
  }
  reconnect [$flop findITerm SE] [[$nearest findITerm SE] getNet]
  dict set chains $chain [linsert $entries [expr {$index + 1}] [list clk $name]]
  puts [format "scan: %s in chain %d after %s, %.1f um of serial wire more" $name $chain [$before getName] \
    [expr {$cost / double($dbu)}]]
}
legalize_changed_cells $start_cells

# chain list
set list_channel [open $flow_dir/scan_chains.txt w]
dict for {chain entries} [lsort -integer -stride 2 -index 0 $chains] {
  set position 0
  foreach entry $entries {
    lassign $entry clock name
    if {$clock eq "lockup"} {
      puts $list_channel "$chain $position lockup $name"
    } else {
      puts $list_channel "$chain $position $clock $name"
      incr position
    }
  }
  puts "scan: chain $chain with $position flops"
}
close $list_channel
puts "eco: [llength $new_flops] new flops stitched, with $buffers buffers on long serial wires"

global_connect

reroute_changed_nets $start_cells $start_nets

# timing on extracted wires
extract ${step}_routed
report_timing_at routed

# setup repair on extracted wires, only where the route cost setup
# The cells of the start are kept out of it, so that it sizes and buffers only the new logic.
if {[worst_slack] < 0.0} {
  lassign [design_snapshot] repair_cells repair_nets
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  legalize_changed_cells $repair_cells
  reroute_changed_nets $repair_cells $repair_nets
  extract ${step}_repaired
  report_timing_at repaired
}

# figures against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
puts [format "eco: arbiter loop %.1f ps at the start, %.1f ps after" $loop_slack(start) $loop_slack([expr {[info exists loop_slack(repaired)] ? "repaired" : "routed"}])]
puts "eco: done after [expr {[clock seconds] - $start}] s"
