# The router's coupling estimate for nets ahead of asynchronous set and reset pins, read on a routed
# database with its extracted wires. The estimate runs only inside a design repair, so the repair runs in a
# trial that is taken back, with every net held by dont_touch so that it cures nothing. The warning names
# only the worst net, so with NOISE_LIST=1 the loads of each named net come off it in an outer trial and
# the estimate is read again until no net is flagged.
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(NOISE_DB)
set ::clock_tree_built 1
source flow/timing.tcl
read_spef $::env(NOISE_SPEF)
if {[info exists ::env(NOISE_SDC)] && $::env(NOISE_SDC) ne ""} {
  foreach mode $timing_modes {
    set_mode $mode
    source $::env(NOISE_SDC)
  }
  set_mode [lindex $timing_modes 0]
}
set block [ord::get_db_block]
source eco/at_risk.tcl

proc read_estimate {} {
  begin_trial
  set_dont_touch [get_nets *]
  utl::teeStringBegin
  repair_design
  set text [utl::teeStringEnd]
  end_trial -undo
  if {![regexp {\n\s+final \|} $text]} {
    error "NOISE ERROR: the repair printed no table, so the estimate was not read"
  }
  if {[regexp {could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
         $text -> count net figure]} {
    return [list $count $net $figure]
  }
  if {[regexp {RSZ-9971} $text]} {
    error "NOISE ERROR: a coupling warning could not be parsed"
  }
  return {0 - 0}
}

# FIRST READING
set first [read_estimate]
lassign $first count worst figure
puts [format "NOISE ESTIMATE %d net(s) flagged, worst %s at %s of the supply" $count $worst $figure]

# EVERY FLAGGED NET
if {[info exists ::env(NOISE_LIST)] && $::env(NOISE_LIST)} {
  set table [open $::env(NOISE_LIST_FILE) w]
  puts $table "net\tgroup\tfigure\tdriver\tdriver_cell\tpins\tload_cells"
  begin_trial
  set listed 0
  while {$count > 0 && $listed < 200} {
    set net [$block findNet $worst]
    if {$net eq "NULL"} {
      error "NOISE ERROR: the estimate names $worst, which the database lacks"
    }
    set driver -
    set driver_cell -
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
        set driver_cell [[$inst getMaster] getName]
      } else {
        dict incr loads [[$inst getMaster] getName]
      }
    }
    set load_text [join [lmap {cell many} $loads {string cat $cell x $many}] ","]
    set group [expr {[dict exists $net_group $worst] ? [dict get $net_group $worst] : "other"}]
    puts $table [join [list $worst $group $figure $driver $driver_cell [llength [$net getITerms]] $load_text] "\t"]
    flush $table
    # The loads come off the net, which ends its reading. Nets behind it that the estimate reaches only
    # through it lose theirs too, so the drop in the count is written with it. A pad net's pins cannot come
    # off, so its port gets an ideal driver.
    set taken 0
    unset_dont_touch [get_nets $worst]
    foreach iterm [$net getITerms] {
      unset_dont_touch [get_cells [[$iterm getInst] getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![catch {$iterm disconnect}]} {
        incr taken
      }
    }
    if {$taken == 0} {
      foreach iterm [$net getITerms] {
        if {![catch {$iterm disconnect}]} {
          incr taken
        }
      }
    }
    if {$taken == 0 && [llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        set_drive 0 [get_ports [$bterm getName]]
        incr taken
      }
    }
    if {$taken == 0} {
      error "NOISE ERROR: no pin of $worst could be taken off, so the list ends short"
    }
    incr listed
    set before $count
    lassign [read_estimate] count worst figure
    if {$before - $count > 1} {
      puts $table "# [expr {$before - $count - 1}] more net(s) behind the net above lost their reading with it"
    }
  }
  end_trial -undo
  close $table
  puts "NOISE LIST $listed net(s) written to $::env(NOISE_LIST_FILE)"
}

# VERDICT
if {[lindex $first 0] == 0} {
  puts "NOISE PASS: the estimate flags no net ahead of a set or reset pin"
} else {
  puts [format "NOISE FAIL %d net(s) flagged, worst %s at %s of the supply" {*}$first]
  exit 1
}
