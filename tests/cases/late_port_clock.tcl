# deliberate test bug: puts eight delay cells between the clock tree and one CU input register
# of the final database, so that this port register is clocked far behind the others. The clock
# report must then fail on the port register spread.
set database build/flow/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]
set target NULL
foreach inst [$block getInsts] {
  if {[string match {u_cu_ingress_0.in_data*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  puts "late_port_clock: no CU input register found"
  exit 1
}
set clock_pin [$target findITerm CLK]
set clock_net [$clock_pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set driver_net $clock_net
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $master fault_clock_delay_$stage]
  $cell setLocation [expr {round((10 + 3 * $stage) * $dbu)}] [expr {round(0.54 * $dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block fault_clock_delay_net_$stage]
  [$cell findITerm Y] connect $driver_net
}
$clock_pin disconnect
$clock_pin connect $driver_net

# The routed wires no longer fit the changed nets, so all are dropped and the report estimates them.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $database
puts "late_port_clock: [$target getName] clocked through 8 delay cells"
