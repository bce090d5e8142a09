include = "signoff/opm_top.limits.toml"
design = "designs/opm_top.json"

[files]
synth = "build/opm_top/synth/opm_top.v"
def = "build/opm_top/final/opm_top.def"
gds = "build/opm_top/final/opm_top.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]
