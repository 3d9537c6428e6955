set build_dir build
if {[info exists ::env(BUILD)]} {
  set build_dir $::env(BUILD)
}
set database $build_dir/flow/6_final.odb
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  set database $::env(CLOCK_REPORT_DB)
}
set port_spread_limit 50.0
if {[info exists ::env(CLOCK_PORT_SPREAD_PS)]} {
  set port_spread_limit $::env(CLOCK_PORT_SPREAD_PS)
}
set slew_limit 60.0
if {[info exists ::env(CLOCK_SLEW_PS)]} {
  set slew_limit $::env(CLOCK_SLEW_PS)
}
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
if {![file exists $database]} {
  puts "clock report: no database $database"
  exit 2
}

# typical and slow corners
set lib_dir $platform_dir/lib/NLDM
define_corners typical slow
foreach {corner pvt} {typical TT slow SS} {
  foreach group {AO OA SIMPLE} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_LVT_${pvt}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${pvt}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${pvt}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
read_db $database
set block [ord::get_db_block]

# functional constraints after the tree
set ::clock_tree_built 1
read_sdc sdc/saumur_xbar_func.sdc

# parasitics
# A routed design is extracted. Before routing the wires are estimated as the flow does.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  set spef [file join [file dirname $database] clock_report.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival_at {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc slew_at {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  return [tcl::mathfunc::max {*}$values]
}

report_worst_slack -max -digits 1

# port registers
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk scan_en}} {
    lappend inputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set failures 0
foreach clock {clk cfg_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    puts "clock report: $clock reaches no register"
    exit 2
  }
  # The slowest corner gives the widest slews, so the exact per-corner slew is read only at the 200 pins
  # slowest there, because reading it at every pin takes minutes.
  set ranked {}
  foreach pin $pins {
    lappend ranked [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $pin]
  }
  set slowest {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 199] {
    lappend slowest [lindex $entry 1]
  }
  foreach scene {typical slow} {
    set arrivals {}
    foreach pin $pins {
      set arrival [arrival_at $pin $clock $scene]
      if {$arrival eq ""} {
        puts "clock report: no $clock arrival at [get_full_name $pin]"
        exit 2
      }
      dict set arrivals [get_full_name $pin] [list $arrival [get_full_name [$pin instance]]]
    }
    set slew 0.0
    set slew_pin ""
    foreach pin $slowest {
      set value [slew_at $pin $scene]
      if {$value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
      }
    }
    set values {}
    dict for {name entry} $arrivals {
      lappend values [lindex $entry 0]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    set spread_pin ""
    set port_count 0
    dict for {name entry} $arrivals {
      lassign $entry arrival instance
      if {[dict exists $port_cells $instance]} {
        incr port_count
        if {abs($arrival - $mean) > $spread} {
          set spread [expr {abs($arrival - $mean)}]
          set spread_pin $name
        }
      }
    }
    puts [format "%s %s: %d registers, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
      $clock $scene [llength $pins] $low $mean $high [expr {$high - $low}]]
    puts [format "%s %s: clock pin slew %.1f ps at %s" $clock $scene $slew $slew_pin]
    puts [format "%s %s: %d port registers, %.1f ps from the mean at worst (%s)" $clock $scene $port_count $spread $spread_pin]
    if {$spread > $port_spread_limit} {
      puts [format "FAIL %s %s: port register spread %.1f ps is over %.1f ps" $clock $scene $spread $port_spread_limit]
      incr failures
    }
    if {$scene eq "typical" && $slew > $slew_limit} {
      puts [format "FAIL %s %s: clock pin slew %.1f ps is over %.1f ps" $clock $scene $slew $slew_limit]
      incr failures
    }
  }
}
if {$failures > 0} {
  exit 1
}
puts "clock report: pass"
exit 0
