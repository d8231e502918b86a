include = "signoff/srch_top.limits.toml"
design = "designs/srch_top.json"

# the top is read flat with its four slices, about 120,000 cells
patience = 3

# the slice's timing views; CI's early run takes those of the placed slice, with ideal clocks
[vars]
slice_views = "build/srch_slice/views"

[files]
synth = "build/srch_top/1_synth.v"
odb = "build/srch_top/6_final.odb"
gds = "build/srch_top/6_final.gds"

# power at peak load, over the workload's window with all four slices searching, the tracker on a block of 128
# fingers and samples at the real rate
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/srch_top_func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/srch_top_func.sdc", "constraints/srch_top_sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_top_shift.sdc"]

# the interrupt controller samples irq on the fabric clock, like the AHB outputs
[[timing.port]]
name = "irq"
modes = ["func", "sleep"]
output_ns = [0.0, 1.0]

# scan ports carry no data outside shift and keep half a core cycle there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "sleep"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# in shift the tester takes 40% of its period at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the hardened slice, from its own run
[[macro]]
name = "srch_slice"
lef = "build/srch_slice/views/srch_slice.lef"
gds = "build/srch_slice/6_final.gds"
lib = { slow = "$slice_views/srch_slice_slow.lib", typical = "$slice_views/srch_slice_typical.lib", fast = "$slice_views/srch_slice_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through srch_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pm_sleep_req", "pm_vdds_ok"]
reason = "the power manager's requests are asynchronous outside pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req_reg", "u_regs.bus_ack_reg", "u_regs.core_ready_reg", "u_regs.irq_level_reg"]
reason = "the AHB handshake's request and acknowledge, the core's readiness and the interrupt level, each through srch_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.rst_n_out_reg"]
reason = "the core reset, released on clk, is taken into the fabric domain through the AHB slave's own srch_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_addr[*]_reg", "u_ahb.bus_write_reg", "u_ahb.bus_wdata[*]_reg", "u_regs.bus_rdata[*]_reg"]
reason = "address, write data and read data are held for the whole four-phase handshake that qualifies them"

# word registers only, and no bursts
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a 32-bit word, so the byte offset is not decoded (other sizes get ERROR); a transfer is taken on htrans[1], since the slave ignores bursts and SEQUENTIAL is served as NONSEQUENTIAL"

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
module = "fakeram7_2048x39"
reason = "project model of an SRAM macro, which stands for a hard cell; the wrapper and all logic around it are mutated"

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "project model of an SRAM macro, which stands for a hard cell; the wrapper and all logic around it are mutated"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "project model of an SRAM macro, which stands for a hard cell; the wrapper and all logic around it are mutated"

# release 1.3's power and slack figures, recorded with no bound
# scripts/release_targets.py holds them to bounds from release 1.2, so that a miss leaves this verdict to the
# specification's limits
[[goal]]
figure = "power_mw"

# power_mw less the four slices at their own run's figure and the SRAMs at their allotment
[[goal]]
figure = "own_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"

# each SRAM's typical view leaks 0.1289 mW, which no change of the cells recovers
[[goal]]
figure = "cell_leakage_power_mw"
value = "leakage_power_mw - 4 * 0.1289"

[[goal]]
figure = "setup_slack_SS_ns"
value = "min(setup_slack_func_SS_ns, setup_slack_sleep_SS_ns, setup_slack_shift_SS_ns)"
