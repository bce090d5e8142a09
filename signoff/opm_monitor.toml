include = "signoff/opm_monitor.limits.toml"
design = "designs/opm_monitor.json"

[files]
synth = "build/opm_monitor/synth/opm_monitor.v"
def = "build/opm_monitor/final/opm_monitor.def"
gds = "build/opm_monitor/final/opm_monitor.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/opm_monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opm_monitor_shift.sdc"]

# The partition's port budgets are its own: 70% of the period outside, 30% inside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.622]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest field of the instance registers is 12 bits (CONTROL and STEP), so bits 31 to 12 of a register write are not stored"
