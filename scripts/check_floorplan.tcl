set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set def_file build/flow/3_place.def
if {[info exists ::env(BUILD)]} {
  set def_file $::env(BUILD)/flow/3_place.def
}
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {![file exists $def_file]} {
  puts "FAIL layout: $def_file not found"
  exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100 * $area / ($core_width * $core_height)}]

# outline and room for the tree
# The outline is fixed so that the routed layout sits at 48%. A placed layout must leave room for the
# clock tree and hold repair, which added about seven points to the first routed layout.
report outline [expr {abs($core_width - 381.24) < 0.01 && abs($core_height - 381.24) < 0.01}] \
  [format "core %.2f x %.2f um, fixed at 381.24 um square" $core_width $core_height]
report utilization [expr {$utilization >= 40.0 && $utilization <= 48.0}] [format "%.1f%% of the core before the clock tree, 40 to 48 allowed" $utilization]

# macros, their pin edges and channels
proc macro_tile {name} {
  if {[regexp {u_req_queue_(\d+)\W.*u_sram_(even|odd)\W+u_macro$} $name -> channel half]} {
    return [list "queue $channel" $half]
  }
  if {[regexp {u_rob_?(\d+)\W.*u_sram_(beat[01])\W+u_macro$} $name -> port half] ||
      [regexp {\[(\d+)\]\W+u_rob\W.*u_sram_(beat[01])\W+u_macro$} $name -> port half]} {
    return [list "reorder $port" $half]
  }
  return {}
}

set tiles {}
set bad_orient {}
foreach inst $macros {
  set tile [macro_tile [$inst getName]]
  if {$tile eq ""} {
    report macros 0 "[$inst getName] belongs to no tile"
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set edge west
  } else {
    set edge east
  }
  dict lappend tiles [lindex $tile 0] [list $inst $edge]
}
report macro_count [expr {[llength $macros] == 24}] "[llength $macros] macros"
report macro_orientation [expr {[llength $bad_orient] == 0}] [expr {[llength $bad_orient] ? $bad_orient : "R0, MY, MX or R180 only"}]

# macro pins on the M4 tracks, which repeat every 48 nm from the die origin
set off_track {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {[expr {round([um $y] * 1000) % 48}] != 0} {
    lappend off_track [$inst getName]
  }
}
report macro_track_phase [expr {[llength $off_track] == 0}] [expr {[llength $off_track] ? "off the M4 track phase: $off_track" : "every macro at a multiple of 48 nm in y"}]

set misfacing {}
set narrow {}
set uncovered {}
dict for {tile members} $tiles {
  if {[llength $members] != 2} {
    lappend misfacing "$tile has [llength $members] macros"
    continue
  }
  set members [lsort -command {apply {{a b} {expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}}}} $members]
  lassign $members left right
  set left_box [[lindex $left 0] getBBox]
  set right_box [[lindex $right 0] getBBox]
  if {[lindex $left 1] ne "east" || [lindex $right 1] ne "west" || [$left_box yMin] != [$right_box yMin]} {
    lappend misfacing $tile
  }
  set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
  if {$channel < 14.0} {
    lappend narrow [format "%s %.1f um" $tile $channel]
  }

  # keep-out of at least 2 um along each pin edge, over the full macro height
  foreach {member side} [list $left east $right west] {
    set box [[lindex $member 0] getBBox]
    if {$side eq "east"} {
      set xa [$box xMax]
      set xb [expr {[$box xMax] + 2 * $dbu}]
    } else {
      set xa [expr {[$box xMin] - 2 * $dbu}]
      set xb [$box xMin]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox xMin] <= $xa && [$bbox xMax] >= $xb && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered [[lindex $member 0] getName]
    }
  }
}
report macro_pin_edges [expr {[llength $misfacing] == 0}] [expr {[llength $misfacing] ? "not facing their channel: $misfacing" : "both macros of every tile face its channel"}]
report channel_width [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? "under 14 um: $narrow" : "every channel 14 um or wider"}]
report keepouts [expr {[llength $uncovered] == 0 && [dict size $tiles] == 12}] [expr {[llength $uncovered] ? "no blockage at the pin edge of $uncovered" : "blockage along every macro pin edge"}]

