include = ["signoff/eisack.limits.toml", "signoff/eisack_common.toml"]
design = "design.json"

# The flow's results folder; -D results=FOLDER judges another build of the same commit.
[vars]
results = "build/eisack"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/eisack.gds"
