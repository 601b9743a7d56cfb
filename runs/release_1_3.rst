release-1.3: chains from the build, boundary pins, engine bench on netlists
=========================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of 9a9e443 with an empty
``build/`` and nothing stopped it, from 03:19 to 06:01 on 2026-12-26 (2 h
42 min). Every one of its sixteen steps passed:

.. code-block:: text

   cls_engine-scan-shift   passed  SCAN SHIFT PASS cls_engine in 25 s
   coati_cls-scan-shift    passed  SCAN SHIFT PASS coati_cls in 73 s
   cls_engine-scan-capture passed  SCAN CAPTURE PASS cls_engine: 128 patterns, 327936 bits equal, every flop loaded both ways (2562/2562), capture toggles 1932/2562 both ways, in 246 s
   cls_engine-gatesim      passed  ENGINE GATESIM PASS: 56 of 56 runs (7 runs x 2 netlists x 4 starts, 202600 cycles, in 37 s at 8 threads)
   coati_cls-scan-capture  passed  SCAN CAPTURE PASS coati_cls: 24 patterns, 300648 bits equal, every flop loaded both ways (12527/12527), capture toggles 4833/12527 both ways, in 505 s
   signoff-cls_engine      passed  SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-coati_cls       passed  SIGNOFF PASS coati_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-power           passed  POWER PASS: idle power, MBIST power and IR of both levels
   flat-timing             passed  FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF
   reset-x                 passed  RESET_X PASS: no control output of coati_cls is X or Z from the first clk edge of the reset on
   targets                 passed  TARGETS PASS: 11 targets
   handoff                 passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, chain descriptions, SPEF and SDC of both levels in build/handoff, from 9a9e443+changes
   abstract-check          passed  ABSTRACT PASS: most optimistic +9.4 ps at u_engine0/scan_out[1] (output; flat 499.8, view 509.2) [engine in top, func, SS hold]
   16 passed, 0 failed, 0 open

The first three steps (the engine's flow, its views and the top's flow) have
no verdict line. "+changes" is ``runs/signoff.csv``, which ``--record``
rewrote in the clone. The engine's flow took 25 min, its views 6 min, the
top's flow 22 min, the sign-off runs 8 and 16 min, the power runs 18 min,
flat timing 8 min, the hand-off 19 min and the abstract check 26 min. The
hand-off found the final netlists' chains equal to the scan stages'
descriptions at both levels.

After the run, ``signoff run signoff/LEVEL.toml --release`` ran in the same
clone on the same databases, the engine first and beside the abstract check,
with the recorded figures of ``runs/signoff.csv`` compared. At ``--release``
the engine's mutants read 30 of 30 and 17 of 20 by the top's bench alone (29
of 30 in release-1.2), with one further mutant proved equivalent:

.. code-block:: text

   SIGNOFF PASS cls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (05:54 to 06:04)
   SIGNOFF PASS coati_cls: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (06:05 to 06:20)

Both levels moved. The engine has its port buffers beside the pins, and the
top was rebuilt on the engine's new views:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - release-1.3
   * - engine setup / hold (sign-off)
     - +12.0 / +3.1 ps
     - +20.1 / +3.2 ps
   * - top setup / hold (sign-off)
     - +26.2 / +2.6 ps
     - +27.7 / +3.6 ps
   * - flat setup, hold SS, hold FF
     - +14.4, +9.9, +2.8 ps
     - +20.1, +24.8, +3.2 ps
   * - skew across the hierarchy, SS / FF
     - 76.9 / 73.0 ps
     - 59.1 / 69.9 ps
   * - top port skew at SS (limit 55.6 ps)
     - 42.7 ps
     - 49.8 ps
   * - cells as placed
     - 94,305 (4 x 19,318 + 17,033)
     - 93,959 (4 x 19,293 + 16,787)
   * - delay buffers in front of the top's branches
     - 27
     - 27

The abstract check
------------------

