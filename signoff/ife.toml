include = ["signoff/ife.limits.toml", "signoff/ir-$bumps.toml"]
design = "design.json"

# The IR sources model each bump by points over its pad (pad) or by one point (point).
[vars]
bumps = "pad"
odb = "build/finish/ife.odb"

[files]
synth = "build/synth/ife.v"
odb = "$odb"
gds = "build/gds/ife.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clocks, resets and test pins have no budget of their own, only the edge's driver
[[timing.port]]
name = ["clk", "sclk", "rst_n", "srst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports take the budgets of their edges
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.420]
load_ff = 4

# Scan shift keeps the west edge's budget on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, so the functional netlist is compared with shift held off"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Crossings between clk and sclk
[[crossing]]
scheme = "synchroniser"
from = ["compare.alarm_request", "compare.response_request", "safety_port.alarm_acknowledge", "safety_port.response_acknowledge", "safety_port.status_request"]
reason = "request and acknowledge levels of the four-phase handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["compare.response_data", "compare.response_last"]
reason = "the response word is held from before the response request rises until its acknowledge has returned"

[[crossing]]
scheme = "qualified"
from = ["safety_port.status_ctx"]
reason = "the requested context is held with the status request level until the main side has acknowledged it"

# Reset ports, asserted asynchronously in both domains and released through a synchronizer in each.
# Shift hands the resets to the ports through test_mode, and is not searched for crossings.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["main_reset.stage1_n", "main_reset.stage2_n", "main_reset_seen_by_safety.stage1_n", "main_reset_seen_by_safety.stage2_n"]
modes = ["func"]
reason = "main reset, asserted asynchronously and released through ife_reset_sync in the main and the safety domain; the safety port branches on it only after a further two-stage sclk synchronizer, which a pulse shorter than an sclk period reaches because the reset synchronizer holds it"

[[crossing]]
scheme = "reset"
from = ["srst_n"]
to = ["safety_reset.stage1_n", "safety_reset.stage2_n", "safety_reset_seen_by_main.stage1_n", "safety_reset_seen_by_main.stage2_n"]
modes = ["func"]
reason = "safety reset, asserted asynchronously and released through ife_reset_sync in the safety and the main domain; the main side's reply sequence branches on it only after a further two-stage clk synchronizer, and the alarm handshake is reset only while both resets are asserted"
