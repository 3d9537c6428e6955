# pictures in the open viewer, which reads the DEF
# The congestion picture is the wire-density estimate, with a red X on each gcell edge that the router's
# last global route left over capacity.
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
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_def $flow_dir/6_final.def
  save_image -resolution 0.2 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $flow_dir/6_final.png
  set congestion_report $flow_dir/5_route_congestion.rpt
  set markers 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set text [read $channel]
    close $channel
    foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color red -size 12 X
      incr markers
    }
  }
  puts "pictures: $markers global route overflow markers"
  save_image -resolution 0.2 \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Instances/Physical/*} false} \
    $flow_dir/6_final_congestion.png
  exit
}

set ::clock_tree_built 1
set input_db build/flow/5_eco.odb
if {[info exists ::env(BUILD)]} {
  set input_db $::env(BUILD)/flow/5_eco.odb
}
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fillers
# Decap cells fill the wide gaps, because one- and two-site fillers alone came to two million instances.
# Their M1 can come close to routed wires, so the router's check runs again after fill.
set filler_masters {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# every row filled
# Rows cut by macros share a y, so each segment is found by its x range.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $segments [$box yMin]]} {
    continue
  }
  foreach segment [dict get $segments [$box yMin]] {
    lassign $segment low high
    if {[$box xMin] >= $low && [$box xMax] <= $high} {
      dict incr used "[$box yMin] $low" [expr {[$box xMax] - [$box xMin]}]
    }
  }
}
set gaps 0
set count 0
dict for {y list} $segments {
  foreach segment $list {
    lassign $segment low high
    incr count
    if {![dict exists $used "$y $low"] || [dict get $used "$y $low"] < $high - $low} {
      incr gaps
    }
  }
}
puts "final: $count row segments, $gaps with gaps"
if {$gaps > 0} {
  error "$gaps row segments are not filled"
}

# supplies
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

# figures
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $filler_masters} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "final: %d cells, %.0f um2 of cells, %.0f um2 of taps, %.0f um2 of macros" $cells $cell_area $tap_area $macro_area]
puts [format "final: utilization %.1f%% of a %.0f um2 core" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# wiring check after fill
drt::check_drc -output_file $flow_dir/6_final_drc.rpt
set channel [open $flow_dir/6_final_drc.rpt]
puts "final: [regexp -all -line {^violation type:} [read $channel]] router violations after fill"
close $channel

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_masters] $flow_dir/6_final.v

# timing of the final layout at SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
read_sdc $sdc_file
proc worst_slack {side} {
  with_output_to_variable text {report_checks -path_delay $side -format slack_only}
  set worst 1e9
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
puts [format "final: setup %.1f ps at SS, hold %.1f ps at SS" [worst_slack max] [worst_slack min]]
