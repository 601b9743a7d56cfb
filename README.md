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

The RTL is frozen at commit 64b94a5 (see below). Both levels are taken through
scan stitching, clock trees, routing, an ECO stage and GDS, and `signoff run`
has been run whole on each. **Neither level is signed off**: every miss of the
last runs is listed in `signoff/pending` with its figure and cause, and the
runs are recorded under `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| classification rate | at most 8 cycles per key per engine | 5.00 (FIGURE cycles_per_key) | final-signoff, bench |
| latency without contention | at most 62 cycles | 42 (FIGURE latency_cycles) | final-signoff, bench |
| clock | 900 MHz (1.111 ns) at SS | setup +8.5 ps engine, +4.6 ps top, every mode | final-signoff |
| hold at SS and FF | not negative | **-5.6 ps engine, -5.4 ps top at FF** (pending) | final-signoff |
| cells as placed | about 101,000 | 104,197 (4 x 21,211 + 19,353); 20,927 and 13,308 at synthesis | final-signoff |
| engine utilization | 54% of the core less banks and halos | **56.6%** (2,850 of 5,038 um²; growth 1.11, not the 1.06 the outline assumed) | final-signoff |
| channels between engines | at most 12 um | 11.904 um | floorplan of 8538d74 |
| skew within an engine | at most 80 ps | 36.5 ps (sign-off), 39.9 ps (flat) | final-signoff |
| skew across the hierarchy | at most 100 ps | **107.1 ps at SS**, 94.2 ps at FF (flat timing) | final-signoff |
| SLVT share | at most 25% | 15.3% engine, 3.6% top (route stage, before fill) | final-signoff, flow reports |
| static IR | 3% at 1.25 times peak: 0.5% engine, 1.9% top at peak | 0.154% engine, 1.41% top | final-signoff |
| scan | 32 chains within 5% of the mean, lockups at branch and partition changes | 391 to 392 flops (0.14%), 37 lockups; shift check passes | final-signoff |
| MBIST | March C- on all 37 macros through TAP and AXI4-Lite, on the final netlist | passes in gate simulation (bist_tap, bist_axi, two stuck-bit runs) | final-signoff, gatesim |
| coverage | 90% of lines and branches | top 99.8% / 99.7%, engine 100% / 100% | 2ff1839, CI |
| mutants | 26 of 30, 14 of 20 in control | top 26 / 16, engine 29 / 17 | 2ff1839, CI |
| DRC, LVS, routing | clean | clean on both levels | final-signoff |
| idle and MBIST power | idle cells at most 15% of full load; MBIST against functional | idle cells 10.5% (1.91 of 18.20 mW); MBIST 145.2 mW against 141.9 mW functional (102%) | final-signoff, targets |

Figures marked in bold miss their target. Timing through the SRAMs rests on
their typical-only views with a 10% derate, so it is an estimate.

## RTL freeze

The RTL was frozen at commit 64b94a5, the last commit that changed `rtl/`. The
testbench, models, constraints and flow have changed since, the RTL has not. From
here on an RTL change needs a reason from a report, a review finding or a failing
test. With the RTL frozen, the engine outline follows from 54% utilization of
its free area and the die from the engines. The locked limits carry both as
`die_area_um2` goals: the engine at most 15,880 um² and the top at most
83,750 um².

The locked `cells` limits (44,000 per engine, 26,000 for the top) are ceilings
at twice the specification's estimates, so that synthesis settings alone cannot
fail the size check. The planned size is the specification's: about 22,000 cells
per engine and 13,000 for the top, about 101,000 in all as placed. The engine
synthesizes to 20,927 cells and the top to 13,308; as placed in final-signoff
they are 21,211 and 19,353 (104,197 in all).

## Layout

```
rtl/common   wrappers for the SRAMs, clock gates and synchronizers
rtl/engine   cls_engine and its units
rtl/top      coati_cls and its units
models       simulation models of the three SRAM macro types
tb           self-checking top-level testbench (twelve runs)
model        Python reference model, table builder and case generator
tests        model tests (tests/model) and generated test cases (tests/cases)
constraints  SDC by level and mode (ps and fF)
flow         ORFS synthesis settings and the openroad stages per level, the top's clock tree
scripts      own checks (scan shift, flat timing, reset X, targets), make signoff, hand-off
signoff      sign-off configurations; *.limits.toml are the locked limits
designs      design descriptions that sign-off reads
runs         runs table, run records, layout pictures
doc          specification, interface, design review, integration notes
```

## Tools

The project needs, on PATH: `signoff` (the sign-off command, which judges every
check; only its SIGNOFF PASS signs a level off), OpenROAD with OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make, and Python 3.11 or newer.
ORFS is read from `$FLOW_HOME` and the ASAP7 platform from
`$FLOW_HOME/platforms/asap7`. Python packages for the model tests (pytest) are
installed into `build/venv` by the Makefile.

## Tests and builds

The test command is `make ci`, which `.ci/run` calls. It runs, and counts:

- `model-test`: the reference model's tests, which also rebuild every case under
  `tests/cases` and compare it with the committed files;
- `bench-engine`, `bench-top`: `signoff run --only lock,design,bench,coverage,mutants`
  on each level;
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
its inputs' content changes. `-final` writes `8_final.odb`, DEF, netlist, SPEF
and the GDS. `make cls_engine-abstract` writes the engine's LEF and its Liberty
views, one corner per session. `make coati_cls-bumps` regenerates the top's power
sources (`signoff/coati_cls_power.toml`) from its grid. `build/` may be a link to
a cache folder.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on the engine and then on the top, the idle and MBIST power runs,
the scan shift check (`scripts/scan_shift/run.sh`), flat timing across the
hierarchy (`scripts/flat_timing.sh`), the four-state reset check
(`scripts/reset_x.sh`) and the targets that the command does not measure
(`scripts/targets.py`), and ends with a summary; it takes hours and runs outside
CI. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels under `build/handoff/`.

## Open items

Every miss of the last sign-off runs stands in `signoff/pending` with its figure
and cause. The project's own checks that did not pass are listed there too,
under keys without a colon.
