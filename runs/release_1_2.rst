release-1.2: measured views, engine bench, capture check
========================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of e25baa0 with an empty
``build/`` and nothing stopped it, from 22:25 on 2026-12-25 to 01:12 on
2026-12-26 (2 h 47 min). The engine flow took 24 min, its views 6 min, the
top's flow 24 min, the sign-off runs 8 and 15 min, the power runs 18 min, flat
timing 8 min, the hand-off 18 min (14 of them the top's views) and the abstract
check 28 min. Twelve of the fifteen steps passed:

.. code-block:: text

   cls_engine-scan-shift   passed  SCAN SHIFT PASS cls_engine in 27 s
   coati_cls-scan-shift    FAILED  SCAN SHIFT FAIL coati_cls in 81 s (description FAIL: 32 of 32 chains differ)
   cls_engine-scan-capture passed  SCAN CAPTURE PASS cls_engine: 128 patterns, 327936 bits equal, every flop loaded both ways (2562/2562), capture toggles 1932/2562 both ways, in 318 s
   coati_cls-scan-capture  FAILED  SCAN CAPTURE FAIL coati_cls: 24 patterns, 71217 bits differ, in 570 s
   signoff-cls_engine      passed  SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-coati_cls       passed  SIGNOFF PASS coati_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-power           passed  POWER PASS: idle power, MBIST power and IR of both levels
   flat-timing             passed  FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF
   reset-x                 passed  RESET_X PASS: no control output of coati_cls is X or Z from the first clk edge of the reset on
   targets                 passed  TARGETS PASS: 11 targets
   handoff                 passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff, from e25baa0+changes
   abstract-check          FAILED  ABSTRACT FAIL: most optimistic +295.4 ps at key_ready[0] (output; flat 213.5, view 508.9) [top alone, shift, SS setup]; 645 pin checks optimistic by more than 10.0 ps
   12 passed, 3 failed, 0 open

"+changes" is ``runs/signoff.csv``, which ``--record`` rewrote in the clone.

The engine came out as in closure-signoff-2 (19,318 cells, setup +12.0 ps,
hold +3.1 ps, the same clock arrivals). The top was rebuilt from synthesis,
since it reads the engine's views, and it moved: 17,033 placed cells against
17,063, setup +26.2 ps against +27.7 ps, hold +2.6 ps against +2.9 ps (shift
mode at FF).

After the run, ``signoff run signoff/LEVEL.toml --release`` ran in the same
clone on the same databases, the engine first, with no ``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS cls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (01:05 to 01:15)
   SIGNOFF PASS coati_cls: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (01:15 to 01:35)

Scan checks of the top
----------------------

The top's chains are stitched by location after placement, so a new placement
gives new chains, and the committed description (``scripts/scan_chains/``)
still described closure-signoff-2's. The shift check's trace and its
simulation passed (32 chains, 391 to 392 flops, 37 lockup latches, 1,040 shift
cycles); its comparison with the description failed on every chain, and the
capture check, which maps each unloaded bit to its flop through the
description, found 71,217 bits that differ. ``make scan-chains`` wrote the
description again from this run's final netlists (bf23eb1), and both checks
then passed on the same netlists:

.. code-block:: text

   SCAN SHIFT PASS coati_cls in 75 s
   SCAN CAPTURE PASS coati_cls: 24 patterns, 300648 bits equal, every flop loaded both ways (12527/12527), capture toggles 4711/12527 both ways, in 548 s

So the release's run has these two steps passing only on their second run,
after the description changed. A build whose layout moves needs
``make scan-chains`` before ``make signoff`` can pass in one go.

The two descriptions of this run are kept in ``runs/release_1_2/`` as its
record. Since run chain-swap the scan stage writes the description into the
build folder and ``make scan-chains`` is gone ("Coati-CLS test notes", section
Chain description).

Views and the abstract check
----------------------------

The views are now measured per mode and corner and merged (doc/handoff.rst,
section Liberty views). The abstract check compares them with flat timing in
every mode, with a tolerance of 10 ps. On release 1.1's views (run views-1.1,
functional mode) it failed with 5,931 pin checks beyond the tolerance; on this
run's views it fails with 645:

