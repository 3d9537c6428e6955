set design saumur_xbar
source tools/messages.tcl

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set build_dir build
if {[info exists ::env(BUILD)]} {
  set build_dir $::env(BUILD)
}
set flow_dir $build_dir/flow
file mkdir $flow_dir

set netlist $build_dir/synth/$design.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
set sdc_file sdc/${design}_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# strap pitches, also read by the pin placer
set m5_strap {0.300 0.120 0.072 5.4}
set m6_strap {0.513 0.288 0.096 5.4}
set m7_strap {2.700 0.544 0.128 21.6}

# libraries by corner
# Stages from the clock tree on set flow_fast_corner first, so that hold is repaired and timed at FF as well as SS.
# The hold fix after routing sets flow_fast_only and sees FF alone, as sign-off does.
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L}
if {[file exists $netlist]} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach tag {R SL} {
    if {[regexp "_ASAP7_75t_$tag\\M" $text]} {
      lappend vt_tags $tag
    }
  }
  unset text
}
set corners {slow SS}
set corner_option {}
if {[info exists flow_fast_corner]} {
  dict set corners fast FF
  define_corners {*}[dict keys $corners]
}
if {[info exists flow_fast_only]} {
  set corners {fast FF}
  define_corners fast
}
set vt_names {L LVT R RVT SL SLVT}
dict for {corner pvt} $corners {
  if {[dict size $corners] > 1 || [info exists flow_fast_only]} {
    set corner_option [list -corner $corner]
  }
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $lib_dir/fakeram7_64x256.lib
}

# design from the netlist or a saved stage
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_verilog $netlist
  link_design $design
}

# constraints
# Unmatched names are only warnings in the timer, so the read is captured and any such warning stops the stage.
tee -variable sdc_log [list read_sdc $sdc_file]
set unmatched [timer_unmatched_lines $sdc_log]
if {[llength $unmatched] > 0} {
  error "constraints name objects that do not exist: [join $unmatched {; }]"
}

# wire estimates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
