# The BIST engine runs on the functional clocks with the same pads and crossings, so the mode takes the
# functional constraints whole.
source constraints/func.sdc
