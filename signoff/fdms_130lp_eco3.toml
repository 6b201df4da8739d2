include = ["signoff/fdms_130lp.limits.toml", "signoff/fdms_power.toml"]
name = "fdms_130lp_eco3"
design = "design.json"

# This configuration runs from the root of the copy that make builds for release 1.5, where the four patches
# of release 1.4 and the third ECO's patch of the RTL and testbench are applied in order, and build/ holds
# the metal-only ECO's layout on release 1.4's routed database.

[files]
synth = "build/fdms/results/ihp-sg13g2/fdms/base/1_2_yosys.v"
def = "build/fdms/final.def"
gds = "build/fdms/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# DECKS
# The extra rules run on one core over the whole die, and a release of over 10,000 cells leaves them out.
[decks]
extra_rules = false

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, their chains, the lockup latches and the scan output flops are added in the layout after synthesis."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latch where a scan chain passes from pclk flops to clk flops."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
  "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
  "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "No register is wider than 12 bits, so the upper write data bits are never stored."

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each reset asserts asynchronously and releases through a two-flop synchronizer in every domain that it clears."

# CONFIGURATION, PCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.transfer_request"]
to = ["u_config_sync.u_request_sync.stage1"]
reason = "Request of the four-phase handshake."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bundle_width", "u_apb_regs.bundle_height", "u_apb_regs.bundle_phase", "u_apb_regs.bundle_option",
  "u_apb_regs.bundle_swap"]
reason = "Held bundle. It changes only while no transfer is busy, and the core loads it through a clock gate opened by the synchronized request."

# HANDSHAKE AND STATUS, CLK TO PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_seen"]
to = ["u_apb_regs.u_acknowledge_sync.stage1"]
reason = "Acknowledge of the four-phase handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.next_valid"]
to = ["u_apb_regs.u_ready_sync.stage1"]
reason = "Level that tells the APB side that the core holds a valid set."

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.event_toggle"]
to = ["u_status_sync.u_event_sync.stage1"]
reason = "Status events as toggles, which change at most once in four clk cycles."

# FROZEN LAYOUT
# The ECO starts from the routed database of release 1.4, whose DEF make copies into the build. It changes
# wires and vias on Metal1 to Metal5 only.
[frozen]
start = "build/fdms/start/fdms.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "A metal-only change: four synchronizer resets move to spare high ties of release 1.4, and no cell is added, removed, resized or moved."

# ECO TARGETS
# Bounds from the plan (Release 1.5 and 2.2, section ECO targets). Each figure of the frozen check is taken
# under a name of its own, so that the run record keeps it.
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 40

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/fdms_1.5_*.lef"
built = "build/fdms/views/fdms_1.5_*.lef"

[[rebuilt]]
committed = "views/fdms_1.5_*.lib"
built = "build/fdms/views/fdms_1.5_*.lib"

[[rebuilt]]
committed = "views/fdms_1.5_*.sdc"
built = "build/fdms/views/fdms_1.5_*.sdc"

[[rebuilt]]
committed = "views/fdms_1.5_*_scan_chains.txt"
built = "build/fdms/views/fdms_1.5_*_scan_chains.txt"
