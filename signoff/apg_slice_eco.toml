# Sign-off of the slice partition after the metal-only ECO of metal revision 1 (apg_slice_eco)
# The RTL, bench and model are the patched copy that make eco-src writes to
# build/eco/src; the layout is the ECO's, made on the base's routed database.
include = "signoff/apg_slice_eco.limits.toml"
design = "build/eco/src/designs/apg_slice_eco.json"

# Where the layout is found; a check can point it at a copy (signoff run ... -D slice_dir=FOLDER).
[vars]
slice_dir = "build/eco/slice"

[files]
synth = "build/eco/syn/apg_slice/synth.v"
def = "$slice_dir/final.def"
gds = "$slice_dir/final.gds"

# The ECO changes metal only: the base's cells, clock tree, pins and outline
# stay as they were routed. layers lists the metal layers that the ECO left
# untouched.
[frozen]
start = "build/slice/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/apg_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apg_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/apg_slice.capture.sdc"]

# SRAMs
# The kit's views are typical only; the constraints derate them by 10%.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

# port budgets of the partition
# Derived from the top's budgets in constraints/apg_slice.func.sdc, where the
# reasoning stands beside the figures. They hold for both orientations.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [-0.025, 0.380]
output_ns = [-0.025, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "cfg_*", "fail_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.333333]
output_ns = [-0.035, 0.333333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                       # scan ports in func; every port in shift
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# asynchronous input
[[crossing]]
scheme = "other"
from = ["ctl_phy_idle"]
modes = ["func"]
reason = "the idle clamp holds the PHY outputs and fail_valid, and through fail_valid (take, head_free in u_flog) the load enables of the fail logger's output registers; it asserts asynchronously only together with the slice's reset, which follows before any register it moved is used, and it releases on pclk two edges after the slice's reset, with no record pending"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own: its reset arrives already bypassed from the spine and its clock gates take scan_en; the port keeps the partition's test interface complete for both orientations"

