closure-signoff-2: both levels signed off
=========================================

``make signoff NUM_CORES=8`` ran in a fresh clone with an empty ``build/`` at
91a4b1b from 13:54 on 2026-12-25. Both levels' flow finished at 14:56, the
engine's scan shift check passed, and the pass was stopped in the top's scan
shift check (its chain trace and description had passed), because sign-off at 3f1c68f (an incremental build in another
clone, below) had shown that the top's tree still missed skew across the
hierarchy. The clone was fast-forwarded to 4e0868f, which changes only the top's
tree script, and ``make signoff`` ran again from 14:58 to 16:36: the stage hashes
kept every engine stage and the top's stages up to scan, and the top ran again
from its tree stage. The clone was fast-forwarded to c831a24 (documentation
only) while the top's ECO ran. Every step of the second pass passed:

.. code-block:: text

   cls_engine-scan-shift  passed  SCAN SHIFT PASS cls_engine in 6 s
   coati_cls-scan-shift   passed  SCAN SHIFT PASS coati_cls in 96 s
   signoff-cls_engine     passed  SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-coati_cls      passed  SIGNOFF PASS coati_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-power          passed  POWER PASS: idle power, MBIST power and IR of both levels
   flat-timing            passed  FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF
   reset-x                passed  RESET_X PASS: no control output of coati_cls is X or Z from the first clk edge of the reset on
   targets                passed  TARGETS PASS: 11 targets
   handoff                passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff, from c831a24+changes
   abstract-check         passed  ABSTRACT PASS: largest difference +297.2 ps at rst_n (input, estimate; flat 1045.8, view 1343.0) [top alone, SS setup]; ...
   13 passed, 0 failed, 0 open

"+changes" is ``runs/signoff.csv``, which ``signoff run --record`` had rewritten in
the clone; it is committed at 2c45100. The engine came out identical to
closure-signoff's: its DEF and netlist at 91a4b1b have the same checksums as
those of 3f1c68f, and its views the same clock-tree arcs (127.4 and 184.8 ps).

After the pass, with ``signoff/pending`` removed (2c45100), ``signoff run
signoff/LEVEL.toml --release`` ran in the same clone on the same databases, the
engine first (16:38 to 16:49, 7 jobs) and then the top (16:49 to 17:06, 8 jobs):

