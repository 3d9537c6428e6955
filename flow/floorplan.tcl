source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops before sizing
# The swap adds about a quarter to each flop, so it is done before the outline is derived from the cell area.
swap_scan_flops

# outline from the netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.270
set tap_area [expr {0.108 * $row_height}]
set tap_distance 25.0
set side [expr {sqrt(($cell_area + $macro_area) / 0.48)}]
set tap_count [expr {($side / $row_height) * ($side / $tap_distance + 2)}]

# outline, fixed at RTL freeze
# The routed layout of the frozen RTL held 69,619 um2 of cells, taps and macros, 51.9% of the first
# 366.12 um core. A core of 381.24 um (353 tap pitches of 1.08 um) brings that to 48%.
set core_width 381.24
set core_height $core_width
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, taps about %.0f um2, macros %.0f um2 (%d)" $cell_area [expr {$tap_count * $tap_area}] $macro_area [llength $macros]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# tile sizes
set macro_width 33.25
set macro_height 46.8
set rob_channel 40.0
set band_width [expr {2 * $macro_width + $rob_channel}]
set centre_width [expr {$core_width - 2 * $band_width}]
set queue_tile [expr {$core_width / 4}]
set queue_channel [expr {$queue_tile - 2 * $macro_width}]
set strip_target 50.0
set gap [expr {max(14.0, ($core_height - 5 * $macro_height - $strip_target) / 3)}]
set gap [expr {ceil($gap / $row_height - 0.001) * $row_height}]
set strip [expr {$core_height - 5 * $macro_height - 3 * $gap}]
puts [format "floorplan: bands %.2f um (reorder channel %.2f), centre %.2f um, queue tiles %.2f um (channel %.2f)" $band_width $rob_channel $centre_width $queue_tile $queue_channel]
puts [format "floorplan: strip %.2f um, gap rows %.2f um" $strip $gap]
if {$centre_width < 100 || $queue_channel < 16.2 || $strip < 40} {
  error "core too small for the tiles"
}

# macros by query
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc place_tile_macro {inst x y orientation {snap_x 1}} {
  global site_width row_height margin macro_width macro_height x1 y1
  # The macro pins lie 48 nm apart on M4, whose tracks repeat every 48 nm from the die origin, so the
  # macro's y must be a multiple of 48 nm as well as of the row height (every 2.16 um), or the router
  # finds no access point on most pins.
  set y_pitch [expr {8 * $row_height}]
  if {$snap_x} {
    set x [snap $x $site_width $margin]
  }
  set y [snap $y $y_pitch $margin]
  if {$x + $macro_width > $x1} {
    set x [expr {$x - $site_width}]
  }
  if {$y + $macro_height > $y1} {
    set y [expr {$y - $y_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set placed 0
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_req_queue_(\d+)\W.*u_sram_(even|odd)\W+u_macro$} $name -> channel half]} {
    # back to back with the next tile
    # The odd macro of one tile and the even macro of the next abut exactly. A gap of a few nanometres,
    # which the site grid left between them, breaks the metal spacing between their obstructions.
    set odd_x [expr {$x0 + floor((($channel + 1) * $queue_tile - $macro_width) / $site_width) * $site_width}]
    set previous_odd_x [expr {$x0 + floor(($channel * $queue_tile - $macro_width) / $site_width) * $site_width}]
    if {$half eq "odd"} {
      place_tile_macro $inst $odd_x $y0 R0
    } elseif {$channel == 0} {
      place_tile_macro $inst $x0 $y0 MY
    } else {
      place_tile_macro $inst [expr {$previous_odd_x + $macro_width}] $y0 MY 0
    }
  } elseif {[regexp {u_rob(?:_(\d+)|)\W.*u_sram_beat([01])\W+u_macro$} $name -> port beat] || \
            [regexp {\[(\d+)\]\W+u_rob\W.*u_sram_beat([01])\W+u_macro$} $name -> port beat]} {
    set top [expr {$y1 - ($port % 4) * ($macro_height + $gap)}]
    set bottom [expr {$top - $macro_height}]
    if {$port < 4} {
      set outer [list $x0 MY]
      set inner [list [expr {$x0 + $macro_width + $rob_channel}] R0]
    } else {
      set outer [list [expr {$x1 - $macro_width}] R0]
      set inner [list [expr {$x1 - $band_width}] MY]
    }
    if {$beat == 0} {
      place_tile_macro $inst [lindex $outer 0] $bottom [lindex $outer 1]
    } else {
      place_tile_macro $inst [lindex $inner 0] $bottom [lindex $inner 1]
    }
  } else {
    error "macro $name matches no tile"
  }
  incr placed
}
if {$placed != 24} {
  error "expected 24 macros, placed $placed"
}

# keep-outs in front of the macro pins
set keepout 2.7
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set xa [$box xMax]
    set xb [expr {[$box xMax] + int($keepout * $dbu)}]
  } else {
    set xa [expr {[$box xMin] - int($keepout * $dbu)}]
    set xb [$box xMin]
  }
  odb::dbBlockage_create $block $xa [$box yMin] $xb [$box yMax]
}

