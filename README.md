# Coati-CLS

Coati-CLS is the 5-tuple packet classifier of an enterprise router ASIC. It takes
IPv4 keys (source and destination address, ports and protocol) from four ingress
pipelines and returns a 64-bit action for each, at one classification per 8
cycles per pipeline at 900 MHz. Each pipeline has its own hardened engine,
`cls_engine`, which walks an extended grid-of-tries with path compression in its
own copy of the tables (four node banks and four rule banks). The top, `coati_cls`,
carries the keys, owns the shared action table, the table update path with atomic
root swaps, AXI4-Lite, MBIST and an IEEE 1149.1 TAP. The kit is ASAP7; timing is
signed off at SS (0.63 V, 100 C).

![Routed coati_cls](runs/coati_cls_routed_small.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration
are in [doc/integration.rst](doc/integration.rst).

## Status

Release 2.1 is release 2.0 with three repairs of the top's RTL (the AXI4-Lite
slave and the TAP's status word under `rst_n`, and the TAP's update edge), the
register-by-register proof and the skew checks at full strength, and a new
clock tree at the top (section Release 2.1). Both levels are signed off. One
`make signoff NUM_CORES=8` from an empty `build/`, in a clone beside the locked
limits, built both levels again (run release-2.1-2,
[runs/release_2_1_2.rst](runs/release_2_1_2.rst)) and passed all 20 steps:
**SIGNOFF PASS cls_engine** (28 checks) and **SIGNOFF PASS coati_cls**
(29 checks), both with the lock compared, and flat timing, power, the scan
checks, the hand-off and the abstract check. `signoff run --release` passes
on both levels (29 and 30 checks). The engine is identical to release 2.0's.
The run took 3 h 28 min. The first layout of release 2.1 (run release-2.1,
[runs/release_2_1.rst](runs/release_2_1.rst)) failed the top's `clk` port skew
at FF (58.6 ps against 55.55 ps) and had a clock leaf buffer without a load;
the top's tree now gives the result registers a tree of their own (`clk` port skew 22.3 to
23.2 ps) and removes such buffers, and `clk` and `tck` each drive a buffer
beside their pin. Nothing is open, so `signoff/pending` is gone. CI (`.ci/run` in a clean clone
with an empty HOME) passed at bc8ac08 in 17 min 10 s on an otherwise idle
machine, and at a2f72ac in 26 min 41 s at the lowest priority beside the
release run.

The RTL is frozen again at b58e4de, the last commit that changed it.
`make signoff` at c9bff3e rebuilds releases 1.3 and 1.4 (the run
release-1.4), and at 9a9e443 release 1.3 alone (the run release-1.3); on main
it builds release 2.1.

| target | specification | measured | run |
|---|---|---|---|
| classification rate | at most 8 cycles per key per engine | 5.00 (FIGURE cycles_per_key) | release-2.1-2, sign-off bench |
| latency without contention | at most 62 cycles | 43 cycles as the specification counts them, from the cycle that takes the key to the cycle with res_valid = 1 (FIGURE latency_cycles counts the 42 edges between them) | release-2.1-2, sign-off bench |
| clock | 900 MHz (1.111 ns) at SS | setup +17.3 ps engine, +22.5 ps top (sign-off), +17.3 ps flat, every mode | release-2.1-2 |
| hold at SS and FF | not negative | +3.1 ps engine, +1.3 ps top (sign-off, shift at FF); +8.6 ps SS, +1.3 ps FF flat | release-2.1-2 |
| slew, capacitance, fanout | within the kit's limits | clean at both levels; worst slew 299.9 ps engine, 298.9 ps top, against 320 ps | release-2.1-2 |
| cells as placed | about 94,300 (19,300 per engine, 17,100 top), spares apart | 94,178 (4 x 19,291 + 17,014); 20,919 and 13,674 at synthesis | release-2.1-2, spare report |
| spare cells | clusters with flops, inverters, buffers, NAND2, NOR2, AOI, OAI and XOR; at least 1.5% of each level's cells; a whole cluster within 30 um of every cell | engine 390 spares in 26 clusters (1.97%), top 675 in 45 (3.78%), with 104 and 180 tie cells; largest distance 24.43 and 24.19 um | release-2.1-2, spare report |
| top's ports | first cell or driver within 10 um of the pin | all 933 within 4.74 um; `clk` 1.20 um and `tck` 1.34 um from their port buffers | release-2.1-2, boundary_pins.tcl |
| clock nets above the leaves | twice the default spacing | rule on 12 engine nets and 76 top nets, coupling 38.38 and 125.36 fF | release-2.1-2, clock coupling |
| engine utilization | 54% of the core less banks and halos | 54.9% (2,767 of 5,038 um², spares included) | release-2.1-2, targets |
| outline | engine at most 15,880 um², die at most 83,750 um² | 88.512 x 176.64 um (15,635 um²), 224.424 x 367.47 um (82,469 um²), as release 1.3 | release-2.1-2 |
| channels between engines | at most 12 um | 11.90 um | release-2.1-2, targets |
| skew within an engine | at most 80 ps | 46.8 ps with the SRAM clock pins (flat) | release-2.1-2 |
| skew across the hierarchy | at most 100 ps | 81.0 ps at SS, 65.5 ps at FF, with the 37 SRAM clock pins (flat timing) | release-2.1-2 |
| port skew at the top | `clk` at most 55.6 ps | 23.2 ps at SS, 22.3 ps at TT, 22.5 ps at FF | release-2.1-2, sign-off clocks |
| SLVT share | at most 25% | 13.8% (engine 16.3%, top 3.0%), spares included | release-2.1-2, targets |
| static IR | 3% at 1.25 times peak: 0.5% engine, 1.9% top at peak | functional 0.149% and 0.727%; March C- window 0.320% and 1.327%; 1.25 x heavier: 0.40%, 1.66%, 2.06% together | release-2.1-2, signoff-power, targets |
| scan | 32 chains within 5% of the mean, lockups at branch and partition changes | 394 to 395 flops (0.13%), 37 lockups; shift and capture checks pass against the scan stage's own description | release-2.1-2 |
| MBIST | March C- on all 37 macros through TAP and AXI4-Lite, on the final netlist | passes in the sign-off's gate simulation of both levels | release-2.1-2 |
| coverage | 90% of lines and branches | top 99.76% / 99.75%, engine 100% / 100% | release-2.1-2 |
| mutants | 26 of 30, 14 of 20 in control | top 27 / 17; engine 30 / 20 with the engine bench, 29 / 17 by the top's bench alone (--release) | release-2.1-2, engine --release |
| DRC, LVS, routing | clean | clean on both levels | release-2.1-2 |
| idle and MBIST power | idle cells at most 15% of full load; MBIST against functional | idle cells 11.7% (2.15 of 18.38 mW) | release-2.1-2, targets |

