include = "signoff/cls_engine.limits.toml"
design = "designs/cls_engine.json"

[files]
synth = "build/cls_engine/1_synth.v"
odb = "build/cls_engine/8_final.odb"
gds = "build/cls_engine/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cls_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cls_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cls_engine/mbist.sdc"]

# PORTS
# Every engine port faces a register in the top's spine across a channel of at most 12 um, so each side
# takes half of the period; clk is driven by the top's clock gate.
[[timing.port]]
name = "*"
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

# The top's staging buffer stands in the bench that tests the engine where it stands.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ENGINE BENCH
# Drives the engine's own ports, beside the top's bench that tests the engine where it stands. Together its
# runs simulate about 25,000 cycles.
[[extra_bench]]
top = "cls_engine_tb"
files = ["tb/cls_engine_tb_pkg.sv", "tb/cls_engine_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +case=mixed", "+test=traffic +case=updates +seed=2", "+test=rate", "+test=aged",
            "+test=bist", "+test=bist +stuck_macro=u_rule_bank1. +stuck_bit=5", "+test=resets"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset synchronizer or test mux of its own; the top's reset unit takes the pin's reset in test mode, and the port keeps the engine's pin list as the specification gives it"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# COVERAGE
[[coverage.exclude]]
module = "cls_walk_context"
text = ["end else if (root_rule) begin"]
reason = "the root decodes at level 0, where a leaf or fallback jumps to level 8 and a path ends by level 4, so the root never points at a rule list"
