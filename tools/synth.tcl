lassign $argv out_dir sdc_file file_list

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# 8 threads unless SYNTH_THREADS pins another count, for runs beside a long job
set thread_count 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set thread_count $::env(SYNTH_THREADS)
}
set_thread_count $thread_count

# slow corner, lvt first, macro last
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram7_64x256.lib

# barred cells
# DFFHQx4 has no scan twin. The flops must come out as DFFHQN, which the scan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# sources
set list_channel [open $file_list]
set sources {}
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_channel
read_rtl -top saumur_xbar {*}$sources

# registers as written
# The sign-off rtl check pairs registers by name, so constant and equal registers stay.
set_reset_inputs {rst_n cfg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so a token latency keeps
# the estimate from charging the clock tree to port paths. The tree behind clock gates still counts.
set_clock_latency 1 [get_clocks {clk cfg_clk}]

# instantiated clock gates
set_dont_touch [get_cells *.u_icg]

synthesize -stages $out_dir/stages
write_netlist $out_dir/saumur_xbar.v

# reports
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# registers by unit
# Logic cells of a flat netlist carry no module name, so only registers are counted by unit.
array set unit_registers {}
foreach register [all_registers -cells] {
    if {[get_property $register is_macro]} {
        continue
    }
    set unit top
    foreach part [split [get_full_name $register] .] {
        if {[string match u_* $part]} {
            regsub {_[0-9]+$} $part {} unit
            break
        }
    }
    incr unit_registers($unit)
}
set unit_channel [open $out_dir/units.rpt w]
foreach unit [lsort [array names unit_registers]] {
    puts $unit_channel [format "%-24s %8d" $unit $unit_registers($unit)]
}
close $unit_channel
puts "cells [llength [get_cells *]]"
