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
