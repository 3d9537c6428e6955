set flow_fast_corner 1
set flow_scan_free 1
set input_db build/flow/3_place.odb
if {[info exists ::env(BUILD)]} {
  set input_db $::env(BUILD)/flow/3_place.odb
}
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set cell_count [llength [$block getInsts]]

# port buffers
# Sign-off wants a buffer between each switching port and the logic, and placement left most ports bare.
# The buffers are kept out of repair, which would otherwise take some of them out again.
set bare_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk cfg_clk scan_en}} {
    continue
  }
  # supply pins carry the signal type of their special nets only
  if {[$bterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  # A repair buffer that placement left at the port serves as its port buffer, and is kept out of later
  # repair, which took the one at cfg_rst_n out again.
  if {!$bare} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    continue
  }
  # The port keeps its net, whose name a netlist gives to the port itself, and the logic moves to a new
  # net behind the buffer. A port on a new net would share its name with the logic's net in Verilog.
  # Bus brackets stay out of the new names, which parasitics and netlists would otherwise escape apart.
  set plain_name [string map {[ _ ] {}} [$bterm getName]]
  set inner_net [odb::dbNet_create $block "${plain_name}_inner"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${plain_name}_port_buf"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set core [$block getCoreArea]
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr bare_ports
}
detailed_placement
puts "clock: $bare_ports ports given a buffer"

# macro clock pins off the tree
# The builder would give the macros a tree of their own, clocked far ahead of the registers. They are
# built on a tree from the clock root instead, after the registers, and trimmed to macro_lead ahead.
set macro_lead 60.0
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "macro [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend macro_pins $pin
  }
}

# register trees
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
puts "clock: register trees built after [expr {[clock seconds] - $start}] s"

# small clocks
# A clock of ten registers or fewer can be left without a tree, and then its port drives them all.
foreach name {clk cfg_clk} {
  set net [[$block findBTerm $name] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -buffer_name ${name}_root_buf -net_name ${name}_root
    puts "clock: $name drove $registers registers, buffered"
  }
}

# macro tree from the clock root
set root_net [[$block findBTerm clk] getNet]
set macro_net [odb::dbNet_create $block macro_clk_root]
foreach pin $macro_pins {
  $pin connect $macro_net
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] macro_clk_root_buf]
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $macro_net
set clk_box [[$block findBTerm clk] getBBox]
$root_buffer setLocation [$clk_box xMin] [expr {[$clk_box yMin] - 3 * $dbu}]
$root_buffer setPlacementStatus PLACED
clock_tree_synthesis \
  -clk_nets macro_clk_root \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
puts "clock: macro tree built after [expr {[clock seconds] - $start}] s"

# port budgets against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc macro_leads {} {
  global macro_pins
  set mean [mean_clock_arrival clk slow]
  set leads {}
  foreach pin $macro_pins {
    lappend leads [expr {$mean - [arrival_at [get_pins [[$pin getInst] getName]/clk] slow]}]
  }
  return $leads
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro tree trim
# The macro tree is as deep as the way from the clock pin to the far queue macros, so its lead moves with
# the placement. Buffers of its unbranched trunk are taken out while the macros are late, and small
# buffers at its root hold them back if they are early.
set leads [macro_leads]
puts [format "clock: macros %.1f ps ahead of the register mean at SS as built" [mean_of $leads]]
while {[mean_of $leads] < $macro_lead - 5.0} {
  set net $macro_net
  set removable ""
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    set next [[$buffer findITerm Y] getNet]
    set next_loads [$next getITerms]
    if {[llength $next_loads] == 2} {
      set removable [list $net $buffer $next]
    }
    set net $next
  }
  if {$removable eq ""} {
    break
  }
  lassign $removable upper buffer lower
  foreach iterm [$lower getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upper
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $lower
  estimate_parasitics -placement
  set leads [macro_leads]
}

# A pad stays only if it brings the lead nearer its target. One pad can cost most of the lead, and
# macros clocked with the registers need a hold buffer on nearly every input.
set padding 0
while {[mean_of $leads] > $macro_lead + 5.0} {
  set excess [expr {[mean_of $leads] - $macro_lead}]
  set pad_name macro_clk_pad_$padding
  set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net macro_clk_root -buffer_name $pad_name -net_name $pad_name]]
  estimate_parasitics -placement
  set leads [macro_leads]
  set offset [expr {abs([mean_of $leads] - $macro_lead)}]
  if {$offset < $excess} {
    incr padding
    continue
  }

  # pad removal
  set pad_input [[$pad findITerm A] getNet]
  set pad_output [[$pad findITerm Y] getNet]
  odb::dbInst_destroy $pad
  foreach iterm [$pad_input getITerms] {
    $iterm disconnect
    $iterm connect $pad_output
  }
  odb::dbNet_destroy $pad_input
  estimate_parasitics -placement
  set leads [macro_leads]
  puts [format "clock: pad %d taken out, since it left the macros %.1f ps off their lead" $padding $offset]
  break
}
detailed_placement
estimate_parasitics -placement
set leads [macro_leads]
puts [format "clock: macros %.1f to %.1f ps ahead of the register mean at SS, %d pad buffers" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $padding]

# timing before repair
proc worst_slack {side scene} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  set worst 1e9
  foreach {line slack} $slacks {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
puts [format "clock: before repair, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]
report_checks -path_delay min -group_path_count 5 -format end

# repair at both corners
# Shift paths are repaired too, because scan_en is left free. The hold margin covers the step from
# estimates to extracted wires.
set hold_margin 5.0
set repair_start [clock seconds]
repair_timing -setup -repair_tns 100
puts "clock: setup repaired in [expr {[clock seconds] - $repair_start}] s"

# Inputs taken at the mean arrival with no minimum delay need about 70 ps at SS, and every shift path a
# few. The delay cells that the platform bars give that in one cell where buffers need three or four,
# so they are freed for hold repair alone.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
set repair_start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $delay_cells
puts "clock: hold repaired in [expr {[clock seconds] - $repair_start}] s"
detailed_placement
check_placement
estimate_parasitics -placement

# figures at both corners
set leads [macro_leads]
puts [format "clock: macros %.1f to %.1f ps ahead of the register mean at SS" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
foreach clock {clk cfg_clk} {
  foreach scene {slow fast} {
    puts [format "clock: %s at %s, mean register arrival %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
report_tns -max -digits 1
puts [format "clock: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set cell_count_now [llength [$block getInsts]]
puts "clock: $cell_count_now instances, [expr {$cell_count_now - $cell_count}] added by the trees and repair"
puts "clock: done after [expr {[clock seconds] - $start}] s"

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
