# Kasese-TSC sign-off settings common to every layout of the block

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

# resets, asserted at the pin and released through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage", "u_reset_sync_core_*.stage", "u_reset_sync_desc.stage", "u_reset_sync_gate.stage", "u_reset_sync_l2w.stage", "u_reset_sync_mc.stage"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and each clk region releases it through its own reset synchronizer"

# The hclk reset synchronizer's first stage also qualifies the AHB bridge's early-access term, which
# the reset scheme does not allow, so the crossing is listed with its reason (doc/specification.rst,
# Resets).
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_bridge.u_hreset_sync.stage"]
modes = ["func"]
reason = "hresetn is asynchronous at the pin and the AHB bridge releases it through its two-stage reset synchronizer, whose second stage drives the internal reset. The first stage also qualifies the early-access term, so that ahb_hreadyout reads 1 from the assertion of hresetn while an access in the first hclk cycle after the release still gets its wait state; only that stage tells the two apart before the second edge. After a release near an hclk edge the stage has about 2.9 ns, one hclk cycle less about 0.4 ns of logic, to resolve before a bridge register samples it, and about 1.4 ns, less the 1.5 ns output budget as well, before the master samples ahb_hreadyout"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the reset synchronizers are left out of the chains, and the tester holds both resets released while scan_clk shifts"

# AHB bridge, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req_toggle", "u_ahb_bridge.hold", "u_ahb_bridge.down_ack"]
reason = "the request toggle, the hclk reset level and the acknowledge of the clk reset level reach clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_write", "u_ahb_bridge.held_word", "u_ahb_bridge.held_wdata"]
reason = "the access is held in hclk while its request toggle crosses, and clk loads it only once the synchronized toggle has changed"

# AHB bridge and interrupt, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.ack_toggle", "u_ahb_bridge.down", "u_ahb_bridge.hold_ack", "u_csr.irq_q"]
reason = "the answer toggle, the clk reset level, the acknowledge of the hclk reset level and the interrupt reach hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.answer_error", "u_ahb_bridge.answer_rdata"]
reason = "the answer is held in clk while its toggle crosses, and hclk reads it only once the synchronized toggle has changed"

# inputs that no register field reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an access is a NONSEQ or SEQ transfer, which ahb_htrans[1] alone tells from IDLE and BUSY, so the low bit of the transfer type is never needed"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable register fields are CTRL[3:0] and [11:8] and IRQ_STATUS and IRQ_ENABLE [6:0], the RC counters clear on any written value, and unlisted bits ignore writes, so write data bit 7 and bits 31:12 are never read"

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

# The grid is fed at the block's own M9 pins, the command's default. The chip's bumps and grid add
# their own share of drop on top of the block's (doc/integration.rst).
