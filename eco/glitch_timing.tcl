# NET TIMING FOR THE GLITCH ANALYSIS
# One corner and one mode a session, so that every slew is that corner's and every constant that mode's.
set corner $::env(GLITCH_CORNER)
set mode $::env(GLITCH_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GLITCH_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(GLITCH_SPEF)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SLEWS AND CONSTANTS
# A net's slews are those at its driver, the fastest edge each way. A net without a driving cell takes the
# slews at one of its loads. Slews are in ns between 20% and 80% of the supply, as the libraries give them.
set out [open $::env(GLITCH_OUT) w]
puts $out "net\tcell\tdriver\trise_ns\tfall_ns\tconstant\tclock"
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set iterm [driver_of $net]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
  } else {
    set cell port
    set name ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        break
      }
    }
  }
  if {$name eq ""} {
    continue
  }
  set pin [get_pins $name]
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} {
    set value -
  }
  puts $out [join [list [$net getName] $cell $name [get_property $pin slew_min_rise] \
    [get_property $pin slew_min_fall] $value [get_property $pin is_clock]] \t]
}
close $out

# VICTIMS
# The nets at risk by their group, and every net of a clock tree: from each register, latch, clock gate and
# SRAM clock pin back through buffers, inverters, clock gates and the inputs of the clock multiplexers to a
# pad, and the forwarded clock's way from its register to the pad. One session of the set writes them.
if {![info exists ::env(GLITCH_VICTIMS)]} {
  puts "GLITCH TIMING $corner $mode written"
  exit
}
source eco/at_risk.tcl

set clock_pins {CLK GATE_N A_CLK}
set clock_group [dict create]
proc walk_clock {net} {
  upvar #0 clock_group clock_group
  if {[dict exists $clock_group [$net getName]]} {
    return [dict get $clock_group [$net getName]]
  }
  dict set clock_group [$net getName] pending
  set driver [driver_of $net]
  set group port
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set group [walk_clock [[$inst findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_(sl|l)gcp_} $cell]} {
      set group [walk_clock [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_mux2_} $cell]} {
      set group [walk_clock [[$inst findITerm A0] getNet]]
      walk_clock [[$inst findITerm A1] getNet]
    } elseif {[regexp {^sg13g2_IOPad} $cell]} {
      set group "clock [string range [$inst getName] 6 end]"
    } else {
      set group "clock [$inst getName]"
    }
  }
  dict set clock_group [$net getName] $group
  return $group
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]
        && [[$iterm getMTerm] getName] in $clock_pins} {
      walk_clock $net
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "tx_clk"} {
    continue
  }
  foreach pad_pin [[$bterm getNet] getITerms] {
    set pad [$pad_pin getInst]
    if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      continue
    }
    walk_clock [[$pad findITerm c2p] getNet]
  }
}

set out [open $::env(GLITCH_VICTIMS) w]
puts $out "net\tgroup"
dict for {name group} $net_group {
  if {$group ne "tie"} {
    puts $out "$name\t$group"
  }
}
dict for {name group} $clock_group {
  if {![dict exists $net_group $name]} {
    puts $out "$name\t$group"
  }
}
close $out
puts "GLITCH TIMING $corner $mode written"
