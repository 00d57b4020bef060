include = "signoff/asrc_lane.limits.toml"
design = "designs/asrc_lane.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asrc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_lane.sdc"]

# PORT BUDGETS
# Functional ports and the ADC chain's input meet a register of the top beside
# the lane's edge, and the core chains run to the top's south edge (doc/plan.rst,
# Partition budgets). The scan entries stand ahead of the default, so that the
# core chains' minimum input delay of 50 ps binds for them.
[[timing.port]]
name = "scan_in[3]"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "scan_*"
input_pct = [6.75, 80.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_write.wr_gray*"]
to = ["u_loop.u_gray_sync.sync_first*"]
reason = "Gray-coded write row pointer, of which one bit changes per ADC cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "raw resets, each into reset synchronizers only; adc_rst_n also gives the core side the ADC reset state through u_adc_state_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds every reset synchronizer output released, and the resets are held inactive by the tester"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout, and scan_out is tied low in the RTL until then"

# LAYOUT
[files]
synth = "build/asrc_lane/synth.v"
def = "build/asrc_lane/final.def"
gds = "build/asrc_lane/final.gds"
