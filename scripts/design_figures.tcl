set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set def_file build/flow/3_place.def
if {[info exists ::env(BUILD)]} {
  set def_file $::env(BUILD)/flow/3_place.def
}
if {[info exists ::env(FIGURES_DEF)]} {
  set def_file $::env(FIGURES_DEF)
}
if {![file exists $def_file]} {
  puts "FAIL design figures: $def_file not found"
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
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL design figures: $def_file has no core area"
  exit 1
}

# areas and threshold voltages
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set unknown_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr logic_cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend unknown_vt [$master getName]
    } elseif {$vt eq "SL"} {
      incr slvt_cells
    }
  }
}
if {$logic_cells == 0} {
  puts "FAIL design figures: no standard cells in $def_file"
  exit 1
}
if {[llength $unknown_vt] > 0} {
  puts "FAIL design figures: no threshold voltage in the names [lsort -unique $unknown_vt]"
  exit 1
}
set failures 0

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set passed [expr {$utilization >= 46.0 && $utilization <= 50.0}]
if {!$passed} {
  incr failures
}
puts [format "%s utilization: %.1f%% (cells %.0f, taps %.0f, macros %.0f of a %.0f um2 core), 46 to 50 allowed" \
  [expr {$passed ? "PASS" : "FAIL"}] $utilization $cell_area $tap_area $macro_area $core_area]

set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
set passed [expr {$slvt_share <= 32.0}]
if {!$passed} {
  incr failures
}
puts [format "%s slvt share: %.1f%% (%d of %d standard cells, taps and fill not counted), 32 at most" \
  [expr {$passed ? "PASS" : "FAIL"}] $slvt_share $slvt_cells $logic_cells]

# scan chains traced back from each scan_out
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_faults 0
set chain_lengths {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open net"
      break
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "" || $length > 100000} {
      set fault "no driver on [$net getName]"
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DHL|DLL)} $cell]} {
      set net [[$inst findITerm D] getNet]
    } else {
      set fault "$cell [$inst getName] on the path"
    }
  }
  if {$fault ne ""} {
    puts "FAIL scan chain $chain: $fault after $length flops"
    incr chain_faults
    continue
  }
  puts "scan chain $chain: $length flops, $inversions inversions"
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains [tcl::mathop::+ 0 {*}$chain_lengths]
if {$chain == 0 || $chain_faults > 0 || $on_chains != $scan_flops} {
  puts "FAIL scan chains: $chain chains, $chain_faults broken, $on_chains of $scan_flops scan flops on them"
  incr failures
} else {
  puts "PASS scan chains: $chain chains, $on_chains scan flops, lengths [lsort -unique -integer $chain_lengths]"
}

if {$failures > 0} {
  puts "FAIL design figures: $failures failed"
  exit 1
}
puts "PASS design figures"
exit 0
