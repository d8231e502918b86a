include = "signoff/srch_top.limits.toml"
design = "designs/srch_top.json"

[files]
synth = "build/srch_top/1_synth.v"
odb = "build/srch_top/6_final.odb"
gds = "build/srch_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srch_top_func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/srch_top_func.sdc", "constraints/srch_top_sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_top_shift.sdc"]

# the hardened slice, from its own run
[[macro]]
name = "srch_slice"
lef = "build/srch_slice/views/srch_slice.lef"
gds = "build/srch_slice/6_final.gds"
lib = { slow = "build/srch_slice/views/srch_slice_slow.lib", fast = "build/srch_slice/views/srch_slice_fast.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and clock gates take scan_en after synthesis; chains are stitched after placement"
