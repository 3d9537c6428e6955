# pictures in the open viewer, which reads the DEF
# Its own global route takes many minutes here, so the congestion picture is its wire-density estimate,
# and the router's overflow figures are in the placement log.
if {[info exists ::env(FLOW_PICTURES)]} {
  set flow_dir build/flow
  if {[info exists ::env(BUILD)]} {
    set flow_dir $::env(BUILD)/flow
  }
  set platform_dir /opt/orfs/flow/platforms/asap7
  if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_def $flow_dir/3_place.def
  set_routing_layers -signal M2-M7 -clock M4-M7
  save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $flow_dir/3_place.png
  save_image -resolution 0.25 \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/StdCells/*} false} \
    $flow_dir/3_place_congestion.png
  exit
}

set input_db build/flow/2_pdn.odb
if {[info exists ::env(BUILD)]} {
  set input_db $::env(BUILD)/flow/2_pdn.odb
}
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# first global placement
# A target of 0.50 keeps bins beside the arbiters, slot tables and registers under 65% once repair has added its buffers.
set density 0.50
global_placement -timing_driven -density $density
puts "place: first global placement after [expr {[clock seconds] - $start}] s"

# scan chains by location
stitch_scan_chains $flow_dir/scan_chains.txt
global_placement -incremental -timing_driven -density $density

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
puts "place: legal after [expr {[clock seconds] - $start}] s"

# supplies of the new cells
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}

# macros
set bad_macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$inst getOrient] ni {R0 MY MX R180}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros [$inst getName]
  }
}
if {[llength $bad_macros] > 0} {
  error "illegal macros: $bad_macros"
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "place: utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
report_design_area

# density per tile and beside the control logic
set bin 10.0
set bin_dbu [expr {int($bin * $dbu)}]
set room {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set by [expr {([$box yMin] - [$core yMin]) / $bin_dbu}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set bx [expr {($x - [$core xMin]) / $bin_dbu}]
    set next [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin_dbu)}]
    dict incr room "$bx $by" [expr {($next - $x) * [$box dy]}]
  }
}
set used {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] - [$core xMin]) / $bin_dbu}] [expr {([$box yMin] - [$core yMin]) / $bin_dbu}]"
  dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
  foreach {group pattern} {arbiters {^u_req_arbiter} slot_tables {^u_rob[^.]*\.(slot_outstanding|beat)} registers {^u_regs\.}} {
    if {[regexp $pattern [$inst getName]]} {
      dict set groups $group $key 1
    }
  }
}
# bins cut by macros or the die edge count only when half of them is rows
proc bin_density {key} {
  global room used bin_dbu
  if {![dict exists $room $key] || ![dict exists $used $key] || [dict get $room $key] < $bin_dbu * $bin_dbu / 2} {
    return 0.0
  }
  return [expr {double([dict get $used $key]) / [dict get $room $key]}]
}
foreach group {arbiters slot_tables registers} {
  set worst 0.0
  if {[dict exists $groups $group]} {
    foreach key [dict keys [dict get $groups $group]] {
      set worst [expr {max($worst, [bin_density $key])}]
    }
  }
  puts [format "place: %s, densest %.0f um bin at %.0f%%" $group $bin [expr {100 * $worst}]]
}
set tiles {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_req_queue_(\d+)\W.*u_macro$} $name -> channel]} {
    dict lappend tiles "queue $channel" [$inst getBBox]
  } elseif {[regexp {u_rob_?(\d+)\W.*u_macro$} $name -> port] || [regexp {\[(\d+)\]\W+u_rob\W.*u_macro$} $name -> port]} {
    dict lappend tiles "reorder $port" [$inst getBBox]
  }
}
dict for {tile boxes} $tiles {
  lassign $boxes first second
  set xa [expr {min([$first xMax], [$second xMax])}]
  set xb [expr {max([$first xMin], [$second xMin])}]
  set ya [$first yMin]
  set yb [$first yMax]
  set area 0
  set capacity 0
  foreach key [dict keys $room] {
    lassign $key bx by
    set cx [expr {[$core xMin] + ($bx + 0.5) * $bin_dbu}]
    set cy [expr {[$core yMin] + ($by + 0.5) * $bin_dbu}]
    if {$cx > $xa && $cx < $xb && $cy > $ya && $cy < $yb} {
      incr capacity [dict get $room $key]
      if {[dict exists $used $key]} {
        incr area [dict get $used $key]
      }
    }
  }
  if {$capacity > 0} {
    puts [format "place: %s channel density %.0f%%" $tile [expr {100.0 * $area / $capacity}]]
  }
}

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
tee -variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
  error "unconstrained endpoints after placement"
}

# saved design
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $flow_dir/3_place.v

# congestion estimate, not kept
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "place: done after [expr {[clock seconds] - $start}] s"
