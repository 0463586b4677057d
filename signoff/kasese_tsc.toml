# Kasese-TSC sign-off configuration

include = "signoff/kasese_tsc.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/kasese_tsc.v"
def = "build/layout/kasese_tsc.def"
gds = "build/layout/kasese_tsc.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs from the kit, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the 32 chains between scan_in and scan_out"

# power from the busy part of the workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