.. list-table::
   :header-rows: 1

   * - pin
     - release-1.2
     - release-1.3
   * - ``u_engine0/bist_bank_sel[0]``, setup, func SS
     - +17.8 ps
     - +5.3 ps
   * - ``u_engine1/bist_fail[1]``, setup, func FF
     - +18.9 ps
     - +4.7 ps
   * - ``u_engine0/scan_out[2]``, hold, shift SS
     - +22.5 ps
     - +8.8 ps
   * - ``u_engine0/gen``, hold, func SS
     - +14.2 ps
     - +6.5 ps
   * - ``u_engine0/upd_data[0]``, setup, func SS
     - +9.0 ps
     - +5.1 ps
   * - ``key_ready[0]`` from ``rst_n``, setup, shift SS
     - +295.4 ps
     - -85.8 ps
   * - pin checks beyond 10 ps
     - 645
     - 0
   * - pin checks beyond 8 ps / 5 ps
     - not counted
     - 80 / 1,643

The largest left is +9.4 ps, hold at the engines' ``scan_out`` and at the
top's ``scan_out`` behind them (``u_engine0/scan_out[1]``: flat 499.8 ps,
view 509.2 ps at SS). Of that, up to 3.5 ps is the edge: the south engines'
clock pins see about 15 ps, and the views are measured at 30 ps. The rest was
not traced further; the engine's scan outputs now have 3 um of port net and
the top's scan buffer 2.4 um beyond it, so the wire is no longer the cause.
The view is pessimistic on the test-mode path from ``rst_n`` to
``key_ready`` (85.8 ps at SS), because its combinational arc is the slowest
over the measured input transitions (up to 500 ps) and carries the block's
derate. That errs on the safe side, and we left it.

After the fixes, ``scripts/boundary_pins.tcl`` on release-1.3's databases
gives port nets of at most 1.3 fF at the engine's outputs and 4.3 fF at its
inputs (``scan_in``, without a port buffer, 23 um to its first cell). 41
engine outputs in the top now drive less than the lowest load index of the
view (0.89 to 1.44 fF against 1.44 fF): 28 ``scan_out`` pins into the top's
scan buffers beside them, and ``match_tag``, ``bist_fail``, ``drained`` and
``match_gen`` pins into nearby top cells. Their delays are extrapolated below
the table, over at most 0.55 fF. No input lies outside its transition
index (at most 317.3 ps against 500 ps).

The top's own ports were not changed. The top's port buffers stand up to
297 um from their ports (131 ports more than 20 um away, the ``scan_out``
buffers beside the engines with up to 60.4 fF of port net), and its views
carry those wires as lumped pin capacitance. The abstract check times the top
alone at the constraints' 10 fF, where the lumped wire is exact, so it cannot
see the error that a chip load far from 10 fF would bring.

What release 1.2's views got wrong
----------------------------------

Release 1.2's abstract check failed at 645 pin checks beyond 10 ps. Before
changing anything we measured every engine pin of release-1.2's layout with
``scripts/boundary_pins.tcl`` (at bd88773, on release-1.2's databases): on
the engine side, the distance from each port to the nearest cell on its net
and the net's capacitance against the view's pin capacitance; on the top's
side, the distance to the top's driver or farthest load, the top net's
capacitance, and the transition or load at SS against the view's table
indices.

.. list-table::
   :header-rows: 1

   * - pin (worst difference)
     - nearest cell inside the engine
     - engine port net / view pin cap
     - top's wire
     - SS transition or load at the pin
   * - ``u_engine0/bist_bank_sel[0]`` (+17.8 ps setup)
     - hold buffer, 2.8 um
     - 0.84 / 0.99 fF
     - 75 um from ``wire5541``, 25.7 fF
     - 125.7 ps (index 10 to 500 ps)
   * - ``u_engine1/bist_fail[1]`` (+18.9 ps setup, FF)
     - port buffer, 35.0 um
     - 6.05 / 6.05 fF
     - 100 um to its farthest load, 28.3 fF
     - 28.3 fF (index 1.44 to 92.16 fF)
   * - ``u_engine0/scan_out[2]`` (+22.5 ps hold)
     - port buffer, 83.0 um
     - 16.61 / 16.61 fF
     - 2.4 um to the top's scan buffer, 17.3 fF
     - 17.3 fF
   * - ``u_engine0/gen`` (+14.2 ps hold)
     - port buffer, 70.0 um
     - 12.35 / 12.35 fF
     - 3.9 um, 13.3 fF
     - 13.3 fF
   * - ``u_engine0/upd_data[0]`` (+9.0 ps setup)
     - port buffer, 3.5 um
     - 0.82 / 0.96 fF
     - 59 um from ``wire5344``, 15.6 fF
     - 64.8 ps

No pin of the 1,316 lay outside its table's index range (transitions up to
324.1 ps, loads 1.45 to 35.1 fF), and every view pin capacitance counts its
port net in full. Three causes remain:

