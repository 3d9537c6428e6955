# functional ECO on a routed database

# The database takes on a new netlist with laypnr's update_layout. It pairs registers, blocks and ports by
# name, proves which nets of the new netlist the old cells already carry, and adds only the gates that are
# left. It then places them, repairs setup where the edit cost slack, timed on extracted wires, and routes
# the changed nets globally. Cells that still serve keep their wires. The new netlist must carry the scan
# of the layout, or every scan flop counts as changed.
proc eco_take_netlist {netlist extract_args setup_margin} {
  tee -variable log [list update_layout -extract_args $extract_args -setup_margin $setup_margin $netlist]
  foreach code {ECO-0020 ECO-0022 ECO-0023 ECO-0033} {
    if {[regexp -line "\\\[INFO $code\\\] (.*)$" $log -> text]} {
      puts "eco: $text"
    }
  }
  if {[regexp {(\d+) change their kind} $log -> kinds] && $kinds > 0} {
    error "$kinds registers change their kind, so the netlist does not carry the scan of the layout"
  }
}
