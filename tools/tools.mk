# SYNTHESIS
SYNTH_THREADS := 4
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_THREADS := 4
PNR := laypnr
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# PICTURES AND FLOORPLAN RULES
# The router's databases are not readable by OpenROAD itself, so these read the DEF that each stage writes.
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads 1 -no_splash -exit