- The engine's output buffers stood up to 99 um from their pins (``scan_out``
  up to 99 um, ``gen`` and ``drained`` about 70 um, ``bist_fail`` up to
  39 um), and the input buffers up to 71 um (``upd_row``). Placement pulled
  them to the logic. A view carries such a wire as a lumped capacitance at its
  pin, and its arc was measured at a load of 10 fF beyond it, so the top's
  own load (17.3 fF in all at ``scan_out[2]``, against 26.6 fF at the
  measurement) moves the delay along the model's slope, not along the RC wire.
- The views were measured with a 50 ps edge at the engine's clock pin, and
  the top gives the south engines 14 to 17 ps at SS (their clock buffer
  stands beside the gate, which stands beside the pin) and the north engines
  39 to 44 ps (52 um of wire from the buffer). The engine's tree is 7.5 ps
  earlier at 15 ps than at 50 ps, so every setup into ``u_engine0`` and
  ``u_engine2`` read about 8 ps optimistic (``upd_data``: +7.4 to +10.4 ps at
  the south engines, +1.1 to +4.2 ps at the north ones, the same paths).
- At ``bist_bank_sel``, the check itself: the top ties the four bits of a bank
  to one net, and the flat side of the check took the worst slack of every
  engine pin on that net. ``u_engine0/bist_bank_sel[0]`` read 657.5 ps flat,
  where its own paths read 665.7 ps and the view 675.2 ps.

Fixes
-----

- Engine port buffers beside their pins (``flow/common/place.tcl`` after
  global placement, and the scan outputs' buffers in ``flow/common/scan.tcl``).
  The engine's port nets now reach 1.3 fF at an output and 4.3 fF at an input
  (``scan_in``, which has no port buffer, 23 um to its first cell).
- The engine's views, the hand-off SDC and the abstract check give the
  engine's clock port 30 ps at SS (27 at TT, 24 at FF), the middle of what the
  top's engine pins see; the tree moves 0.23 ps for each ps of edge, so the
  views are within 3.7 ps of every engine. The top keeps 50/35/25 ps.
- The hand-off SDC gives each path from a reset pin through the block its own
  bound, so that ``rst_n`` to ``key_ready`` keeps 666.0 ps at SS as in the
  block's own constraints, against 1,038.9 ps in release 1.2.
- The check takes an engine input's leaf pins from the pin's own net.

trial-1.3
---------

Before the release run we built both levels in a scratch build
outside the repository (the engine at 6 threads) with the top's engine clock buffers beside the
engine pins instead of beside the gates, so that all four engines would see a
sharp edge. The engines' branches then became the latest by 40 to 60 ps (the
clock gates drove the 52 um wires), the tree took 53 delay buffers in front
of the other branches against 27, and setup after the tree read -15.1 ps at
SS against +9.9 ps in release-1.2:

.. code-block:: text

   CTS round 1 branch u_clock_unit.g_engine\[3\].u_gate.u_icg  middle  458.1 ps, step 25.0 ps, 0 delay buffers
   CTS 53 delay buffers in front of the branches
   STAGE 6_cts_func_slow_func_slow worst slack max -15.1, tns max -169.9, worst slack min 17.9

We stopped that run in routing, put the buffers back beside the gates and
measured the views at the middle edge instead. The second trial built the top
with 27 delay buffers and +21.0 ps of setup after the tree, and its top passed
sign-off (``SIGNOFF PASS coati_cls: 30 passed``, setup +27.7 ps, hold
+3.6 ps); its engine had passed before (``SIGNOFF PASS cls_engine: 29 passed``,
setup +20.1 ps, hold +3.2 ps).