Timing through the SRAMs rests on their typical-only views with a 10% derate, so
it is an estimate, and so is power and IR, since the SRAMs' power is the figure
their views and the locked limits give. The top's hold at FF is +1.3 ps in
shift mode, on a `key_data` input whose hold budget is 0 ps.

## Release 2.1

Release 2.1 is release 2.0 with three repairs of the top's RTL, laid out again
with two sign-off checks restored to their full strength. The engine's RTL and
flow did not change, and its layout came out identical to release 2.0's.

- The AXI4-Lite slave sees the core reset only through two flops on `clk_axi`
  (`cls_axi_slave`, `core_up`). Its ready outputs and responses change only at
  `axi_aclk` edges, so master and slave agree on every transfer when `rst_n`
  asserts alone. An access that closes while that copy is low never reaches
  the register file and is answered SLVERR with rdata 0. The readies fall at
  the second or third `clk_axi` edge after the assertion, so `rst_n`'s minimum
  length is now 6 `clk` cycles (6.7 ns), and the integration notes say how the
  chip takes key_ready, which still falls at once.
- The `clk` side of the TAP crossing keeps its handshake through `rst_n`: the
  status request follows the synchronized acknowledge and has no reset, and
  the held word loads 0 while the reset and its pipe are under way. The TAP
  reads the run's status, then 0, never a mix.
- The TAP loads its instruction register and the BIST_CTRL start request on the
  falling edge of `tck` in Update-IR and Update-DR, as IEEE 1149.1 does, with a
  copy of `trst_n` released at the rising edge for those flops. A start is now
  requested with `tck` stopped low in Update-DR.
- The top's configuration has no `[[retimed]]` entry. It listed the action
  table's per-generation match counter as a BIST address counter, with the
  merged BIST command copies and the recoded BIST state, and the command
  proves all of them register by register (`rtl` and `equiv` pass).
- Flat timing counts the 37 SRAM clock pins as sinks in both skew checks, in
  every mode and corner, and fails unless all 37 have an arrival.
- The top's clock tree gives the 296 result registers a tree of their own. They
  share the action gate with the action table, 100 um to the south, and in one
  tree they were clocked 60 ps after it, which broke the `clk` port skew at FF
  in the first layout (58.6 ps against 55.55 ps). Their tree and the action
  table's now hang side by side on the gate's buffer, each with its own delay
  buffers, and the port skew is 22 to 23 ps at every corner. `clk` and `tck`
  each drive a `BUFx16f` beside their pin, so every port of the top has its
  first cell within 4.74 um, and a clock leaf buffer that the tree leaves
  without a load is removed.

Each repair has a bench check that failed before it (runs/release_2_1.rst,
section The bench before the layout). The bench cannot reach inside the
design, so `make assertions` binds the handshake and instruction-register
assertions into the RTL in a build of its own (`scripts/assertions.sh`,
`tb/coati_cls_assertions.sv`). It runs outside CI and `make signoff`, and
passed at 5962d20 in all four runs.

## Release 2.0

Release 2.0 is the base layout for the next tape-out
([doc/release_2_0.rst](doc/release_2_0.rst)). It keeps release 1.3's outlines,
pins and pin order at both levels, so a chip floorplanned around release 1.4
takes it unchanged.

- Sources. Release 1.4's patches are part of `rtl/` and `tb/` since 7ecc7cd,
  where the RTL is frozen again. The default word's checks moved from the
  extra run `+test=default` into the axi, resets and bist_tap runs, so the
  bench has its twelve runs and `--release` judges the default word for
  coverage and mutants.
- Spare cells. Each level carries clusters of 15 spares (two scan flops, two
  inverters, two buffers, two NAND2, two NOR2, AOI21, OAI21, AOI22, OAI22 and
  XOR2, all LVT) with four tie cells, on a 24 um grid over its rows. Every
  spare input is tied low, every output is open, and the flops are on no clock
  net and in no chain. The placement step inserts them after global placement
  (`flow/common/spares.tcl`), as locked, don't-touch instances named
  `spare_*`, and `scripts/spares.tcl` reports and checks them.
- Port buffers. Every port buffer of the top stands beside its pin, as the
  engine's have since release 1.3, and the scan stage places the top's
  `scan_out` buffers beside their ports too. The clock ports `clk` and `tck`
  had no port buffer in release 2.0; release 2.1 adds them.
- Clock nets. Every clock net above the leaves, and the clock port nets, are
  routed with twice the default spacing on M4 and above (the top's clock port
  nets keep the default on M6, their pin layer).
- Hand-off. `make handoff` delivers a spare map per level, and compares GDS
  files with an earlier hand-off record by record.

The run release-2.0 ([runs/release_2_0.rst](runs/release_2_0.rst)) is
`make signoff NUM_CORES=8` in a fresh clone of d903c36 beside the locked
limits, with an empty `build/`, from 20:08 to 23:03 on 2026-12-26:

| step | verdict |
|---|---|
| `signoff run signoff/cls_engine.toml --record` | SIGNOFF PASS cls_engine: 28 passed, lock compared |
| `signoff run signoff/coati_cls.toml --record` | SIGNOFF PASS coati_cls: 29 passed, lock compared |
| `signoff run ... --release`, same databases | SIGNOFF PASS cls_engine: 29 passed; SIGNOFF PASS coati_cls: 30 passed |
| scan shift, both levels | SCAN SHIFT PASS |
| scan capture, both levels | SCAN CAPTURE PASS: engine 128 patterns, 327,936 bits; top 24 patterns, 302,952 bits |
| engine bench on the synthesized and final netlists | ENGINE GATESIM PASS: 56 of 56 runs |
| idle and MBIST power and IR | POWER PASS |
| flat timing | FLAT FAIL on 2,235 spare outputs without a net; FLAT PASS with 72f56a5's script on the same databases |
| four-state reset check | RESET_X PASS |
| targets | TARGETS PASS: 11 targets |
| spare reports | SPARES PASS at both levels |
| clock coupling | 38.38 fF (engine, 12 nets), 123.77 fF (top, 66 nets) |
| hand-off with spare maps | HANDOFF PASS |
| abstract fitness | ABSTRACT FAIL on the spare flops' open outputs; ABSTRACT PASS with 72f56a5's script on the same hand-off: most optimistic +6.1 ps at `u_engine2/scan_out[6]` |

