include = "signoff/coati_cls.limits.toml"
design = "designs/coati_cls.json"

[files]
synth = "build/coati_cls/1_synth.v"
odb = "build/coati_cls/5_repair.odb"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/coati_cls/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coati_cls/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/coati_cls/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/coati_cls/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/coati_cls/tap.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "cls_engine"
lef = "build/cls_engine/abstract/cls_engine.lef"
lib = { slow = "build/cls_engine/abstract/cls_engine_slow.lib", fast = "build/cls_engine/abstract/cls_engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
