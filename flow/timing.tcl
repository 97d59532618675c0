# WIRES
# The layers take the platform's figures, which were fitted to extraction. Estimates before routing take
# those of the layers that carry most of the wiring.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# MODES AND CORNERS
# Every mode is timed and repaired at both corners at once: setup binds at the slow corner, hold at the fast
# one, and the SRAMs' inputs need hold at the slow one too. A name in an SDC that matches nothing is only a
# warning to the timer, so the run stops on it here.
set timing_modes {func bist shift}
foreach mode $timing_modes {
  utl::redirectStringBegin
  read_sdc -mode $mode constraints/$mode.sdc
  set sdc_log [utl::redirectStringEnd]
  puts $sdc_log
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no match).*$} $sdc_log]
  if {[llength $unmatched]} {
    error "the $mode constraints name objects that the design lacks:\n[join $unmatched \n]"
  }
}

# The scenes are made once a session. The constraints are read again once the clock tree stands.
if {"func_slow" ni [lmap scene [get_scenes] {get_name $scene}]} {
  foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
}

# Worst and total negative slack of each scene, setup and hold, as a table in the log.
proc report_scene_slack {title} {
  puts "Slack by scene, $title (ns): scene, setup worst, setup total, hold worst, hold total"
  foreach scene [get_scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    puts [format "  %-11s %8.3f %9.3f %8.3f %9.3f" [get_name $scene] {*}$figures]
  }
}
