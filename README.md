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

The RTL is frozen at commit 64b94a5 (see below). Both levels were rebuilt from a
clean checkout by `make signoff` in the run closure-signoff
([runs/closure_signoff.rst](runs/closure_signoff.rst)). **`cls_engine` is signed
off** (`SIGNOFF PASS cls_engine`). **`coati_cls` is not signed off**: its
sign-off is `SIGNOFF OPEN` on two slew pins, and the project's own checks miss skew across
the hierarchy, flat hold at the engines' match outputs and the top's IR drop in
the March C- window. Each miss stands in `signoff/pending` with its figure and
cause.

| target | specification | measured | run |
|---|---|---|---|
| classification rate | at most 8 cycles per key per engine | 5.00 (FIGURE cycles_per_key) | closure-signoff, bench |
| latency without contention | at most 62 cycles | 42 (FIGURE latency_cycles) | closure-signoff, bench |
| clock | 900 MHz (1.111 ns) at SS | setup +12.0 ps engine, +26.2 ps top, every mode | closure-signoff |
| hold at SS and FF | not negative | +3.1 ps engine, +3.1 ps top (sign-off); **-9.0 ps SS, -6.1 ps FF flat** at the engines' match outputs | closure-signoff |
| slew, capacitance, fanout | within the kit's limits | engine clean; **top 2 pins at 346 and 342 ps against 320 ps** | closure-signoff |
| cells as placed | about 101,000 | 93,902 (4 x 19,318 + 16,630); 20,919 and 13,308 at synthesis | closure-signoff |
| engine utilization | 54% of the core less banks and halos | 53.8% (2,710 of 5,038 um²) | closure-signoff, targets |
| outline | engine at most 15,880 um², die at most 83,750 um² | 88.512 x 176.64 um (15,635 um²), 224.424 x 367.47 um (82,469 um²) | closure-signoff |
| channels between engines | at most 12 um | 11.90 um | closure-signoff, targets |
| skew within an engine | at most 80 ps | 38.2 ps (sign-off), 42.0 ps (flat) | closure-signoff |
| skew across the hierarchy | at most 100 ps | **136.2 ps at SS**, 82.8 ps at FF (flat timing) | closure-signoff |
| SLVT share | at most 25% | 14.4% (engine 16.6%, top 4.1%) | closure-signoff, targets |
| static IR | 3% at 1.25 times peak: 0.5% engine, 1.9% top at peak | functional 0.149% and 1.409%; March C- window 0.322% and **2.029%**; 1.25 x heavier: 0.40%, **2.54%**, 2.94% together | closure-signoff, signoff-power, targets |
| scan | 32 chains within 5% of the mean, lockups at branch and partition changes | 391 to 392 flops (0.14%), 37 lockups; shift check passes against the committed chain description | closure-signoff |
| MBIST | March C- on all 37 macros through TAP and AXI4-Lite, on the final netlist | passes in gate simulation (bist_tap, bist_axi, two stuck-bit runs) | closure-signoff, gatesim |
| coverage | 90% of lines and branches | top 99.8% / 99.7%, engine 100% / 100% | closure-signoff |
| mutants | 26 of 30, 14 of 20 in control | top 26 / 17, engine 29 / 17 | closure-signoff |
| DRC, LVS, routing | clean | clean on both levels | closure-signoff |
| idle and MBIST power | idle cells at most 15% of full load; MBIST against functional | idle cells 10.7% (1.94 of 18.16 mW); MBIST 144.9 mW against 141.8 mW on the whole bist_axi run, 200.1 mW in its March C- window | closure-signoff, targets |

Figures marked in bold miss their target. Timing through the SRAMs rests on
their typical-only views with a 10% derate, so it is an estimate, and so is
power and IR, since the SRAMs' power is the figure their views and the locked
limits give.

## Release 1.0

Release 1.0 is commit 1841762. `make signoff` ran end to end in a clean clone
(closure-signoff): from an empty `build/` at c8254b4, fast-forwarded while the
flow ran through commits that changed no input of a stage already run, and then
once more at 1841762, where every flow stage reported its inputs unchanged and
every check ran again. The second pass's verdicts are the release's:

| step | verdict |
|---|---|
| `signoff run signoff/cls_engine.toml` | SIGNOFF PASS cls_engine: 28 passed |
| `signoff run signoff/coati_cls.toml` | SIGNOFF OPEN coati_cls (not signed off): 28 passed; open: electrical |
| scan shift, both levels | SCAN SHIFT PASS |
| four-state reset check | RESET_X PASS |
| idle and MBIST power and IR | POWER FAIL: the top's IR in the March C- window |
| flat timing | FLAT FAIL: skew across the hierarchy and hold at the engines' match outputs |
| targets | TARGETS FAIL: 2 of 11, skew across the hierarchy and the top's IR at 1.25 times the MBIST peak |
| hand-off views | HANDOFF PASS |
| abstract fitness | ABSTRACT FAIL: the views' reset bounds, hold at outputs and the engines' bist_mode pins |

