include = "signoff/fsync_subcarrier.limits.toml"
design = "designs/fsync_subcarrier.json"

# the build folder, which the Makefile passes as -D build=$(BUILD)
[vars]
build = "build"
# the power workload; the sustained one runs as -D workload=test=workload
workload = "test=virus"

[files]
synth = "$build/fsync_subcarrier/synth.v"
odb = "$build/fsync_subcarrier/final.odb"
gds = "$build/fsync_subcarrier/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsync_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync_subcarrier.shift.sdc"]

# run-time copy of the kit's view without power groups, so that the macro
# power given for the IR analysis is its whole power
[[macro]]
name = "fakeram_256x128"
lib = { typical = "$build/platform/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

# the top's memory, which the bench around the partition simulates
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[power]
# Power and drop are signed off on the power virus, over its measured
# window, which the bench prints.
workload = "$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after global placement, which connects the scan inputs and drives the tied scan outputs; functional mode holds both test inputs at 0"

[[allow]]
what = "unread_input"
names = ["ctrl_kp_shift[3]"]
reason = "KP_SHIFT runs from 1 to 8 and the loop shifts by KP_SHIFT - 1 in three bits, which bit 3 does not change, so synthesis drops it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable and its reset arrives synchronized from the top, so test mode has no use inside it; the port stays for the planned interface"

# Port budgets of the specification's table, counted outside the partition.
# Every input is driven by a top buffer and every output loads a top buffer.

# samples, clock and reset, west
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

# realigned symbols, east
[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.45]
load_ff = 4.0

# metric stream, peak data and settings, north
[[timing.port]]
name = "metric_*"
output_ns = [0.0, 0.7]
load_ff = 4.0

[[timing.port]]
name = "peak_*"
output_ns = [0.0, 0.7]
load_ff = 4.0

[[timing.port]]
name = "ctrl_*"
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

# scan chains, south
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 4.0

# clock, test mode and scan enable
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