CI (`.ci/run` in a clean clone with an empty HOME) passed at d903c36 in 18
minutes and at 5a3025d in 20 minutes 22 seconds, both beside the release
run on the same machine, and at 72f56a5 in 20 minutes 39 seconds beside the
abstract check's sessions. The release's bench runs are longer (the axi run
grew from 13,289 to 16,274 cycles), and the flow through the top's scan stage
now places and repairs the spares and the moved port buffers. Since 6d74ab6
the two bench steps take every core (`BENCH_JOBS`, from `nproc`), and CI
passed there in 18 minutes 9 seconds on an otherwise idle machine (benches
162 and 237 s, flow 230 s, early runs 36 and about 450 s).

The plan was reviewed before the layout (doc/design_review.rst, section
Release 2.0): the scan stage's clean-up destroyed spare buffers (fixed), the
top's `scan_out` buffers stood beside the engines (fixed), spare flops with
tied clocks are no fault at sign-off (its constrained check passed), the
plan's cluster count was wrong (corrected), and a change beside the result
registers that needs the ungated clock branch still needs a new clock wire
(a limit of the base). The first builds (runs/release_2_0_trials.rst) found
the spares without supplies, tie nets named as their tie cells, and five
spacing violations at the top's clock pins, each fixed before the release run.

## Release 1.4

This section describes release 1.4 as `make signoff` builds it at c9bff3e.
On main its patches are part of `rtl/` and `tb/`. The ECO's scripts, patches,
configuration and power runs (`eco/default_action/`, `flow/eco.mk`,
`scripts/default_run/`, `signoff/coati_cls_eco.toml`) stay in the tree,
outside the build and CI, and run at c9bff3e.

Release 1.4 adds a programmable default action on a miss: two registers,
DEFAULT_LO (0x024) and DEFAULT_HI (0x028), hold a 64-bit word that every result
with `res_hit = 0` carries in `res_action`. It is made as an all-layer ECO on
release 1.3's routed top, since the base layout has no spare cells
([doc/eco.rst](doc/eco.rst)). The engine is not touched, and release 1.3's RTL,
scripts and databases stay as they are: `make` still rebuilds release 1.3. The
RTL and bench changes are patches in `eco/default_action/`, applied to copies
under `build/coati_cls_eco/src`, and the ECO is `make coati_cls_eco` (edit,
hold repair, incremental route, extraction, GDS) on release 1.3's
`build/coati_cls/8_final.odb`. The review of the ECO plan is in
[doc/design_review.rst](doc/design_review.rst), section Release 1.4 ECO.

![ECO cells in the channel between the engines](runs/coati_cls_eco_detail.png)

The ECO ran in the run eco-1.4 ([runs/release_1_4_eco.rst](runs/release_1_4_eco.rst))
in 16 minutes, and its configuration `signoff/coati_cls_eco.toml` (which
includes the locked limits of the top) is signed off: **SIGNOFF PASS
coati_cls_eco** (30 passed), with equivalence of the final netlist against the
patched RTL synthesized alone, the RTL check against the patched RTL, the frozen
check against release 1.3's final top (ports, pins, pin order, outline and
placement kept), setup +28.5 ps and hold +4.0 ps in every mode, and the bench,
coverage, mutants and gate simulation on the patched sources.

| ECO figure (frozen check) | goal | eco-1.4 |
|---|---|---|
| cells_added | at most 1,000 (800 before the first run) | 972 |
| cells_removed | 0 | 0 |
| cells_resized | 0 | 0 |
| cells_moved | 0 | 0 |
| nets_rerouted | at most 2,000 (1,500 before the first run) | 1,758 |

The ECO's steps in the run eco-1.4 (10:04 to 11:55 on 2026-12-26, on
commits 0d7f162 and 6c22b39):

| step | verdict |
|---|---|
| `make coati_cls_eco` (edit, hold, route, extraction, GDS) | 972 cells added, two route passes, 0 faults, 977 s |
| `signoff run signoff/coati_cls_eco.toml --record` | SIGNOFF PASS coati_cls_eco: 30 passed |
| `signoff run signoff/coati_cls_eco.toml --release` | SIGNOFF PASS coati_cls_eco: 31 passed |
| default word's run, patched RTL and ECO netlist | DEFAULT RUN PASS: 5 of 5 runs |
| scan shift and capture of the ECO'd top | SCAN SHIFT PASS; SCAN CAPTURE PASS: 24 patterns, 302,952 bits |
| idle and MBIST power and IR | POWER PASS |
| flat timing | FLAT PASS: setup +20.1 ps, hold +24.3 ps SS and +3.2 ps FF, skew across the hierarchy 68.2 / 72.7 ps |
| four-state reset check, patched RTL | RESET_X PASS |
| targets | TARGETS PASS: 11 targets |
| hand-off of release 1.4 | HANDOFF PASS, the engine's 23 views as in release 1.3's hand-off |
| abstract fitness | ABSTRACT PASS: most optimistic +7.1 ps at `u_engine0/busy` (release 1.3: +9.4 ps) |

The 32 chains hold 391 to 404 flops (eight of them took a segment of twelve
new flops, with no new lockup latch), and the setup slack at the result
registers went from +403.6 to +364.2 ps.

The first run of the configuration (trial eco-1) added 944 cells and rerouted
1,667 nets against the plan's 800 and 1,500. The default word's nets run about
190 um from the ungated clock branch to the result registers and took most of
the repair buffers, so the goals were raised with that reason, and the record
of the run says so.

The engine's hand-off files are release 1.3's: `make handoff` delivers the
ECO'd top beside them, and the hand-off compared the engine's views with
release 1.3's hand-off of the run release-1.3 and found all 23 the same. The
manifests of both hand-offs read (first 16 hex digits of SHA-256):

| engine hand-off file | release 1.3 (release-1.3) | release 1.4 (eco-1.4) |
|---|---|---|
| `cls_engine.gds` | 86f01b5dc813cfed | 86f01b5dc813cfed |
| `cls_engine.lef` | a09154a6246eaf60 | a09154a6246eaf60 |
| `cls_engine_slow.lib` | 3e52445f0f1a238e | 3e52445f0f1a238e |
| `cls_engine_typical.lib` | dae58bde2c04f658 | dae58bde2c04f658 |
| `cls_engine_fast.lib` | fd9400d207461b5f | fd9400d207461b5f |
| `cls_engine.v` | d229c590711c2361 | d229c590711c2361 |
| `cls_engine_physical.v` | b8d2e0fe68319d11 | b8d2e0fe68319d11 |