The design is **not signed off**: `cls_engine` gives SIGNOFF PASS and
`coati_cls` stays open on the items above, so `signoff run --release` was not
run. The release goes out from the closure-signoff databases with these open
items:

- two slew pins of the top (346 and 342 ps against 320 ps at SS), after three
  attempts;
- skew across the hierarchy of 136.2 ps at SS (82.8 ps at FF) in flat timing:
  the top's branches, balanced within 13 ps by the tree's loop, are 40 to
  110 ps apart by the end of the tree stage, for a cause not isolated yet;
- flat hold of -9.0 ps at SS and -6.1 ps at FF at the engines' match outputs,
  which the engine's Liberty view reads optimistic;
- the top's static IR in the March C- window, 2.029% against its 1.9% share;
- the hand-off views' fitness: the largest difference from flat timing is
  +399.0 ps at `rst_n` (the reset bounds, which the views fold the clock delay
  into), hold at the views' outputs reads up to 295 ps optimistic (one arc per
  output, the longest path's), and the engines' `bist_mode` pins are timed only
  flat.

Closed in this release: hold at both levels in every mode and corner, the
engine's slew pin, engine utilization (53.8%), the flow's correlation with
sign-off, the stitched flat timing, the chain description, the test and
integration notes and the hand-off views.

`make handoff` writes, for each level under `build/handoff/LEVEL/`: the GDS,
LEF, Liberty at SS, TT and FF, the final netlist with and without physical
cells, SPEF for SS, TT and FF, port-only SDC for every mode and corner, and a
manifest. `make abstract-check` compares the views with flat timing. The views
and the checks against them are described in
[doc/handoff.rst](doc/handoff.rst).

Wall time on this machine (8 threads): the flow of both levels from an empty
`build/` took 59 minutes and the first pass of `make signoff` 2 hours 7 minutes
in all (08:34 to 10:41); the second pass, with the flow cached, took
1 hour 14 minutes (10:42 to 11:56), 5 minutes of it in `make handoff`. CI (`.ci/run` in a clean clone with an empty HOME) took 19 minutes 20 seconds at 076b37b, with the release build running beside it on the same machine (17 minutes 43 seconds at 0bdc195).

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
(`scripts/targets.py`), then `make handoff` and `make abstract-check`, and ends
with a summary; it takes hours and runs outside CI. Its sign-off runs record
their figures in `runs/signoff.csv` (`--record`), which later runs of the
command are held to. `make scan-chains` rewrites the chain descriptions under
`scripts/scan_chains/` from the final netlists; the scan shift check fails when
they are stale. `scripts/hold_buffers.tcl` counts a database's hold buffers by
path class.

### Mutant survivors

We answered the twelve survivors of the mutant check (top 4 of 30 and 4 of 20 in control, engine 1 of 30 and 3 of 20). One now has a test that kills it. The others are listed below, each with the reason no test can kill it. Eight are equivalent at the pins, either on their own or where the engine stands in the top. Three change only the order of results within a pipeline, which the specification leaves free. The RTL is unchanged.

| level | before (all, control) | after (all, control) | run |
|---|---|---|---|
| top | 26 of 30, 16 of 20 | 26 of 30, 17 of 20 | mutants-1 (before), mutants-2 (after) |
| engine | 30 of 30 (22 set aside), 17 of 20 | 29 of 30, 17 of 20 | mutants-1 (before), mutants-2 (after) |

The figures come from `signoff run ... --only lock,design,bench,coverage,mutants -j 4` on each level. Every other group in those runs passed. Engine mutant 22 was set aside by the unused-read rule in the first engine run and survived in the second, with no change to the engine's benches. So the analysis does not decide it the same way every time, and we give the argument below.

#### Killed

- **94** (top, control). `cls_tap.sv:116`: the TAP copies the held status word at every `tck` edge instead of only on the synchronized request. This shows the status about two `tck` cycles early. The `tap` run now calls `status_lag` twice. The first call is the original sweep, with refusals 10.5 to 22 ns after the falling edge that begins the walk. The second sweep (30 trials, 6 idle lengths by 5 offsets from 1.5 ns) puts the refusal just after the rising edge two cycles before Capture-DR. A capture must not show a refusal made after that edge. The mutant shows one in 4 of the 30 trials and fails the run. The design shows none (18 of 30 refusals fell in the checked window). The `tap` run grew from 49 to 94 us of simulated time, 0.42 s of wall time.

#### Equivalent

