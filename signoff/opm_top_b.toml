include = [
  "signoff/opm_top.limits.toml", "flow/opm_top/bumps.toml", "signoff/opm_top_common.toml",
  "signoff/opm_top_b_except.toml",
]
design = "designs/opm_top.json"
patience = 2

[vars]
monitor_run = "opm_monitor"

# Stepping B is an ECO of stepping A's routed top. The RTL and its synthesis are stepping A's.
[files]
synth = "build/opm_top/synth/opm_top.v"
def = "build/opm_top_b/final/opm_top.def"
gds = "build/opm_top_b/final/opm_top.gds"

[frozen]
start = "build/opm_top/final/opm_top.def"
keep = ["logic", "clock_tree", "outline", "placement"]
reason = "stepping B moves the result pins and repairs the paths to them; the logic, the clock tree, the outline and every other cell stay as in stepping A"
# The cells that the ECO removed or moved stand in the included except list, which make top-b-except
# writes from the ECO's layout.

# STEPPING B'S PORT BUDGETS
# The SDC sets them. The command binds the first port entry that matches, and the locked
# entries of 400 and 355 ps come first from the included limits, so those are the ones checked:
# the SDC's delays must reach at least them. The entries below restate stepping B's figures.
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[mode]]
name = "func"
sdc = ["constraints/opm_top_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opm_top_shift.sdc"]
