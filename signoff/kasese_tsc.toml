# Kasese-TSC sign-off configuration

include = ["signoff/kasese_tsc.limits.toml", "signoff/kasese_tsc_common.toml"]
design = "design.json"
patience = 2

# layout folder; a trial folder is given with -D layout=PATH
[vars]
layout = "build/layout"

# final database after the ECO stage, and the GDS streamed from that DEF
[files]
synth = "build/synth/kasese_tsc.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"