The engine's SPEF and chain description differ only in their date line and
comment header, which the hand-off's checksums leave out since eco-1.4.

The run release-1.4 wrote every hand-off file again from its own build. Its
manifests give the same checksums for the engine's LEF, Liberty, netlists and
SDC and for the ECO'd top's, and different ones for the GDS, SPEF and chain
descriptions of both levels, which differ from eco-1.4's hand-off only in
their dates and headers: `diff` shows one `*DATE` line in each SPEF and the
commit in each chain description's comment, and `scripts/gds_same.py` finds
both GDS files the same record for record with the dates of the library and
its structures left out (`GDS SAME: 4196416 records` for the engine,
`9648050` for the top).

CI (`.ci/run` in a clean clone with an empty HOME) passed at 3f7dd55 in 17
minutes 41 seconds, with release 1.4's bench (`bench-eco`, 70 s) in it. It passed
again at 7444a23, the commit that records the run release-1.4, in 17 minutes
21 seconds.

The whole of it was rebuilt in the run release-1.4
([runs/release_1_4.rst](runs/release_1_4.rst)): `make signoff NUM_CORES=8` in a
fresh clone of dc29793 with an empty `build/`, from 12:59 to 17:39 on
2026-12-26 (4 h 40 min at 8 threads), built release 1.3 at both levels and the
ECO and passed all 28 steps, and `signoff run --release` passed on the same
databases for `cls_engine` (29 passed), `coati_cls` (30) and `coati_cls_eco`
(31). The ECO's final DEF and netlist have the same checksums as in
eco-1.4, and its figures above are the same. The first two sign-off runs of
that `make signoff` did not compare the lock, since the clone stood where the
locked limits were not in reach; the lock was compared in the ECO's sign-off
run and in all three `--release` runs (section The lock of the record).

## Release 1.3

Release 1.3 froze the RTL at commit 64b94a5. It (9a9e443) was
rebuilt from a clean checkout by one uninterrupted `make signoff` in the run
release-1.3 ([runs/release_1_3.rst](runs/release_1_3.rst)), and every one of its
sixteen steps passed. **Both levels are signed off**: `SIGNOFF PASS cls_engine`
and `SIGNOFF PASS coati_cls`, and `signoff run --release` passes at both levels
on the same databases. The project's own checks pass too: scan shift and
capture of both levels against the scan stage's own chain description, the
engine bench on the engine's synthesized and final netlists, idle and MBIST
power and IR, flat timing, the four-state reset check, the targets, the
hand-off, and the abstract check of the views against flat timing (largest
difference +9.4 ps, within 10 ps). Nothing is open, so `signoff/pending` is gone.

| target | specification | measured | run |
|---|---|---|---|
| classification rate | at most 8 cycles per key per engine | 5.00 (FIGURE cycles_per_key) | closure-signoff-2, bench |
| latency without contention | at most 62 cycles | 43 cycles as the specification counts them, from the cycle that takes the key to the cycle with res_valid = 1 (FIGURE latency_cycles counts the 42 edges between them) | closure-signoff-2, bench |
| clock | 900 MHz (1.111 ns) at SS | setup +20.1 ps engine, +27.7 ps top (sign-off), +20.1 ps flat, every mode | release-1.3 |
| hold at SS and FF | not negative | +3.2 ps engine, +3.6 ps top (sign-off); +24.8 ps SS, +3.2 ps FF flat | release-1.3 |
| slew, capacitance, fanout | within the kit's limits | clean at both levels; worst slew 314.3 ps engine, 294.5 ps top, against 320 ps | closure-signoff-2 |
| cells as placed | about 94,300 (19,300 per engine, 17,100 top) | 93,959 (4 x 19,293 + 16,787); 20,919 and 13,308 at synthesis | release-1.3 |
| engine utilization | 54% of the core less banks and halos | 53.8% (2,710 of 5,038 um²) | closure-signoff-2, targets |
| outline | engine at most 15,880 um², die at most 83,750 um² | 88.512 x 176.64 um (15,635 um²), 224.424 x 367.47 um (82,469 um²) | closure-signoff-2 |
| channels between engines | at most 12 um | 11.90 um | closure-signoff-2, targets |
| skew within an engine | at most 80 ps | 37.0 ps (flat) | release-1.3 |
| skew across the hierarchy | at most 100 ps | 59.1 ps at SS, 69.9 ps at FF (flat timing) | release-1.3 |
| SLVT share | at most 25% | 14.4% (engine 16.7%, top 4.1%) | release-1.3, targets |
| static IR | 3% at 1.25 times peak: 0.5% engine, 1.9% top at peak | functional 0.148% and 0.727%; March C- window 0.322% and 1.301%; 1.25 x heavier: 0.40%, 1.63%, 2.03% together | release-1.3, signoff-power, targets |
| scan | 32 chains within 5% of the mean, lockups at branch and partition changes | 391 to 392 flops (0.14%), 37 lockups; shift and capture checks pass against the scan stage's own description | release-1.3 |
| MBIST | March C- on all 37 macros through TAP and AXI4-Lite, on the final netlist | passes in gate simulation (bist_tap, bist_axi, two stuck-bit runs) | closure-signoff-2, gatesim |
| coverage | 90% of lines and branches | top 99.8% / 99.7%, engine 100% / 100% | release-1.3 --release |
| mutants | 26 of 30, 14 of 20 in control | top 26 / 17, engine 30 / 17 by the top's bench (--release, one further mutant proved equivalent); engine 30 / 20 with the engine bench | release-1.3 --release; mut1, mut2 |
| DRC, LVS, routing | clean | clean on both levels | release-1.3 |
| idle and MBIST power | idle cells at most 15% of full load; MBIST against functional | idle cells 10.7% (1.94 of 18.17 mW); MBIST 144.9 mW against 141.8 mW on the whole bist_axi run | release-1.3, targets |

