include = "signoff/srch_slice.limits.toml"
design = "designs/srch_slice.json"

[files]
synth = "build/srch_slice/1_synth.v"
odb = "build/srch_slice/6_final.odb"
gds = "build/srch_slice/6_final.gds"

# power at peak load, over the window of the top's workload in which every lane of the slice is busy
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/srch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_slice_shift.sdc"]

# every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# the top registers both ends of every slice port and keeps 60% of the cycle for its register and the channel wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

# in shift the tester and the top's unregistered scan wiring take the same share of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# the chains pass a lockup latch wherever they change clock branch, so that a later branch cannot shift twice
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches that the scan stitching places between clock branches of one chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and clock gates take scan_en after synthesis; chains are stitched after placement"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "project model of an SRAM macro, which stands for a hard cell; the wrapper and all logic around it are mutated"

# release 1.3's power and slack figures, recorded with no bound
# scripts/release_targets.py holds them to bounds from release 1.2, so that a miss leaves this verdict to the
# specification's limits
[[goal]]
figure = "power_mw"

# each SRAM's typical view leaks 0.1289 mW, which no change of the cells recovers
[[goal]]
figure = "cell_leakage_power_mw"
value = "leakage_power_mw - 3 * 0.1289"

[[goal]]
figure = "setup_slack_SS_ns"
value = "min(setup_slack_func_SS_ns, setup_slack_shift_SS_ns)"
