# Sign-off of the top level (evora_apg): spine, PLL and the eight slice copies
# The bumps feed VDD, VSS and VDDPLL in the drop analysis: their points
# ([power] sources) are the list that the power grid stage writes, kept here
# so that a configuration without a layout still reads.
include = ["signoff/evora_apg.limits.toml", "signoff/evora_apg.power.toml"]
design = "design.json"

# Where the slice's hand-off views and the top's layout are found; an early
# run can point them at a trial (signoff run ... -D slice_dir=FOLDER).
[vars]
slice_dir = "build/slice"
top_dir = "build/top"

[files]
synth = "build/syn/evora_apg/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/evora_apg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evora_apg.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/evora_apg.capture.sdc"]

# PLL black box, from the analog data
[[macro]]
name = "apg_pll"
lef = "views/apg_pll.lef"
lib = { slow = "views/apg_pll_ss.lib", typical = "views/apg_pll_tt.lib", fast = "views/apg_pll_ff.lib" }
model = ["tb/models/apg_pll.sv"]

# slice partition, hardened at its own level; simulated here as its RTL
[[macro]]
name = "apg_slice"
lef = "$slice_dir/apg_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/apg_slice_ss.lib", typical = "$slice_dir/apg_slice_tt.lib", fast = "$slice_dir/apg_slice_ff.lib" }

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# crossings between aclk and pclk: the request and response FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_axil.u_req_fifo.wgray_q*", "u_axil.u_req_fifo.rgray_q*", "u_axil.u_rsp_fifo.wgray_q*", "u_axil.u_rsp_fifo.rgray_q*"]
gated_by = ["u_rst.west_q*"]
reason = "Gray-coded FIFO pointers, one bit changes at a time; the pclk halves take the synchronous pclk reset"

[[crossing]]
scheme = "qualified"
from = ["u_axil.u_req_fifo.mem_q*", "u_axil.u_rsp_fifo.mem_q*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.u_ready_sync.sync_q*"]
reason = "pclk ready, a level into the aclk register interface"

# crossings between aclk and refclk: the PLL interface
[[crossing]]
scheme = "synchroniser"
from = ["u_axil.pll_en_q*", "u_pllif.u_en_sync.sync_q*"]
reason = "the PLL enable into refclk, and as seen at the PLL back into aclk"

[[crossing]]
scheme = "qualified"
from = ["u_axil.pll_cfg_q*"]
reason = "PLL configuration, captured only while the synchronized enable is low"

# PLL lock, asynchronous to every clock
[[crossing]]
scheme = "synchroniser"
from = ["u_pll/LOCK"]
to = ["u_pllif.u_lock_aclk_sync*"]
reason = "lock status into aclk"

[[crossing]]
scheme = "reset"
from = ["u_pll/LOCK"]
to = ["u_pllif.u_lock_pclk_sync*"]
reason = "a lost lock clears the pclk lock synchronizer at once, which holds the pclk reset"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through one synchronizer per clock; the test-mode bypass muxes are kit cells, so in this mode rst_n reaches the synchronizers alone"

# scan
# Every register but those listed in the shift-mode constraints is swapped
# for its scan twin and chained in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after the floorplan"

# AXI4-Lite byte address bits 1:0
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is one 32-bit word, so the interface specification ignores byte address bits 1:0; the ports keep the full AXI4-Lite address"

# the committed feed points are those of the routed grid
[[rebuilt]]
committed = "signoff/evora_apg.power.toml"
built = "$top_dir/power_sources.toml"
