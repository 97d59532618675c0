read_db $::env(NETLIST_DB)

# Bond pads, pad-ring fillers and corners carry no logic and have no timing view, so they stay out.
set physical {}
foreach master [join [lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
