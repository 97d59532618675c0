# NETS AT RISK
# Every net on the way from a pad or a register to an asynchronous set or reset pin, to a scan enable, or to
# the select of a reset bypass, clock or scan multiplexer, grouped by where the way starts. The walk goes
# back from each such pin through buffers, inverters and the selects and inputs of multiplexers.
set async_pins {RESET_B SET_B}
set test_pins {SCE}
set test_mux_pattern {*u_cell}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc walk_back {net group_name} {
  upvar #0 net_group net_group
  if {[dict exists $net_group [$net getName]]} {
    return [dict get $net_group [$net getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set group port
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set group [walk_back [[$inst findITerm A] getNet] $group_name]
    } elseif {[regexp {^sg13g2_mux2_} $cell]} {
      set group [walk_back [[$inst findITerm A0] getNet] $group_name]
      walk_back [[$inst findITerm A1] getNet] $group_name
      walk_back [[$inst findITerm S] getNet] $group_name
    } elseif {[regexp {^sg13g2_tie} $cell]} {
      set group tie
    } elseif {[regexp {^sg13g2_IOPad} $cell]} {
      set group "pad [string range [$inst getName] 6 end]"
    } elseif {[[$inst getMaster] isSequential]} {
      set group "register [$inst getName]"
    } else {
      set group "logic [$inst getName]"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set group [walk_back [$input getNet] $group_name]
        }
      }
    }
  }
  dict set net_group [$net getName] $group
  return $group
}

set net_group [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set cell [[$inst getMaster] getName]
    if {$pin in $async_pins || $pin in $test_pins
        || ($pin eq "S" && [regexp {^sg13g2_mux2_} $cell] && [string match $test_mux_pattern [$inst getName]])} {
      walk_back $net x
    }
  }
}
set at_risk [dict create]
dict for {name group} $net_group {
  if {$group ne "tie"} {
    dict lappend at_risk $group $name
  }
}
