set database $::env(ACCOUNT_DB)
set out $::env(ACCOUNT_OUT)
set mode $::env(ACCOUNT_MODE)
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set inputs [list $database]
foreach name {ACCOUNT_SPEF ACCOUNT_SAIF ACCOUNT_PINS} {
  if {[info exists ::env($name)]} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL cell account: $file not found"
    exit 1
  }
}
set_thread_count 4

# libraries of the corner
# Power is taken at TT and hold at SS or FF, each in a session of its own, because the port budgets
# hang on the register nearest the mean arrival, which moves when two corners share a session.
set corner {}
if {$mode eq "power"} {
  set corner TT
} elseif {$mode eq "hold"} {
  set corner $::env(ACCOUNT_CORNER)
}
if {$corner ne ""} {
  set lib_dir $platform_dir/lib/NLDM
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/fakeram7_64x256.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances
if {$mode in {cells nets power}} {
  set channel [open $out.cells w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [$master getName] [format %.5f $area] [$master getType] \
      [$inst isDoNotTouch] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] "\t"]
  }
  close $channel
}

# connectivity, one net a line with its driver and loads
if {$mode in {nets power}} {
  set channel [open $out.nets w]
  foreach net [$block getNets] {
    set pins {}
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]:[string index [$bterm getIoType] 0]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set direction O
      } elseif {[$iterm isInputSignal]} {
        set direction I
      } else {
        set direction B
      }
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:$direction"
    }
    puts $channel [join [concat [list [$net getName] [$net getSigType]] $pins] "\t"]
  }
  close $channel
}

# constraints and extracted wires
if {$corner ne ""} {
  set ::clock_tree_built 1
  read_sdc sdc/saumur_xbar_func.sdc
  read_spef $::env(ACCOUNT_SPEF)
}

# power at TT on the workload's activity
if {$mode eq "power"} {
  read_saif -scope saumur_xbar_tb/dut $::env(ACCOUNT_SAIF)
  report_activity_annotation
  report_power
  report_power -instances [get_cells *] -format json -digits 4 > $out.power.json
}

# hold: arrival and slack at each listed pin
# Pins without a path give no figure, and are written with a dash.
if {$mode eq "hold"} {
  set list_channel [open $::env(ACCOUNT_PINS)]
  set pin_names [split [string trim [read $list_channel]] "\n"]
  close $list_channel
  set channel [open $out.hold_$corner w]
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "FAIL cell account: pin $name not found"
      exit 1
    }
    set figures {}
    foreach property {arrival_min slack_min} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set value -
      }
      lappend figures $value
    }
    puts $channel [join [concat [list $name] $figures] "\t"]
  }
  close $channel
  report_checks -path_delay min -group_path_count 3 -format end
}
set label $mode
if {$corner ne ""} {
  append label " at $corner"
}
puts "cell account: $label of $database written to $out"
