# UNCONSTRAINED ENDPOINTS
# check_setup only reports, so the run stops here on whatever it finds. A forwarded clock's own output port
# counts as an endpoint to it, though the clock is what that port carries, and scan inputs stay open until
# the chains are stitched.
foreach mode $timing_modes {
  set_mode $mode
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set setup_log [utl::redirectStringEnd]
  set untimed {}
  foreach line [split $setup_log \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning:|\[(INFO|WARNING) )} $name] || $name in $clock_sources} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst ne "NULL" && [[$inst findITerm [file tail $name]] getNet] eq "NULL"} {
      continue
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    puts $setup_log
    error "the $mode constraints leave [llength $untimed] endpoints, registers or loops untimed, such as [lrange $untimed 0 4]"
  }
}
set_mode func