.. code-block:: text

   SIGNOFF PASS cls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coati_cls: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` (``record``: 19 and 20 items
passed).

.. list-table:: Wall time of each stage (s, 8 threads)
   :header-rows: 1

   * - stage
     - cls_engine (first pass)
     - coati_cls (first pass)
     - coati_cls (second pass)
   * - synth
     - 57
     - 37
     -
   * - floorplan, pdn
     - 44
     - 64
     -
   * - place, repair, scan
     - 178
     - 135
     -
   * - cts (with hold sessions)
     - 80
     - 119
     - 156
   * - route (global route, repair, hold sessions, detailed route)
     - 741
     - 579
     - 691
   * - eco (one session a mode and corner)
     - 535
     - 1,044
     - 712
   * - final
     - 49
     - 68
     - 76
   * - abstract
     - 63
     -
     -
   * - sign-off command
     -
     -
     - 574 (engine), 1,087 (top)

The flow of both levels from the empty ``build/`` took 62 minutes. In the second
pass the idle and MBIST power runs took 1,250 s, flat timing 576 s, the targets
10 s, ``make handoff`` 397 s and ``make abstract-check`` 161 s.

.. list-table:: Before (closure-signoff, release 1.0 at 1841762) and after
   :header-rows: 1

   * - figure
     - coati_cls before
     - coati_cls after
   * - sign-off verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - setup slack at SS, sign-off (ps)
     - +26.2
     - +27.7
   * - hold slack, worst mode, sign-off (ps)
     - +3.1 at FF
     - +2.9 at FF
   * - slew pins over the limit
     - 2 (346 and 342 ps)
     - 0 (worst 294.5 ps)
   * - skew across the hierarchy, flat, SS / FF (ps)
     - 136.2 / 82.8
     - 91.6 / 71.6
   * - flat hold, SS / FF (ps)
     - -9.0 / -6.1
     - +25.2 / +3.1
   * - flat setup at SS (ps)
     - +14.4
     - +14.4
   * - static IR, functional / March C- window
     - 1.409% / 2.029%
     - 0.727% / 1.292%
   * - delay buffers in front of the branches
     - 62
     - 23
   * - buffers from the repair stage's repair_design
     - 482
     - 867
   * - hold buffers
     - 1,580
     - 1,666
   * - placed cells (macros aside)
     - 16,630
     - 17,063
   * - cell area (um\ :sup:`2`)
     - 2,165
     - 2,274
   * - abstract check
     - ABSTRACT FAIL (bist_mode timed on one side)
     - ABSTRACT PASS

The engine's figures are those of closure-signoff: setup +12.0 ps, hold +3.1 ps
at FF, 307 hold buffers, 19,318 placed cells, 2,710 um\ :sup:`2` of cells (53.8%),
IR 0.149% (functional) and 0.322% (March C- window), skew 42.0 ps in flat timing.
The block as placed has 94,335 cells (4 x 19,318 + 17,063).

Class 3: skew across the hierarchy
----------------------------------

Flat timing at 1841762 gave 136.2 ps at SS, from
``u_engine2/context_slot[0].present.u_walk_context.key[4]`` to
``u_result_egress.res_action[219]``, while the tree's balance loop had ended with
every branch's middle within 13 ps. We repeated the top's tree stage in a scratch
session on the release's placed database and measured each branch at each step
(``arrival_max`` at the register clock pins, an engine's pins plus its view's
clock-tree arcs):

- Right after the loop, in the same session, the branches' middles read 473 to
  503 ps (top) and 428 ps (engines), where the loop had just read 353 to 366 ps.
  The session holds the slow and the fast corner, and the loop took the middle of
  ``arrival_min`` and ``arrival_max``: the fast corner's early arrival and the slow
  corner's late one. At an engine's pin they read 142 and 271 ps. The top's
  branches were balanced on about three quarters of their SS delay, the engines on
  three quarters of the top's part plus the whole of their SS insertion from the
  slow view, so the top's branches came out 60 to 110 ps after the engines' flops.
  The loop now balances the SS late arrival, which is what flat timing measures,
  and spans an engine from its min clock-tree arc scaled from the early to the late
  derate (x 1.05 / 0.95) to its max arc.
- Legalizing the delay buffers after the loop moved the action branch by 20 ps:
  the loop now legalizes before each measurement.
- The loop chased the latest branch of each round, which rose by one buffer a
  round; the target is now the first round's latest branch, and each branch comes
  up to it from below, with its own step measured from its last round (a buffer
  adds 18 to 22 ps on most branches and 33 ps on the action branch).

With these (3f1c68f) the routed top read 110.0 ps in flat timing. The routed
branches still left the placement estimate: axi 43 ps early, action 8 ps late,
the others 2 to 29 ps early. The estimate with M6 in place of M5 for the clock
wires matched eight of the ten routed middles within 13 ps. The two others hang
on a gate that drove its branch's first wire itself: the AXI gate's ICGx1 took
97 ps with 178 ps of slew at SS in the estimate and 73 ps routed. A BUFx16f beside
each of the top's gates now drives the branch, as one already did at each engine's
pin, and the loop estimates the tree's wires at M6 (4e0868f). An experiment at
3f1c68f with the new tree script, routed, spans 345.3 to 432.4 ps over all
register clock pins (engines by their views), 87.1 ps; the same measurement of the
3f1c68f layout gives 110.0 ps, equal to flat timing's figure.

Hold at the engines' match outputs (-9.0 ps at SS, -6.1 ps at FF) was this skew:
the top's spine registers were clocked 67 ps after the engines' match registers at
FF. At 3f1c68f flat hold read +27.5 ps at SS and +3.1 ps at FF in the functional
mode.

Slew
----

``place4701`` and ``place4687``, two BUFx2 at (92.07, 74.25) um in the south
spine, drove key bits to the north-west engine's pins. The placement estimate
passed them, and the extracted layout read 346 and 342 ps against 320 ps at SS.
The ECO's ``repair_design`` on extracted parasitics reported 7 slew violations
and changed nothing (EST-0027: without estimated parasitics it has no wire model
to buffer by). The top's repair stage now cuts wires at 120 um
(``repair_design -max_wire_length 120``); a trial at 100 um added 1,174 buffers
instead of 482. At 3f1c68f sign-off's electrical check passed at the top.

IR drop in the March C- window
------------------------------

At 1841762 the top's worst VDD node in the March C- window was 14.2 mV down
(2.029%), at (123.1, 315.1) um, with the engines' pins 13 to 14 mV down and the
south spine 1 to 4 mV: the engines' 43.9 mW each, fed from the bumps over M9, M8
and M7, set it. An own drop analysis (OpenROAD's ``analyze_power_grid`` on the
top's grid alone, the engines and SRAMs loaded with their sign-off power, a source
at each bump point) read 13.7 mV (1.96%) with one 2.0 um strap per bump line and
8.6 mV (1.23%) with a pair of 2.0 um straps 7.2 um apart under each 16 um pad. The
grid now has the pairs (``flow/coati_cls/pdn.tcl``); ``scripts/bumps.tcl`` groups
the straps into lines and feeds each M9 strap of a line at five points under the
pad. The bumps stay where they were (28 VDD, 40 VSS). At 3f1c68f sign-off read
1.291% in the March C- window and 0.727% on the functional workload.

Hold in shift and capture mode
------------------------------

At 3f1c68f sign-off failed hold by 1.4 ps at FF in shift and capture mode, from
``u_bist_controller.bist_mode`` to an action bank's ``addr_in[4]``. The flow's
sessions of those modes read no path there: test_mode holds each ICG's SE at 1,
and OpenSTA passes no rising edge through such a gate, so the registers behind
the top's gates went untimed in the flow (flat timing reads its own copy of the
library without that condition). With SE set to 0 after the constraints, the
flow read the same -1.386 ps, and every flow session now does so (91a4b1b).

Abstract check
--------------

ABSTRACT FAIL at 1841762 came only from the engines' ``bist_mode`` pins, timed
flat but not through the views: the engine's functional constraints hold the pin
and its register at 0, so the views had no arc there, and the top's sign-off did
not time the paths into it in any mode. The views are now written with both free.
At 3f1c68f: ABSTRACT PASS, largest difference +304.2 ps at ``axi_aresetn`` (the
reset bounds).

Weaknesses left
---------------

- The action branch still ends late: routed, its sinks' middle is 431 ps at SS
  against 366 to 412 ps for the other branches, because each of its delay buffers
  added 35 ps instead of about 20 (its first one 90 ps, with the trunk's wire from
  the root) and a buffer too many cannot be taken back. It sets the latest sink
  (``u_result_egress.res_action[53]``), so the skew across the hierarchy is 91.6 ps
  against 100 ps, and the top's port skew at SS 49.8 ps against 55.6 ps.
- The balance rests on placement estimates at M6, which matched eight of ten
  routed branches within 13 ps at 3f1c68f; it is not repeated on the routed
  layout.
- Hold at FF in flat timing is +3.1 ps, the ECO's 3 ps margin.
- The views read up to +297.2 ps optimistic at the reset inputs (the reset
  bounds), up to +292.2 ps for hold at the top's outputs (``key_ready[3]`` at SS)
  and up to +81.4 ps for hold at an engine's outputs in the top
  (``u_engine0/match_action[1]`` at SS), because a view gives an output one arc,
  the longest path's. The abstract check reports these differences and fails
  only on a pin timed on one side; flat timing, which passes, is the figure that
  counts for hold across the engines' edges.
