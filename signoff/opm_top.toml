include = ["signoff/opm_top.limits.toml", "flow/opm_top/bumps.toml", "signoff/opm_top_common.toml"]
design = "designs/opm_top.json"
patience = 2

[vars]
monitor_run = "opm_monitor"

[files]
synth = "build/opm_top/synth/opm_top.v"
def = "build/opm_top/final/opm_top.def"
gds = "build/opm_top/final/opm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/opm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opm_top_shift.sdc"]