# pin slots
# Slots are every second track, off the supply straps, and M4 is used only where no macro lies behind the edge.
proc strap_free {position strap origin} {
  lassign $strap offset width spacing pitch
  set start [expr {$offset - $width / 2}]
  set phase [expr {fmod($position - $origin - $start + 100 * $pitch, $pitch)}]
  set span [expr {2 * $width + $spacing}]
  return [expr {$phase > $span + 0.08 && $phase < $pitch - 0.08}]
}

proc edge_slots {layer_name low high strap origin blocked} {
  global dbu block
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    incr index
    set position [expr {double($track) / $dbu}]
    if {$index % 2 || $position < $low || $position > $high} {
      continue
    }
    if {$strap ne "" && ![strap_free $position $strap $origin]} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$position > [lindex $range 0] && $position < [lindex $range 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend slots [list $position $layer_name]
    }
  }
  return $slots
}

proc port_pins {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$pattern\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {edge pins slots} {
  global die_width die_height
  set slots [lsort -real -index 0 $slots]
  if {$edge in {west east}} {
    set slots [lreverse $slots]
  }
  set count [llength $pins]
  set room [llength $slots]
  if {$count > $room} {
    error "$count pins for $room slots on the $edge edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $room / $count)}]] position layer
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
      south {set location [list $position 0]}
      north {set location [list $position $die_height]}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -force_to_die_boundary
  }
  return $room
}

# cu ports on the sides, port 0 and 4 northmost
set corner 3.0
set macro_rows {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] <= $x0 * $dbu + 1 || [$box xMax] >= $x1 * $dbu - 1} {
    lappend macro_rows [list [expr {double([$box yMin]) / $dbu - 1.0}] [expr {double([$box yMax]) / $dbu + 1.0}]]
  }
}
foreach {edge first} {west 0 east 4} {
  set edge_slots 0
  set edge_pins 0
  for {set k 0} {$k < 4} {incr k} {
    set port [expr {$first + $k}]
    set high [expr {$k == 0 ? $die_height - $corner : $y1 - $k * ($macro_height + $gap)}]
    set low [expr {$k == 3 ? $y0 + $macro_height : $y1 - ($k + 1) * ($macro_height + $gap)}]
    set slots [concat [edge_slots M4 $low $high "" $y0 $macro_rows] [edge_slots M6 $low $high $m6_strap $y0 {}]]
    set pins {}
    foreach group {rsp_valid rsp_ready rsp_side.* rsp_data.* req_valid req_ready req_side.* req_data.*} {
      set pins [concat $pins [port_pins "cu${port}_$group"]]
    }
    set room [place_edge_pins $edge $pins $slots]
    puts [format "pins: cu%d on the %s edge, %d pins in %d slots, y %.1f to %.1f" $port $edge [llength $pins] $room $low $high]
    incr edge_slots $room
    incr edge_pins [llength $pins]
  }
  puts "pins: $edge edge, $edge_pins pins in $edge_slots slots"
}

# l2 channels under their queue tiles
set edge_slots 0
set edge_pins 0
for {set channel 0} {$channel < 4} {incr channel} {
  set low [expr {max($x0 + $channel * $queue_tile, $corner)}]
  set high [expr {min($x0 + ($channel + 1) * $queue_tile, $die_width - $corner)}]
  set slots [concat [edge_slots M5 $low $high $m5_strap $x0 {}] [edge_slots M7 $low $high $m7_strap $x0 {}]]
  set pins {}
  foreach group {rsp_data.* rsp_side.* rsp_valid rsp_ready req_credit req_valid req_side.* req_data.*} {
    set pins [concat $pins [port_pins "l2c${channel}_$group"]]
  }
  set slots [lsort -real -index 0 $slots]
  set room [place_edge_pins south $pins $slots]
  puts [format "pins: l2c%d on the south edge, %d pins in %d slots, x %.1f to %.1f" $channel [llength $pins] $room $low $high]
  incr edge_slots $room
  incr edge_pins [llength $pins]
}
puts "pins: south edge, $edge_pins pins in $edge_slots slots"

# register port, scan, clocks and resets over the centre
set low [expr {$x0 + $band_width}]
set high [expr {$x1 - $band_width}]
set slots [concat [edge_slots M5 $low $high $m5_strap $x0 {}] [edge_slots M7 $low $high $m7_strap $x0 {}]]
set pins {}
foreach group {scan_in.* scan_en cfg_rst_n cfg_clk cfg_req cfg_write cfg_addr.* cfg_wdata.* cfg_ack cfg_rdata.* rst_n clk scan_out.*} {
  set pins [concat $pins [port_pins $group]]
}
set room [place_edge_pins north $pins $slots]
puts "pins: north edge, [llength $pins] pins in $room slots"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
