# RESET TREES
# Insertion delay and spread of each synchronized reset at its flops, at the slow corner in the func mode,
# and the recovery and removal slack of every scene.
foreach {prefix pattern} {clk_reset *u_reset_synchronizer.u_bypass rx_reset *u_rx_reset_synchronizer.u_bypass} {
  set source [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
  set start [get_property $source arrival_max_rise]
  set late {}
  foreach pin [get_pins -of_objects [get_nets ${prefix}_net_*] -filter "direction == input"] {
    if {[string match *_buffer_* [get_full_name $pin]]} {
      continue
    }
    lappend late [expr {[get_property $pin arrival_max_rise] - $start}]
  }
  puts [format "Reset tree %s: %d flop pins, insertion %.3f to %.3f ns from the mux, spread %.3f ns" $prefix \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}
foreach scene [get_scenes] {
  foreach side {max min} {
    report_checks -path_group asynchronous -path_delay $side -scenes $scene -format end -group_path_count 1
  }
}
