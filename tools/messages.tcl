# readings of the place-and-route tool's messages, for the flow's stage gates

# every global-route edge over the adjusted capacity still has free tracks
proc router_reserve_only {log} {
  return [regexp {all have free tracks} $log]
}

# constraint lines that name no object
proc timer_unmatched_lines {log} {
  return [regexp -all -line -inline {^.*not found.*$} $log]
}
