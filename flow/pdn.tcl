set input_db build/flow/1_floorplan.odb
if {[info exists ::env(BUILD)]} {
  set input_db $::env(BUILD)/flow/1_floorplan.odb
}
source flow/setup.tcl

# taps
# Rows stop 3 um short of the macro pin edges, under the keep-outs, and 1.08 um above and below the macros.
# The row ends are tap cells, so even the 10 um rows of the queue channels have a tap within reach.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 3.0 \
  -halo_width_y 1.08

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m5_strap offset width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap offset width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap offset width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and between M8 and M9 break cut spacing, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The macro supplies are M4 stripes across the macro. The core M5 straps cross them on the same pitch,
# which keeps every strap off the pin slots of the south edge.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply checks
set block [ord::get_db_block]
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
check_power_grid -net VDD -floorplanning -error_file $flow_dir/2_pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $flow_dir/2_pdn_vss.rpt

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
