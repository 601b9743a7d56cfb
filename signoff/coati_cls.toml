include = ["signoff/coati_cls.limits.toml", "signoff/coati_cls_power.toml"]
design = "designs/coati_cls.json"

[files]
synth = "build/coati_cls/1_synth.v"
odb = "build/coati_cls/8_final.odb"
gds = "build/coati_cls/8_final.gds"

# OUTLINE
# Fixed at RTL freeze: 224.424 x 367.47 um, from 54% utilization of the engines.
[[goal]]
figure = "die_area_um2"
max = 82469.2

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

# CLOCKS
# In shift mode the divider's gate is held open, so axi_aclk forwards clk at the shift period.
[[timing.clock]]
name = "axi_aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["clk", "tck", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# The tester or the chip's scan router takes the other half of the period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
gds = "build/cls_engine/8_final.gds"
lib = { slow = "build/cls_engine/abstract/cls_engine_slow.lib", typical = "build/cls_engine/abstract/cls_engine_typical.lib", fast = "build/cls_engine/abstract/cls_engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Lockup latches hold scan data for half a cycle where a chain changes clock branch or enters an engine.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches of a scan chain"
