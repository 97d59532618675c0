# SUPPLY CHECK
# Every supply pin is on a net, and the grid of each core supply is in one piece.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are on no net, such as [lrange $unconnected 0 4]"
}
if {[llength [[[ord::get_db_block] findNet VDD] getSWires]]} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}