.. list-table::
   :header-rows: 1

   * - comparison
     - check
     - pins beyond 10 ps
     - worst
   * - engine alone
     - all, every mode
     - 0
     - +0.7 ps at ``rst_n`` (hold)
   * - engine in top
     - setup into the engine
     - 215
     - +17.8 ps at ``u_engine0/bist_bank_sel[0]``
   * - engine in top
     - setup from the engine
     - 25
     - +18.9 ps at ``u_engine1/bist_fail[1]`` (FF)
   * - engine in top
     - hold from the engine
     - 215
     - +22.5 ps at ``u_engine0/scan_out[2]`` (shift, SS)
   * - top alone
     - hold at the outputs
     - 180
     - +22.5 ps at ``scan_out[2]``, through the engine's
   * - top alone
     - setup through the top
     - 10
     - +295.4 ps at ``key_ready[0]`` from ``rst_n`` (shift, SS)

Two causes are left. The engine's pins in the top are driven across the
channel by long wires, and a table model at a pin cannot carry a wire's RC:
flat timing sees the driver's slew degrade along the wire, the view a ramp at
the pin. The engine alone, with short port nets, agrees within 0.7 ps. The
second is the hand-off SDC, not the view: it gives each output one budget,
with the reference register's clock latency taken off, and the reset's
``set_max_delay -ignore_clock_latency`` then counts that latency as margin on
the test-mode path from ``rst_n`` to ``key_ready``. Both stand in
``signoff/pending`` under ``abstract_check``.

The top's hold at the engines' outputs
--------------------------------------

The top's sign-off reads the engines through their views. On this run's top,
an sta session of the top with the engine views (abstract check setup
``engine_view``) read the hold slack at every engine output, once with these
views and once with release 1.1's views of the same engine layout:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst, 1.2 views
     - worst, 1.1 views
     - change per pin
   * - func SS
     - +72.6 ps (``u_engine2/match_tag[4]``)
     - +94.7 ps
     - -39.6 to 0.0 ps
   * - func FF
     - +24.5 ps
     - +37.8 ps
     - -21.5 to 0.0 ps
   * - shift SS and FF
     - as func
     - as func
     - as func

The new views read hold at the engines' outputs up to 39.6 ps earlier, and the
flow repaired the top against them. No pin got worse than +24.5 ps, and the
top's worst hold is elsewhere (+2.6 ps).

Other figures
-------------

- Flat timing: setup +14.4 ps, hold +9.9 ps at SS and +3.1 ps at FF
  (functional), +2.8 ps at FF in shift mode; skew across the hierarchy 76.9 ps
  at SS (91.6 ps in closure-signoff-2) and 73.0 ps at FF, within engines 42.0 ps.
- The top's tree loop reads the engines' new tree arcs with the edge's share
  taken off (flow/coati_cls/clock_tree.tcl), so it keeps 1.1's balance.
- IR 0.149% and 0.727% (functional), MBIST window 0.322% and 1.291%; targets
  at 1.25 times peak 0.40%, 1.61% and 2.02%.
- The top's views: ``clk`` tree paths 307.2 to 391.3 ps at SS, ordered (1.1:
  347.5 ps above 253.5 ps).

What was not run: the stricter reading of the capture check's toggle figure
(every flop changing at a pulse both ways) is reported, not judged; the
engine bench is not part of the command's gatesim check, and its netlist runs
were not part of this run (they had been made once, on closure-signoff-2's
netlists). They are now the step ``cls_engine-gatesim``, which passed all 56
runs on this run's engine netlists in run gatesim-1.2 ("Coati-CLS test notes",
section Engine gate simulation).
