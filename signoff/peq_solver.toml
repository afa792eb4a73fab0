# Sign-off configuration of the solver, one flat level
include = "signoff/peq_solver.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Behavioural models that write, not OR, and lose read data after an idle cycle
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["probe_tdata[44]", "probe_tdata[45]", "probe_tdata[46]", "probe_tdata[47]", "probe_tdata[48]", "probe_tdata[49]", "probe_tdata[50]", "probe_tdata[51]", "probe_tdata[52]", "probe_tdata[53]", "probe_tdata[54]", "probe_tdata[55]", "probe_tdata[56]", "probe_tdata[57]", "probe_tdata[58]", "probe_tdata[59]", "probe_tdata[60]", "probe_tdata[61]", "probe_tdata[62]", "probe_tdata[63]"]
reason = "bits 63:44 of a probe beat carry nothing and are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's"
