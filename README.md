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

![Placement of coati_cls](runs/coati_cls_placement_small.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration
are in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is complete at full size and passes its testbench; both levels are placed
on their designed floorplans and meet setup at SS with ideal clocks. There is no
clock tree, routing, GDS or full sign-off run yet, so **nothing is signed off**.

| target | specification | measured | commit and run |
|---|---|---|---|
| classification rate | at most 8 cycles per key per engine | 5.00 cycles per key (FIGURE cycles_per_key) | 64b94a5, testbench run test=workload |
| latency without contention | at most 62 cycles | 42 cycles (FIGURE latency_cycles) | 64b94a5, testbench run test=latency |
| cells, engine | about 22,000 | 20,927 at first synthesis (`NUM_CONTEXTS = 8`) | 809e653, runs/engine_trial_2.rst |
| cells, top alone | about 13,000 | 13,317 at first synthesis | 64b94a5, runs/top_trial_2.rst |
| cells, whole design | about 101,000 | 97,025 at synthesis (4 x 20,927 + 13,317) | as above |
| setup at SS, engine (placed, ideal clock) | WNS no worse than -55 ps at this stage | +18.0 ps, TNS 0 | 809e653, runs/engine_trial_2.rst |
| setup at SS, top (placed, ideal clock) | WNS no worse than -55 ps at this stage | +128.7 ps, TNS 0 | 64b94a5, runs/top_trial_2.rst |
| hold at SS and FF | not negative | +10.0 ps engine, +10.1 ps top, ideal clocks | as above |
| utilization in the engines | 54% | 47.6% at placement, before the tree and hold buffers | 809e653, runs/engine_trial_2.rst |
| channels between engines | at most 12 um | 11.90 um | 64b94a5, `make coati_cls-check` |
| SLVT share | at most 25% | not measured on the current runs | open |
| skew, IR drop, idle power, scan chains, MBIST on the final netlist | see the specification | not measured: no clock tree, grid analysis or stitched chains yet | open |

## Layout

```
rtl/common   wrappers for the SRAMs, clock gates and synchronizers
rtl/engine   cls_engine and its units
rtl/top      coati_cls and its units
models       simulation models of the three SRAM macro types
tb           self-checking top-level testbench (eleven runs)
model        Python reference model, table builder and case generator
tests        model tests (tests/model) and generated test cases (tests/cases)
constraints  SDC by level and mode (ps and fF)
flow         ORFS synthesis settings and the openroad stages per level
scripts      own checks and reports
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
- `bench-engine`, `bench-top`: `signoff run --only lock,design,bench,mutants` on each level
  (mutant survivors are listed in `signoff/pending` until the bench catches enough of them);
- `flow-ci`: the engine through synthesis, floorplan, power grid and global
  placement, then `flow/common/ci_checks.tcl` (fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin)
  and `scripts/check_floorplan.tcl` (utilization, keep-outs, pin sides, macro
  orientation, routing layers, scan flops);
- `early-engine`, `early-top`: `signoff run --early` on the placed engine and the
  synthesized top.

Flow stages per level are `make LEVEL-synth`, `-floorplan`, `-pdn`, `-place`,
`-repair` (LEVEL is `cls_engine` or `coati_cls`), each saving a database under
`build/LEVEL/` and rerun only when its inputs' content changes. `make
cls_engine-abstract` writes the engine's LEF and Liberty views for the top, one
corner per session. `build/` may be a link to a cache folder.

## Open items

- Clock tree, routing, GDS, hand-off views and the full `signoff run` of both levels.
- Scan chain stitching (flops are swapped to scan flops at placement; chains are
  not stitched), the scan shift simulation and MBIST on the final netlist.
- Coverage in CI and RTL freeze.
- The locked planned sizes (`cells = 44000` for the engine and `26000` for the top)
  are twice the specification's estimates of 22,000 and 13,000 cells; this is
  listed in `signoff/pending`.
