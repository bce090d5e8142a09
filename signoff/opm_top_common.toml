# Macros, exceptions and crossings of the top, the same in both steppings.

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "opm_monitor"
lef = "build/opm_monitor/views/opm_monitor.lef"
gds = "build/opm_monitor/final/opm_monitor.gds"
report = "build/signoff/$monitor_run/report.json"
lib = { slow = "build/opm_monitor/views/opm_monitor_slow.lib", typical = "build/opm_monitor/views/opm_monitor_typical.lib", fast = "build/opm_monitor/views/opm_monitor_fast.lib" }

# In functional mode the scan pins keep the shift budget; they carry no functional path.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each into a synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*"]
reason = "APB request level into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge*", "u_reset_pipeline.core_in_reset*"]
reason = "core acknowledge and core-in-reset levels into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_alarm_aggregate.irq_level*"]
reason = "alarm interrupt level into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write*", "u_apb_bridge.hold_address*", "u_apb_bridge.hold_wdata*", "u_apb_bridge.read_hold*"]
reason = "address, data and direction held stable while the request or acknowledge level is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the top's chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored, as the register map states"
