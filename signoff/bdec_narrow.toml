include = "signoff/bdec.limits.toml"
design = "design.json"
patience = 3

# The narrowed block's flow folder, and the base build whose signed-off
# netlist it starts from; -D judges other builds.
[vars]
flow = "build/narrow"
base = "build/flow"

# The netlist is proved equal to the base's synthesized one, as the base's
# own is, and [frozen] holds it to the base's signed-off netlist.
[files]
synth = "$base/results/asap7/bdec/base/1_2_yosys.v"
odb = "$flow/results/asap7/bdec/narrow/6_final.odb"
gds = "$flow/results/asap7/bdec/narrow/6_final.gds"

# The scan chains keep the base's stitching, so that only buffers, sizes and
# clones differ from the start.
[frozen]
start = "$base/results/asap7/bdec/base/6_final.v"
keep = ["ports", "logic"]

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/bdec.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bdec.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

# PORTS HELD BY THE PROTOCOL

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arburst", "m_axi_arsize",
         "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "dictionary reads are INCR bursts of 16-byte beats from 16-byte aligned addresses, at most four beats long"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]"]
reason = "no writable register has bits 3:2 (CTRL and IRQ_ENABLE use bits 1:0, DICT_BASE bits 31:4)"

# SCAN

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement"

# POWER

# Feed points at the chip's bumps, printed from the narrowed floorplan by
# make narrow_power_sources. West of the cut they are the base's.
[power]
workload = "test=workload"
from_ns = "work_start_ns"
to_ns = "work_end_ns"
sources.VDD = [
  ["M9", 24.08, 25.0],
  ["M9", 32.08, 25.0],
  ["M9", 24.08, 75.0],
  ["M9", 32.08, 75.0],
  ["M9", 24.08, 125.0],
  ["M9", 32.08, 125.0],
  ["M9", 72.08, 25.0],
  ["M9", 80.08, 25.0],
  ["M9", 72.08, 75.0],
  ["M9", 80.08, 75.0],
  ["M9", 72.08, 125.0],
  ["M9", 80.08, 125.0],
  ["M9", 120.08, 25.0],
  ["M9", 128.08, 25.0],
  ["M9", 120.08, 75.0],
  ["M9", 128.08, 75.0],
  ["M9", 120.08, 125.0],
  ["M9", 128.08, 125.0],
  ["M9", 168.08, 25.0],
  ["M9", 176.08, 25.0],
  ["M9", 168.08, 75.0],
  ["M9", 176.08, 75.0],
  ["M9", 168.08, 125.0],
  ["M9", 176.08, 125.0],
  ["M9", 224.08, 25.0],
  ["M9", 232.08, 25.0],
  ["M9", 224.08, 75.0],
  ["M9", 232.08, 75.0],
  ["M9", 224.08, 125.0],
  ["M9", 232.08, 125.0],
  ["M9", 272.08, 25.0],
  ["M9", 280.08, 25.0],
  ["M9", 272.08, 75.0],
  ["M9", 280.08, 75.0],
  ["M9", 272.08, 125.0],
  ["M9", 280.08, 125.0],
]
sources.VSS = [
  ["M9", 44.08, 50.0],
  ["M9", 52.08, 50.0],
  ["M9", 44.08, 100.0],
  ["M9", 52.08, 100.0],
  ["M9", 44.08, 150.0],
  ["M9", 52.08, 150.0],
  ["M9", 92.08, 50.0],
  ["M9", 100.08, 50.0],
  ["M9", 108.08, 50.0],
  ["M9", 92.08, 100.0],
  ["M9", 100.08, 100.0],
  ["M9", 108.08, 100.0],
  ["M9", 92.08, 150.0],
  ["M9", 100.08, 150.0],
  ["M9", 108.08, 150.0],
  ["M9", 148.08, 50.0],
  ["M9", 156.08, 50.0],
  ["M9", 148.08, 100.0],
  ["M9", 156.08, 100.0],
  ["M9", 148.08, 150.0],
  ["M9", 156.08, 150.0],
  ["M9", 196.08, 50.0],
  ["M9", 204.08, 50.0],
  ["M9", 196.08, 100.0],
  ["M9", 204.08, 100.0],
  ["M9", 196.08, 150.0],
  ["M9", 204.08, 150.0],
  ["M9", 244.08, 50.0],
  ["M9", 252.08, 50.0],
  ["M9", 244.08, 100.0],
  ["M9", 252.08, 100.0],
  ["M9", 244.08, 150.0],
  ["M9", 252.08, 150.0],
  ["M9", 292.08, 50.0],
  ["M9", 300.08, 50.0],
  ["M9", 308.08, 50.0],
  ["M9", 292.08, 100.0],
  ["M9", 300.08, 100.0],
  ["M9", 308.08, 100.0],
  ["M9", 292.08, 150.0],
  ["M9", 300.08, 150.0],
  ["M9", 308.08, 150.0],
]

# OUTLINE

# The die that the chip top leaves the block: the base die less a
# full-height strip of 37.854 um, 321.754 x 165.624 um (53,290.2 um2). The
# width is the frozen netlist's floorplan-stage area (27,698.9 um2) over 54%
# of the core height, on the site grid, with the base's margins; the
# derivation is in the specification's Narrowed outline section.
[[goal]]
figure = "die_area_um2"
max = 53290.3

[[goal]]
figure = "die_width_um"
max = 321.754

# The frozen netlist fills 54% of the narrowed core at the floorplan stage.
# Sign-off counts the placed layout, with the tree, the repair buffers and
# the taps, which can only add to that figure.
[[goal]]
figure = "utilisation_pct"
min = 54.0
