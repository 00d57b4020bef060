include = "signoff/asrc_b.limits.toml"
design = "eco/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asrc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc.sdc"]

# MACROS
[[macro]]
name = "asrc_lane"
lef = "build/asrc_lane/asrc_lane.lef"
gds = "build/asrc_lane/final.gds"
lib = { slow = "build/asrc_lane/asrc_lane_slow.lib", typical = "build/asrc_lane/asrc_lane_typical.lib", fast = "build/asrc_lane/asrc_lane_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc*_rst_n"]
to = ["u_lane*"]
reason = "each lane takes its raw core and ADC resets at its own pins and synchronizes them inside, where the lane's own run checks the reset scheme"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "raw resets, each into the reset synchronizers of the top's own regions"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "adc*_rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds every reset synchronizer output released, and the resets are held inactive by the tester"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of every response is zero by the specification"

# SCAN
# Layout feeds each lane's scan inputs from registers of the top instead of
# the ports. With scan_en low the lane ignores them, which the lane's own
# equivalence check proves, so both designs are compared with them held.
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout through the top's registers into each lane, and the top's own scan outputs are tied low in the RTL until then"

# LAYOUT
[files]
synth = "build/asrc_b_eco/synth.v"
def = "build/asrc_b_eco/final.def"
gds = "build/asrc_b_eco/final.gds"

# RELEASE 1.1 BASE
# This configuration signs off the metal-only change at revision B, which is
# no longer built: revision B is laid out from release 1.2's RTL
# (asrc_b.toml). It runs at commit 8262958. There the change is made in metal
# on release 1.1's routed top of revision B, so
# every cell, its place and the fill stay as they were, and so do the pins
# and the outline. Sign-off takes one frozen table, so the base layers bind
# here. Revision B's ports, pins and their order against revision A are held
# by the base, whose pins equal revision A's, and by make compare-pins, which
# compares the changed layouts of both revisions.
[frozen]
start = "build/asrc_b/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.2 is a metal-only change on release 1.1's base layers of revision B"