Timing through the SRAMs rests on their typical-only views with a 10% derate, so
it is an estimate, and so is power and IR, since the SRAMs' power is the figure
their views and the locked limits give. The margins that are thin are listed in
the run records: the top's port skew at SS (49.8 of 55.6 ps in release-1.3, 42.7 in
release-1.2) and flat hold at FF (+3.2 ps in every mode, the ECO's margin).


Release 1.3 is commit 9a9e443 (the records follow at later commits). One
uninterrupted `make signoff NUM_CORES=8` ran in a clean clone with an empty
`build/`, from 03:19 to 06:01 (2 hours 42 minutes), in the run release-1.3:

| step | verdict |
|---|---|
| `signoff run signoff/cls_engine.toml` | SIGNOFF PASS cls_engine: 28 passed |
| `signoff run signoff/coati_cls.toml` | SIGNOFF PASS coati_cls: 29 passed |
| scan shift, both levels | SCAN SHIFT PASS |
| scan capture, both levels | SCAN CAPTURE PASS: engine 128 patterns, 327,936 bits; top 24 patterns, 300,648 bits |
| engine bench on the synthesized and final netlists | ENGINE GATESIM PASS: 56 of 56 runs |
| four-state reset check | RESET_X PASS |
| idle and MBIST power and IR | POWER PASS |
| flat timing | FLAT PASS |
| targets | TARGETS PASS: 11 targets |
| hand-off views | HANDOFF PASS |
| abstract fitness | ABSTRACT PASS: most optimistic +9.4 ps at `u_engine0/scan_out[1]` |

`signoff run signoff/LEVEL.toml --release` then ran on the same databases:
`SIGNOFF PASS cls_engine: 29 passed` (05:54 to 06:04) and `SIGNOFF PASS coati_cls: 30 passed` (06:05 to 06:20), with the recorded figures of `runs/signoff.csv` compared.

Release 1.2's hand-off was wrong in one file at its commit: the chain
description that it delivered (`scripts/scan_chains/`, at e25baa0) described
release 1.1's top, whose chains differ from the netlist and GDS built at that
commit in all 32 chains (the engine's description was right). Its copies are
kept in `runs/release_1_2/` as that run's record, written again from its final
netlists.

New in 1.3:

- The scan stage writes the description of the chains that it stitched
  (`build/LEVEL/scan_chains.chains`), the scan shift and capture checks hold
  the final netlists to it, and `make handoff` delivers the final netlists'
  description (`build/handoff/LEVEL/LEVEL.chains`). No committed file is an
  input to the checks. Two flops swapped in a copy of a final netlist fail both
  checks (run chain-swap, doc/test.rst, section Chain description).
- The engine's port buffers stand beside their pins, the engine's views are
  measured at the middle of the clock edges that the top's engine pins see,
  the hand-off SDC gives the test-mode path from `rst_n` to `key_ready` its own
  bound, and the abstract check takes an engine input's paths from that pin
  alone. The abstract check went from 645 pin checks beyond 10 ps to none
  (doc/handoff.rst, section Release).
- The engine bench runs on the engine's synthesized and final netlists as the
  step `cls_engine-gatesim` of `make signoff` (seven runs from four starts
  each, Verilator).
- `scripts/boundary_pins.tcl` measures each engine pin's port net, the top's
  wire to it and the transition or load against the view's table indices.

CI (`.ci/run` in a clean clone with an empty HOME) passed at b7cbb6b in
17 minutes 2 seconds, with a trial build beside it on the same machine, and at
9c8653d (the records) in 16 minutes 36 seconds.

## Release 1.2

Release 1.2 is commit e25baa0 (the records follow at later commits). One
uninterrupted `make signoff NUM_CORES=8` ran in a clean clone with an empty
`build/`, from 22:25 to 01:12 (2 hours 47 minutes), in the run release-1.2:

| step | verdict |
|---|---|
| `signoff run signoff/cls_engine.toml` | SIGNOFF PASS cls_engine: 28 passed |
| `signoff run signoff/coati_cls.toml` | SIGNOFF PASS coati_cls: 29 passed |
| scan shift, engine | SCAN SHIFT PASS |
| scan capture, engine | SCAN CAPTURE PASS: 128 patterns, 327,936 bits equal |
| scan shift and capture, top | FAIL: the committed chain description was of release 1.1's layout; PASS on the same netlists with the description written again (bf23eb1) |
| four-state reset check | RESET_X PASS |
| idle and MBIST power and IR | POWER PASS |
| flat timing | FLAT PASS |
| targets | TARGETS PASS: 11 targets |
| hand-off views | HANDOFF PASS |
| abstract fitness | ABSTRACT FAIL: 645 pin checks optimistic by more than 10 ps (5,931 with release 1.1's views), the most +295.4 ps at `key_ready[0]` from `rst_n` in shift mode |

`signoff run signoff/LEVEL.toml --release` then ran on the same databases:
`SIGNOFF PASS cls_engine: 29 passed` (01:05 to 01:15) and `SIGNOFF PASS coati_cls: 30 passed` (01:15 to 01:35), with the recorded figures of `runs/signoff.csv` compared.

New in 1.2:

- The views are measured in every mode at each corner and merged into one view
  per corner. Each clock-to-output arc has a late and an early path, each input
  setup, hold, recovery or removal tables over the input transition that bound
  every register behind the pin, the test pins have arcs, and the clock's tree
  paths are ordered (doc/handoff.rst, section Liberty views). The engine alone
  agrees with flat timing within 0.7 ps in every mode.
- The abstract check compares every pin of every view in every mode with flat
  timing and fails beyond 10 ps. On this run's top, the engines' views read hold
  at their outputs up to 39.6 ps earlier than release 1.1's views of the same
  engine (worst +24.5 ps at FF against +37.8 ps), and the top was repaired
  against them.
- The engine has its own bench (`tb/cls_engine_tb.sv`, seven runs), which kills
  the engine mutants 91, 96 and 109 (Mutant survivors, below).
- `make signoff` runs a capture simulation of each level's final netlist
  (`scripts/scan_capture/run.sh`): random patterns shifted in, the two capture
  pulses, and the unloaded bits compared with the same state forced into the
  flops (doc/test.rst, section Capture).
- The planned size is the placed size (about 94,300 cells).

CI (`.ci/run` in a clean clone with an empty HOME) passed at e25baa0 in
16 minutes 17 seconds, with the release run beside it on the same machine, and at
b26dee7 (the records) in 16 minutes 15 seconds.

## Release 1.1

Release 1.1 is commit c831a24 (the records follow at later commits). `make
signoff` ran in a clean clone (closure-signoff-2): from an empty `build/` at
91a4b1b through the flow of both levels, and then, fast-forwarded to 4e0868f
(the top's tree script only), once more, where the stage hashes kept the engine
and the top up to scan and the top ran again from its tree stage. That pass's
verdicts are the release's:

| step | verdict |
|---|---|
| `signoff run signoff/cls_engine.toml` | SIGNOFF PASS cls_engine: 28 passed |
| `signoff run signoff/coati_cls.toml` | SIGNOFF PASS coati_cls: 29 passed |
| scan shift, both levels | SCAN SHIFT PASS |
| four-state reset check | RESET_X PASS |
| idle and MBIST power and IR | POWER PASS |
| flat timing | FLAT PASS |
| targets | TARGETS PASS: 11 targets |
| hand-off views | HANDOFF PASS |
| abstract fitness | ABSTRACT PASS: largest difference +297.2 ps at `rst_n` (the reset bounds) |

`signoff run signoff/LEVEL.toml --release` then ran on the same databases, the
engine first: `SIGNOFF PASS cls_engine: 29 passed` and `SIGNOFF PASS coati_cls:
30 passed`, with the recorded figures of `runs/signoff.csv` compared
(16:38 to 17:06).

Closed since release 1.0: the top's two slew pins (its wires are cut at 120 um),
skew across the hierarchy and flat hold at the engines' outputs (the top's tree
was balanced on a mix of the fast and the slow corner; it now balances the slow
corner's late arrivals, and a buffer beside each clock gate drives its branch),
the top's IR in the March C- window (M8 and M9 lines as pairs of straps), hold in
shift and capture mode behind the top's clock gates (untimed in the flow), and
the views' `bist_mode` pins (no arc while the engine's functional constraints
held the pin). The diagnoses, the fixes and the figures before and after are in
the run record.

`make handoff` writes, for each level under `build/handoff/LEVEL/`: the GDS,
LEF, Liberty at SS, TT and FF, the final netlist with and without physical
cells, SPEF for SS, TT and FF, port-only SDC for every mode and corner, and a
manifest. `make abstract-check` compares the views with flat timing. The views
and the checks against them are described in
[doc/handoff.rst](doc/handoff.rst).

Wall time on this machine (8 threads): the flow of both levels from an empty
`build/` took 62 minutes (13:54 to 14:56); the second pass, with the top from
its tree stage, took 1 hour 37 minutes (14:58 to 16:36), 27 minutes of it in
the top's flow. CI (`.ci/run` in a clean clone with an empty HOME) took
19 minutes 11 seconds at 2c45100, with the release runs beside it on the same
machine, and 16 minutes 8 seconds at 6d06aa8 with nothing else running.

## RTL freeze

The RTL was frozen at commit 64b94a5. Release 2.0 lifted the freeze for one
change, the fold of release 1.4's patches into `rtl/` (7ecc7cd), and release
2.1 for three repairs of the top (b58e4de: the AXI4-Lite slave and the TAP's
status word under rst_n, and the TAP's update edge), each with a failing test
first. The RTL is frozen again at b58e4de, the last commit that changed it. An
RTL change needs a reason from a report, a review finding or a failing test. With the RTL frozen, the engine outline follows from 54% utilization of
its free area and the die from the engines. The locked limits carry both as
`die_area_um2` goals: the engine at most 15,880 um² and the top at most
83,750 um².

The planned size is the placed size of closure-signoff-2: about 19,300 cells per
engine and 17,100 for the top, about 94,300 in all (macros, tap and end cells
and fill aside). It replaces the first estimates of 22,000, 13,000 and 101,000,
which were counts at synthesis. No cells were added to the engine or function
taken out of the top to meet them. Spare cells (release 2.0) are counted
apart and do not count toward these figures.

| level | estimate | synthesized | placed | reason |
|---|---|---|---|---|
| engine | 22,000 | 20,919 | 19,318 | Eight contexts are the most the parameter allows. The 4,227 synthesis buffers and the one tie cell go, and repair, ports, tree, hold and scan add back 2,627. |
| top | 13,000 | 13,308 | 17,063 | The flow adds 1,666 hold buffers (826 of them for the 0 ps hold budgets of the inputs), 2,213 repair buffers, 865 port buffers, 226 clock tree buffers, 101 scan cells and 127 tie cells, and removes 1,443 synthesis buffers. |

The growth by kind of cell is in the Coati-CLS specification, section Size. The
locked `cells` limits (44,000 per engine, 26,000 for the top) stay at twice the
first estimates, so that synthesis settings alone cannot fail the size check.

## Layout

```
rtl/common   wrappers for the SRAMs, clock gates and synchronizers
rtl/engine   cls_engine and its units
rtl/top      coati_cls and its units
models       simulation models of the three SRAM macro types
tb           self-checking top-level testbench (twelve runs), assertions bound by make assertions
model        Python reference model, table builder and case generator
tests        model tests (tests/model) and generated test cases (tests/cases)
constraints  SDC by level and mode (ps and fF)
flow         ORFS synthesis settings and the openroad stages per level, the top's clock tree
scripts      own checks (scan shift, flat timing, reset X, targets), make signoff, hand-off
signoff      sign-off configurations; *.limits.toml are the locked limits
designs      design descriptions that sign-off reads
runs         runs table, run records, layout pictures
doc          specification, interface, design review, integration notes
eco          release 1.4's ECO scripts and patches, which run at c9bff3e
```

## Tools

The project needs, on PATH: `signoff` (the sign-off command, which judges every
check; only its SIGNOFF PASS signs a level off), OpenROAD with OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make, and Python 3.11 or
newer.
ORFS is read from `$FLOW_HOME` and the ASAP7 platform from
`$FLOW_HOME/platforms/asap7`. Python packages for the model tests (pytest) are
installed into `build/venv` by the Makefile.

## Tests and builds

The test command is `make ci`, which `.ci/run` calls. It runs, and counts:

- `model-test`: the reference model's tests, which also rebuild every case under
  `tests/cases` and compare it with the committed files;
- `bench-engine`, `bench-top`: `signoff run --only lock,design,bench,coverage,mutants`
  on each level. The engine's configuration runs two benches: the top's
  (`tb/coati_cls_tb.sv`), which tests the engines where they stand and gives
  their power, and the engine's own (`tb/cls_engine_tb.sv`), an extra bench
  that drives the engine's ports and checks every match against a walk of the
  loaded tables;
- `flow-ci`: the engine through synthesis, floorplan, power grid and global
  placement, then `flow/common/ci_checks.tcl` (fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin)
  and `scripts/check_floorplan.tcl` (utilization, keep-outs, pin sides, macro
  orientation, routing layers, scan flops);
- `early-engine`, `early-top`: `signoff run --early` on the placed engine and on
  the top's stitched database, with engine views taken from the repaired engine.

Flow stages per level are `make LEVEL-synth`, `-floorplan`, `-pdn`, `-place`,
`-repair`, `-scan`, `-cts`, `-route`, `-eco` and `-final` (LEVEL is `cls_engine`
or `coati_cls`), each saving a database under `build/LEVEL/` and rerun only when
its inputs' content changes. `-scan` also writes the stitched netlist
`5_1_scan.v` and the description of its chains, `scan_chains.chains`, in a
small stage of its own. `-final` writes `8_final.odb`, DEF, netlist, SPEF
and the GDS. `make cls_engine-abstract` writes the engine's LEF and its Liberty
views: one session per mode and corner measures the arcs, and one view per
corner holds those of every mode (doc/handoff.rst, section Liberty views). `make coati_cls-bumps` regenerates the top's power
sources (`signoff/coati_cls_power.toml`) from its grid. `build/` may be a link to
a cache folder.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on the engine and then on the top, the idle and MBIST power runs,
the scan shift check (`scripts/scan_shift/run.sh`), the scan capture check
(`scripts/scan_capture/run.sh`, random patterns shifted in, captured at speed
and shifted out, against the same state forced into the flops), the engine
bench on the engine's synthesized and final netlists
(`scripts/engine_gatesim/run.sh`, step `cls_engine-gatesim`), flat timing
across the hierarchy (`scripts/flat_timing.sh`), the four-state reset check
(`scripts/reset_x.sh`), the targets that the command does not measure
(`scripts/targets.py`), the spare report of each level (`make LEVEL-spares`,
`scripts/spares.tcl`), the coupling of the clock nets that take the clock
spacing rule (`make LEVEL-clock-coupling`, `scripts/clock_nets.tcl` and
`scripts/clock_coupling.py`), then the hand-off (`make handoff-coati_cls`) and
`make abstract-check`, and ends with a summary; it takes hours and runs outside
CI. Its sign-off runs record their figures in `runs/signoff.csv`
(`--record`), which later runs of the command are held to. The scan stage
writes the description of the chains it stitched
(`build/LEVEL/scan_chains.chains`), the two scan checks hold the final
netlists to it, and `make handoff` delivers the final netlists' description
("Coati-CLS test notes", section Chain description). `scripts/hold_buffers.tcl`
counts a database's hold buffers by path class, and `make LEVEL-spares-image`
draws a level with its spares highlighted.
The sign-off command compares the locked limits only where it finds the lock
beside the checkout; in a clone elsewhere it reports the lock item N/A and
still passes, as the first two sign-off runs of release-1.4 did, so read the
lock line of each run.

`make assertions` builds the top's bench with `tb/coati_cls_assertions.sv`
bound into the TAP crossing and the TAP, which the bench itself may not reach,
and runs the bist_fault, bist_tap, resets and tap runs (`scripts/assertions.sh`,
about 20 minutes, most of it compiling). It fails on an assertion, a failed run
or a checker that saw nothing, and runs outside CI and `make signoff`.

`make handoff` delivers both levels under `build/handoff/`, each with its spare
map (`LEVEL.spares`). Where the engine's views must stay those of an earlier
hand-off, the hand-off compares its GDS with that one's record by record
(`scripts/gds_same.py`), dates aside, and its other files by checksum
(doc/handoff.rst).

### Mutant survivors

We answered the twelve survivors of the mutant check (top 4 of 30 and 4 of 20 in control, engine 1 of 30 and 3 of 20). Four now have a test that kills them: one at the top and the three engine mutants that only a bench at the engine's own ports can reach. The others are listed below, each with the reason no test can kill it. Five are equivalent at the pins, either on their own or where the engine stands in the top. Three change only the order of results within a pipeline, which the specification leaves free. The RTL is unchanged.

| level | before (all, control) | after (all, control) | run |
|---|---|---|---|
| top | 26 of 30, 16 of 20 | 26 of 30, 17 of 20 | mutants-1 (before), mutants-2 (after) |
| engine | 30 of 30 (22 set aside), 17 of 20 | 29 of 30, 17 of 20 | mutants-1 (before), mutants-2 (after) |
| engine, with the engine bench | 29 of 30, 17 of 20 (mut0, without it) | 30 of 30, 20 of 20 | mut1, mut2 |

The figures come from `signoff run ... --only lock,design,bench,coverage,mutants -j 4` on each level. Every other group in those runs passed. The engine bench (`tb/cls_engine_tb.sv`) drives the engine's own ports and stands in `signoff/cls_engine.toml` as an `[[extra_bench]]`, since `designs/cls_engine.json` holds one bench and that is the top's, which tests the engine where it stands and gives its power. The command counts an extra bench for coverage and mutants but not at `--release`, where the engine stays at 29 of 30 and 17 of 20 (85%) by the top's bench alone; runs mut1 and mut2 (at b854c9d) are the engine's check with both benches, mut0 the same check without the engine bench (4 min 11 s, against 3 min 42 s with it). The command's gatesim check runs the design's bench only, so the engine bench's gate-level runs are the step `cls_engine-gatesim` of `make signoff` (`scripts/engine_gatesim/run.sh`, "Coati-CLS test notes", section Engine gate simulation). It runs all 7 runs on the synthesized and final netlists from the four starts, and in run gatesim-1.2 (2026-12-26, on release 1.2's netlists) all 56 passed, 202,600 cycles in 56 s of wall time at 4 threads. Engine mutant 22 was set aside by the unused-read rule in the first engine run and survived in the second, with no change to the engine's benches. So the analysis does not decide it the same way every time, and we give the argument below.

#### Killed

- **94** (top, control). `cls_tap.sv:116`: the TAP copies the held status word at every `tck` edge instead of only on the synchronized request. This shows the status about two `tck` cycles early. The `tap` run now calls `status_lag` twice. The first call is the original sweep, with refusals 10.5 to 22 ns after the falling edge that begins the walk. The second sweep (30 trials, 6 idle lengths by 5 offsets from 1.5 ns) puts the refusal just after the rising edge two cycles before Capture-DR. A capture must not show a refusal made after that edge. The mutant shows one in 4 of the 30 trials and fails the run. The design shows none (18 of 30 refusals fell in the checked window). The `tap` run grew from 49 to 94 us of simulated time, 0.42 s of wall time.

- **91** (engine, control). `cls_bank_arbiter.sv:102`: the rule banks go to a waiting context even when an aged rule write takes them. The engine bench's `aged` run holds `match_ready` high and loads a tree in which every walk makes one node read, so contexts return to the rule banks fast enough; 36 rule writes waited the full 16 cycles, and with the mutant a context read the aged write's row and returned its action 1023. The top cannot reach this: its case trees gave at most 10 waiting cycles in a row.
- **96** (engine, control). `cls_engine.sv:522`: `compare_pending` is dropped from the engine's BIST busy term. The engine bench's `resets` run ends a BIST episode right after a read and checks that busy stays 1 until that read's compare reaches `bist_fail`. The specification does not give busy cycle by cycle, so this is the bench's reading of it, stricter than the top needs: at the top the mutant stays harmless, as the controller's 16 drain cycles cover the compare.
- **109** (engine, control). `cls_walk_context.sv:106`: slot 4 keeps its last action index when it leaves ROOT. The `bist +stuck_macro` run of the engine bench sees a miss come back with a nonzero `match_action`; the engine's match outputs are its own ports, and the top's action table hides the index of a miss.

#### Equivalent

- **10** (top). `cls_engine_wake.sv:36`: `update_hold` is dropped from the idle flag of engine 1. `engine_idle` is read only by the BIST start condition, which also needs `commit_active = 0`. The sequencer drives `upd_valid` only in WAIT_ENGINES and SWAP and clears it on its way back to IDLE, so while `update_hold` is 1 the sequencer is busy and no start is accepted in either case.
- **18** (top). `cls_bank_arbiter.sv:88`: the chip enable of node bank 2 in engine 1 is stuck at 1, with its write enable unchanged. The bank only gains reads. Its read data is used only in the cycle after a granted read, by the context in READ, and by the BIST compare only in BIST mode, where the collar ignores the functional enable. A read launched in any other cycle replaces data that nothing reads.
- **22** (engine). `cls_engine.sv:245`: address bit 29 of slot 4 is stuck at 0 at node bank 2. The bit is bit 1 of nibble 8. Bank 2 serves levels 2, 6, 10 and 14, and its window holds nibble 8 only at level 6, in the third position. A path node at level 6 compares at most two nibbles (room is 4 - 2 in an odd quarter), and a branch node uses the first nibble alone. No decode reads the bit.

#### Equivalent where the engine stands in the top

The top's bench may not reach inside the design. The two mutants below change an engine output, but no input that the top can apply makes the change reach a pin of the top.

- **97** (top, control). `cls_engine.sv:514`: `key_ready` is inverted in the key term of engine 0's busy flag. Busy is read only by the wake logic. The mutant drops busy in the cycle after a key handshake, when the wake logic's three-cycle hold from the same handshake keeps the gate open and idle low. It raises busy only while the queue is full, when `queue_valid` already does.
- **102** (top, control). `cls_engine_status.sv:45`: the arrival terms (key, update, BIST command) are dropped from busy in engine 0. Each arrival is already in the wake rule. A key or update handshake starts the three-cycle hold, and an update not yet taken keeps `update_hold` high. A swap taken while ready is low meets a pending write, which keeps busy high. BIST commands reach an engine only while `bist_busy` is 1, which wakes every engine and blocks a new start. The engine's busy is 0 again before the controller's TAIL ends.

#### Order of results only

These three differ from the design at the pins only in which of several equal walk contexts serves a key, or which waiting context reads the rule banks first. That changes at most the order and exact cycles of results within one pipeline under contention. The specification leaves this order free, so a test that predicted it would be checking the RTL against itself.

- **26** (top). `cls_reset_unit.sv:76`: `open_count` resets to 7, so every gate stays open 8 cycles instead of 4 after a core reset. The open time itself is not visible at the pins. Every unit is idle and holds its output state under the extra edges, apart from the engines' slot rotation, which advances four more steps. A lone key takes the context of the current slot and has the same latency in every context.
- **27** (top). `cls_clock_gate.sv:9`: the enable of engine 1's gate is stuck at 1. The wake rule already opens the gate whenever the engine has work. The extra edges only turn engine 1's slot rotation, as for mutant 26.
- **101** (top, control). `cls_bank_arbiter.sv:115`: `rule_last_q` loads in every cycle, so after a cycle with no context grant the rotation starts again from context 0 instead of after the last winner. The rule banks still serve one waiting context at a time, at its own row.

The runs mutants-1 and mutants-2 are `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`, before and after commit 87a7e63. Top mutants 26, 27 and 101 stay listed as survivors with the arguments above.

## Open items

Nothing is open, so `signoff/pending` is gone: every miss of run release-2.1
passed in run release-2.1-2.

These weaknesses are known and not closed:

- The top's hold margin at FF is +1.3 ps in shift mode, on a `key_data` input
  with a 0 ps hold budget (sign-off and flat timing agree). Hold repair at the
  top was not counted again in this release.
- The bench cannot reach inside the design, so the instruction register's
  falling-edge update is seen only by `make assertions`, which runs outside CI
  and `make signoff`. The bench's edge monitors are zero-delay: they show an
  output that changes between `axi_aclk` edges, not metastability itself.
  The bench's one AXI4-Lite master is sequential, so it reaches the window in
  which SLVERR is mandatory only with rst_n falling before its valids rise.
- The spare flops' clock pins are tied, as the release asks, so a metal-only
  change that needs a register also needs a clock wire from the nearest leaf
  of its branch. Beside the result registers that is a leaf of the action
  gate's result tree, which release 2.1 split from the action table's, and the
  ungated `clk` branch is 73 to 146 um away (design review, row R5, measured
  on release 2.0).
- Four of the top's clusters stand in the east channel between the engines,
  which holds no functional cell; the grid covers every row.
- The metal-only change of the next release needs a flow stage of its own:
  the ECO stage removes and places fill again, which a frozen check of
  `base_layers` rejects.
- The sign-off command holds nets with a non-default rule to the LEF's
  spacing, so the clock spacing rule rests on the detailed router, which left
  no violation, and on the coupling figures.
- The engine's views are measured at a 30 ps clock edge at SS, the middle of
  the 14 to 44 ps that the top's engine pins see, so they are up to 3.7 ps off
  at any one engine. The top gives its north engines a slower edge than its
  south ones; a buffer beside each pin evened them out but lengthened the tree
  by 40 to 60 ps (trial-1.3).
- 41 engine outputs drove less than the views' lowest load index (0.89 to
  1.44 fF) in release 1.3, so their delays are extrapolated.
- The capture check's toggle figure is reported and not judged.
