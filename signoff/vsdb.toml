include = "signoff/vsdb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/vsdb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vsdb/base/6_final.odb"
gds = "build/flow/results/asap7/vsdb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flop swap and chain stitching run in the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the axi_clk or jtag_tck flops to the core_clk flops"
