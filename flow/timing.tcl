# WIRES
# The layers take the platform's figures, which were fitted to extraction. Estimates before routing take
# those of the layers that carry most of the wiring.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning to the timer, so the run stops on it here.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no match).*$} $sdc_log]
if {[llength $unmatched]} {
  error "the constraints name objects that the design lacks:\n[join $unmatched \n]"
}