# pin sides, order and layers
set sides {}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$pin_box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$pin_box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$pin_box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {[regexp {^cu(\d)_} $name -> port]} {
    set expected [expr {$port < 4 ? "west" : "east"}]
    set group "cu$port"
  } elseif {[regexp {^l2c(\d)_} $name -> channel]} {
    set expected south
    set group "l2c$channel"
  } else {
    set expected north
    set group other
  }
  if {$side ne $expected} {
    lappend wrong_side "$name $side"
  }
  set allowed [expr {$expected in {west east} ? {M4 M6} : {M5 M7}}]
  if {[$layer getName] ni $allowed} {
    lappend wrong_layer "$name [$layer getName]"
  }
  dict lappend sides $group [expr {([$pin_box xMin] + [$pin_box xMax] + 0.0) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax] + 0.0) / 2}]
}
report pin_sides [expr {[llength $wrong_side] == 0}] [expr {[llength $wrong_side] ? "[llength $wrong_side] pins off their edge, first [lrange $wrong_side 0 3]" : "cu 0-3 west, 4-7 east, l2c south, the rest north"}]
report pin_layers [expr {[llength $wrong_layer] == 0}] [expr {[llength $wrong_layer] ? "[llength $wrong_layer] pins on other layers, first [lrange $wrong_layer 0 3]" : "M4 and M6 on west and east, M5 and M7 on south and north"}]

proc mean_position {group axis} {
  global sides
  set sum 0.0
  set count 0
  foreach {x y} [dict get $sides $group] {
    set sum [expr {$sum + ($axis eq "x" ? $x : $y)}]
    incr count
  }
  return [expr {$sum / $count}]
}
set order_ok 1
foreach {upper lower} {cu0 cu1 cu1 cu2 cu2 cu3 cu4 cu5 cu5 cu6 cu6 cu7} {
  if {[mean_position $upper y] <= [mean_position $lower y]} {
    set order_ok 0
  }
}
foreach {west east} {l2c0 l2c1 l2c1 l2c2 l2c2 l2c3} {
  if {[mean_position $west x] >= [mean_position $east x]} {
    set order_ok 0
  }
}
for {set channel 0} {$channel < 4} {incr channel} {
  set boxes [lmap member [dict get $tiles "queue $channel"] {[lindex $member 0] getBBox}]
  set low [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin])}]
  set high [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax])}]
  foreach {x y} [dict get $sides "l2c$channel"] {
    if {$x < $low || $x > $high} {
      set order_ok 0
    }
  }
}
report pin_order $order_ok "cu 0 and 4 northmost, l2c 0 to 3 west to east under their queue tiles"

# routing layers of the flow
set top_layers {}
foreach path [glob flow/*.tcl] {
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(M\d)} $line -> top]} {
      lappend top_layers $top
    }
  }
  close $channel
}
set routed_above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[regexp {^M([89]|\d\d)} [[$shape getTechLayer] getName]]} {
        lappend routed_above [$net getName]
        break
      }
    }
  }
}
report routing_layers [expr {[llength $top_layers] > 0 && [lsort -unique $top_layers] eq "M7" && [llength $routed_above] == 0}] \
  "signal layers end at [lsort -unique $top_layers], [llength $routed_above] nets routed above M7"

# scan chains traced in the layout
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc next_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $cell] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_lengths {}
set chain_faults {}
set on_chain 0
for {set k 0} {$k < 16} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set domains {}
  set length 0
  set ended 0
  set latches 0
  set segment_clock ""
  while {$net ne "NULL" && $length <= 100000} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      lappend chain_faults "chain $k forks or stops after $length flops"
      break
    }
    lassign [lindex $stages 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} {
        lappend chain_faults "chain $k ends on $item"
      }
      set ended 1
      break
    }
    if {$kind eq "latch"} {
      # a clock change is allowed only behind a lockup latch
      incr latches
      set segment_clock ""
      set net [[$item findITerm Q] getNet]
      continue
    }
    set flop_clock [clock_root [[$item findITerm CLK] getNet]]
    if {$segment_clock ne "" && $flop_clock ne $segment_clock} {
      lappend chain_faults "chain $k changes from $segment_clock to $flop_clock without a lockup latch"
    }
    set segment_clock $flop_clock
    dict set domains $flop_clock 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$ended} {
    lappend chain_lengths $length
    incr on_chain $length
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  lappend chain_faults "$on_chain of $scan_flops scan flops are on chains"
}
set spread [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] : 0}]
if {$spread > 1} {
  lappend chain_faults "chains differ by $spread flops"
}
set balance "[llength $chain_lengths] chains of [lsort -unique -integer $chain_lengths] flops"
report scan_chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? [join $chain_faults {; }] : $balance}]

if {$failures > 0} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
exit 0
