# SYNTHESIS
SYNTH_THREADS := 4
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_THREADS := 4
PNR := laypnr
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Global and detailed routing take most of the run and scale with threads, so they get eight.
ROUTE_THREADS := 8

# The pad nets join the pad, its bond pad and the port by abutting pins, with no wire between them, which
# the extraction counts as opens unless told to go on.
export EXTRACT_ARGS := -allow_connection_faults

# Hold repair pads only the ends below the flow's hold margin. Left to itself, the router also pads ends that
# meet the margin narrowly, for coupling and variation that the margin already allows for: on the routed
# layout of release 1.6 that took 1,441 buffers (0.6% of the core) for 20 ends below the margin.
export HOLD_REPAIR_ARGS := -hold_missed_only

# PICTURES AND FLOORPLAN RULES
# The router's databases are not readable by OpenROAD itself, so these read the DEF that each stage writes.
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads 1 -no_splash -exit

# GDS
# The kit's seal ring and fill scripts run inside KLayout with the kit's technology loaded.
LAYOUT_EDITOR := klayout
LAYOUT_EDITOR_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(LAYOUT_EDITOR) -n sg13g2 -zz
