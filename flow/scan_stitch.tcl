# SCAN CHAINS
# The flops are cut into horizontal strips of equal count, one chain each, and chain i runs from the
# rx_data[i] pad on the west edge to the tx_data[i] pad on the east edge. Strips are taken from the south,
# as the pads are. Within a strip the chain sweeps east in columns, up one column and down the next.
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set column_width 20.0
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flops cannot fill $scan_chains chains"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]

  # Order of the strip: by column, and in every other column from the north down.
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $rank]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $flop 0]
  }

  # A flop clocked through an inverter takes its value on the falling edge, so it heads the chain, where
  # the value it shifts out is still held when the rising edge takes it.
  set falling {}
  set rising {}
  foreach inst $order {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_inv* [[$driver getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $falling $rising]

  # A synchronizer's first stage may go metastable, so it never ends a chain. The last flop that is none
  # moves to the end.
  set names [lmap inst $order {$inst getName}]
  set last_safe [lindex [lsearch -all -not -glob $names *stage_first*] end]
  set order [concat [lreplace $order $last_safe $last_safe] [list [lindex $order $last_safe]]]

  # Chain start: the receive pad's core-side net.
  set scan_in [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
  set previous $scan_in
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
      $output connect $previous
    }
  }

  # Chain end: the constant input of the mux in front of the transmit pad, which scan_en selects.
  # Its select is scan_en, or a gate that scan_en enters.
  set pad_net [[[$block findInst u_pad_tx_data_$chain] findITerm c2p] getNet]
  set mux [driver_of $pad_net]
  if {$mux eq "NULL" || ![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    error "tx_data\[$chain\] is driven by no kit mux, so the chain has no place to end"
  }
  set select [[$mux findITerm S] getNet]
  set select_inputs [list $select]
  set select_gate [driver_of $select]
  if {$select_gate ne "NULL"} {
    foreach iterm [$select_gate getITerms] {
      lappend select_inputs [$iterm getNet]
    }
  }
  if {$scan_enable ni $select_inputs} {
    error "the mux [$mux getName] in front of tx_data\[$chain\] is not selected by scan_en"
  }
  set tie {}
  foreach pin {A0 A1} {
    set driver [driver_of [[$mux findITerm $pin] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      set tie $driver
      set chain_end [$mux findITerm $pin]
    }
  }
  if {$tie eq ""} {
    error "the mux [$mux getName] in front of tx_data\[$chain\] has no tied input for the chain"
  }
  set tie_net [$chain_end getNet]
  $chain_end disconnect
  $chain_end connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Chain $chain: [llength $order] flops, [llength $falling] on the falling edge"
}
