set scan_chain_count 16

# Both stages of every two-flop synchronizer stay out of the chains, so that no chain can end on a first stage.
proc scan_synchronizer_names {} {
  set names {}
  foreach path [glob rtl/*.sv] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\mxbar_sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "no synchronizer instance found in rtl/"
  }
  return [lsort -unique $names]
}

proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set sync_pattern "(^|\\.)([join [scan_synchronizer_names] |])\\."
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "no scan_en net"
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
      continue
    }
    if {[regexp $sync_pattern [$inst getName]]} {
      incr kept
      continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no scan flop for $cell"
    }

    # the scan flop has more pins, so it replaces the instance under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_flop [odb::dbInst_create $block $master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
}

# Hilbert index on a 1024 x 1024 grid over the core
proc scan_curve_index {x y} {
  set index 0
  for {set step 512} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$step - 1 - $x}]
        set y [expr {$step - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc stitch_scan_chains {chain_file} {
  global scan_chain_count
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set span [expr {max([$core dx], [$core dy])}]

  # scan flops by clock domain, in curve order
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    set gx [expr {min(1023, int(1024.0 * ($x - [$core xMin]) / $span))}]
    set gy [expr {min(1023, int(1024.0 * ($y - [$core yMin]) / $span))}]
    dict lappend domains $root [list [scan_curve_index $gx $gy] $inst]
  }
  if {![dict exists $domains clk] || ![dict exists $domains cfg_clk]} {
    error "scan flops expected in clk and cfg_clk, found [dict keys $domains]"
  }
  if {[llength [dict keys $domains]] != 2} {
    error "scan flops in unexpected clock domains: [dict keys $domains]"
  }

  # sixteen chains within one flop of each other
  # The last chain carries the end of the clk flops, then a lockup latch, then every cfg_clk flop.
  set core_flops [lsort -integer -index 0 [dict get $domains clk]]
  set register_flops [lsort -integer -index 0 [dict get $domains cfg_clk]]
  set total [expr {[llength $core_flops] + [llength $register_flops]}]
  set chains {}
  set start 0
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    set end [expr {($k + 1) * $total / $scan_chain_count}]
    if {$k < $scan_chain_count - 1} {
      lappend chains [list clk [lrange $core_flops $start [expr {$end - 1}]]]
    } else {
      lappend chains [list "clk, a lockup latch and cfg_clk" [concat [lrange $core_flops $start end] [list lockup] $register_flops]]
    }
    set start $end
  }
  if {[llength [lindex $chains end 1]] - 1 - [llength $register_flops] < 1} {
    error "too few clk flops to lead the mixed chain"
  }

  # stitch scan_in[k] through chain k to scan_out[k]
  set list_file [open $chain_file w]
  set scan_en [$block findNet scan_en]
  set k 0
  foreach chain $chains {
    lassign $chain clock flops
    set previous [$block findNet "scan_in\[$k\]"]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$k\]"]
      [$block findBTerm "scan_in\[$k\]"] connect $previous
    }
    set position 0
    set last_inst ""
    foreach entry $flops {
      if {$entry eq "lockup"} {
        # lockup latch
        # It is open while clk is low, so the cfg_clk flop after it samples data that clk launched half a cycle before.
        set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
        if {$latch_master eq "NULL"} {
          error "no DLLx1_ASAP7_75t_L master for the lockup latch"
        }
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$k]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
        lassign [$last_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
        [$latch findITerm Q] connect $previous
        $latch setDoNotTouch 1
        puts $list_file "$k $position lockup [$latch getName]"
        continue
      }
      set inst [lindex $entry 1]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${k}_$position"]
        $qn connect $previous
      }
      set flop_clock [scan_clock_root [[$inst findITerm CLK] getNet]]
      puts $list_file "$k $position $flop_clock [string map {\\ {}} [$inst getName]]"
      set last_inst $inst
      incr position
    }

    # the tie that held scan_out low goes once the port is moved
    set port [$block findBTerm "scan_out\[$k\]"]
    set tie_net [$port getNet]
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set driver_insts {}
      foreach iterm [$tie_net getITerms] {
        lappend driver_insts [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
      foreach inst $driver_insts {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          set used 0
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $inst
          }
        }
      }
    }
    puts "scan: chain $k on $clock with [llength $flops] flops"
    incr k
  }
  close $list_file
}