- **10** (top). `cls_engine_wake.sv:36`: `update_hold` is dropped from the idle flag of engine 1. `engine_idle` is read only by the BIST start condition, which also needs `commit_active = 0`. The sequencer drives `upd_valid` only in WAIT_ENGINES and SWAP and clears it on its way back to IDLE, so while `update_hold` is 1 the sequencer is busy and no start is accepted in either case.
- **18** (top). `cls_bank_arbiter.sv:88`: the chip enable of node bank 2 in engine 1 is stuck at 1, with its write enable unchanged. The bank only gains reads. Its read data is used only in the cycle after a granted read, by the context in READ, and by the BIST compare only in BIST mode, where the collar ignores the functional enable. A read launched in any other cycle replaces data that nothing reads.
- **22** (engine). `cls_engine.sv:245`: address bit 29 of slot 4 is stuck at 0 at node bank 2. The bit is bit 1 of nibble 8. Bank 2 serves levels 2, 6, 10 and 14, and its window holds nibble 8 only at level 6, in the third position. A path node at level 6 compares at most two nibbles (room is 4 - 2 in an odd quarter), and a branch node uses the first nibble alone. No decode reads the bit.

#### Equivalent where the engine stands in the top

The engine has no bench of its own. It is tested through the top, whose bench may not reach inside the design. The five mutants below change an engine output, but no input that the top can apply makes the change reach a pin.

- **97** (top, control). `cls_engine.sv:514`: `key_ready` is inverted in the key term of engine 0's busy flag. Busy is read only by the wake logic. The mutant drops busy in the cycle after a key handshake, when the wake logic's three-cycle hold from the same handshake keeps the gate open and idle low. It raises busy only while the queue is full, when `queue_valid` already does.
- **102** (top, control). `cls_engine_status.sv:45`: the arrival terms (key, update, BIST command) are dropped from busy in engine 0. Each arrival is already in the wake rule. A key or update handshake starts the three-cycle hold, and an update not yet taken keeps `update_hold` high. A swap taken while ready is low meets a pending write, which keeps busy high. BIST commands reach an engine only while `bist_busy` is 1, which wakes every engine and blocks a new start. The engine's busy is 0 again before the controller's TAIL ends.
- **91** (engine, control). `cls_bank_arbiter.sv:102`: the rule banks go to a waiting context even when an aged rule write takes them. The two grants meet only when a rule write has waited 16 cycles with a context waiting in each of them, and one context still waits in the 17th, so that run must hold 17 separate rule-bank visits. A context returns to the rule banks at least 8 cycles after its grant (compare, done, release, dispatch, root, one node step). Each return needs a release from the match register. That register takes a new match at most every second cycle, because the spine stage in front of it is empty only every other cycle. In 17 cycles this allows at most 8 first visits and 5 returns (releases in cycles 3, 5, 7, 9 and 11 of the run), which is 13 visits, not 17. A bench that drove `match_ready` high in every cycle could reach the case. The longest run of waiting cycles we measured in the existing runs was 10 (updates run, on an instrumented copy outside the repository).
- **96** (engine, control). `cls_engine.sv:522`: `compare_pending` is dropped from the engine's BIST busy term. It is 1 only in the cycle after a BIST read. The controller keeps `bist_mode` high for 16 drain cycles after its last command, so the engine's registered mode covers that cycle. A core reset during BIST clears the command bus and, two cycles later, the engine. The gates are held open through the reset, and busy is cleared with the engine.
- **109** (engine, control). `cls_walk_context.sv:106`: slot 4 keeps its last action index when it leaves ROOT. Only misses are affected. A rule compare always loads the action (0 when nothing matches), so a hit is correct, but a miss returns the previous index with `match_hit = 0`. The action table reads a bank only for a hit and returns `res_action = 0` for a miss, so the stale index never reaches a pin.

#### Order of results only

These three differ from the design at the pins only in which of several equal walk contexts serves a key, or which waiting context reads the rule banks first. That changes at most the order and exact cycles of results within one pipeline under contention. The specification leaves this order free, so a test that predicted it would be checking the RTL against itself.

- **26** (top). `cls_reset_unit.sv:76`: `open_count` resets to 7, so every gate stays open 8 cycles instead of 4 after a core reset. The open time itself is not visible at the pins. Every unit is idle and holds its output state under the extra edges, apart from the engines' slot rotation, which advances four more steps. A lone key takes the context of the current slot and has the same latency in every context.
- **27** (top). `cls_clock_gate.sv:9`: the enable of engine 1's gate is stuck at 1. The wake rule already opens the gate whenever the engine has work. The extra edges only turn engine 1's slot rotation, as for mutant 26.
- **101** (top, control). `cls_bank_arbiter.sv:115`: `rule_last_q` loads in every cycle, so after a cycle with no context grant the rotation starts again from context 0 instead of after the last winner. The rule banks still serve one waiting context at a time, at its own row.

The runs mutants-1 and mutants-2 are `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`, before and after commit 87a7e63. Engine mutants 91, 96 and 109 would need a bench that drives the engine's ports directly, which the project does not have; they stay listed as survivors with the arguments above, and so do 26, 27 and 101.

## Open items

Every miss of the last sign-off runs stands in `signoff/pending` with its figure
and cause. The project's own checks that did not pass are listed there too,
under keys without a colon.
