# Kasese-TSC metal-only change

include = ["signoff/kasese_tsc.limits.toml", "signoff/kasese_tsc_common.toml"]
design = "design.json"
patience = 2

# released layout, the change's folder and its metal revision
[vars]
layout = "build/layout"
metal = "build/metal"
revision = "1"

# the RTL at the new revision, synthesized, and the changed database
[files]
synth = "build/synth/revision$revision/kasese_tsc.v"
def = "$metal/8_metal.def"
gds = "$metal/8_metal.gds"

# Only wires and vias of the signal layers may change. M8 and M9 carry the power grid alone.
[frozen]
start = "$layout/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change keeps every cell in place, the pins, the outline and the power grid, and rewires signal layers alone"
