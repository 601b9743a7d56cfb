release-1.4: release 1.3 and its ECO rebuilt from an empty build folder
=======================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of dc29793 with an empty
``build/`` and nothing stopped it, from 12:59 to 17:39 on 2026-12-26
(4 h 40 min). It built release 1.3 at both levels (the engine, its views, the
top), then the ECO of release 1.4 on the top's routed database, and ran every
one of its 28 steps; all passed:

.. code-block:: text

   cls_engine-final       passed  (no verdict line)
   cls_engine-abstract    passed  (no verdict line)
   coati_cls-final        passed  (no verdict line)
   cls_engine-scan-shift  passed  SCAN SHIFT PASS cls_engine in 26 s
   coati_cls-scan-shift   passed  SCAN SHIFT PASS coati_cls in 80 s
   cls_engine-scan-capture passed  SCAN CAPTURE PASS cls_engine: 128 patterns, 327936 bits equal, every flop loaded both ways (2562/2562), capture toggles 1932/2562 both ways, in 300 s
   cls_engine-gatesim     passed  ENGINE GATESIM PASS: 56 of 56 runs (7 runs x 2 netlists x 4 starts, 202600 cycles, in 44 s at 8 threads)
   coati_cls-scan-capture passed  SCAN CAPTURE PASS coati_cls: 24 patterns, 300648 bits equal, every flop loaded both ways (12527/12527), capture toggles 4833/12527 both ways, in 540 s
   signoff-cls_engine     passed  SIGNOFF PASS cls_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-coati_cls      passed  SIGNOFF PASS coati_cls: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff-power          passed  POWER PASS: idle power, MBIST power and IR of both levels
   flat-timing            passed  FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF
   reset-x                passed  RESET_X PASS: no control output of coati_cls is X or Z from the first clk edge of the reset on
   targets                passed  TARGETS PASS: 11 targets
   handoff-coati_cls      passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, chain descriptions, SPEF and SDC of both levels in build/handoff, from dc29793
   abstract-check         passed  ABSTRACT PASS: most optimistic +9.4 ps at u_engine0/scan_out[1] (output; flat 499.8, view 509.2) [engine in top, func, SS hold]
   coati_cls_eco          passed  (no verdict line)
   coati_cls_eco-chains   passed  (no verdict line)
   coati_cls_eco-scan-shift passed  SCAN SHIFT PASS coati_cls_eco in 73 s
   coati_cls_eco-scan-capture passed  SCAN CAPTURE PASS coati_cls_eco: 24 patterns, 302952 bits equal, every flop loaded both ways (12623/12623), capture toggles 4658/12623 both ways, in 551 s
   signoff-coati_cls_eco  passed  SIGNOFF PASS coati_cls_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   coati_cls_eco-default-run passed  DEFAULT RUN PASS: 5 of 5 runs of +test=default +period_ns=1.111 (the RTL once and the netlist from 4 starts, built in 178 s, 184 s in all at 8 threads, 20420 cycles)
   signoff-power-eco      passed  POWER PASS: idle power, MBIST power and IR of coati_cls_eco
   flat-timing-eco        passed  FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at SS, FF
   reset-x-eco            passed  RESET_X PASS: no control output of coati_cls_eco is X or Z from the first clk edge of the reset on
   targets-eco            passed  TARGETS PASS: 11 targets
   handoff-coati_cls_eco  passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, chain descriptions, SPEF and SDC of both levels (the top from build/coati_cls_eco) in build/handoff, from dc29793
   abstract-check-eco     passed  ABSTRACT PASS: most optimistic +7.1 ps at u_engine0/busy (output, estimate; flat 287.9, view 295.1) [engine in top, func, SS hold]
   28 passed, 0 failed, 0 open

The first three steps (the engine's flow, its views and the top's flow), the
ECO and the ECO's chain description have no verdict line of their own: ``cls_engine-final`` took 1,478 s,
``cls_engine-abstract`` 347 s, ``coati_cls-final`` 1,401 s and
``coati_cls_eco`` 906 s (synthesis of the patched RTL 26 s, the ECO 880 s).
The ECO's detailed route stopped once on DRT-1231 at
``u_reset_unit.open_count[2]/D``, as in every build, and its second pass
left no fault. Sign-off wrote the same 18 figures to ``runs/signoff.csv`` for
all three configurations as the committed file holds, so the clone's tree
stayed unchanged.

Same databases as before
------------------------

The build reproduced release-1.3 and eco-1.4 exactly. The final DEF of each
level and the ECO's final DEF and netlist, cell list and rerouted-net list
have the same SHA-256 as in those runs (first 16 hex digits):

.. code-block:: text

   build/cls_engine/8_final.def        816bba51a4c5783b
   build/coati_cls/8_final.def         caa5903269b61554
   build/coati_cls_eco/8_final.def     e6017e4f7567bc2f
   build/coati_cls_eco/8_final.v       0d91352a3d0ff5b4
   build/coati_cls_eco/eco_cells.tsv   33b903802579e076
   build/coati_cls_eco/eco_nets.txt    ccbf31eda789f8fc

The ECO's synthesized netlist and chain description differ from eco-1.4's
only in the source paths and the commit that their comments name. The GDS
files of the three databases and of the hand-off differ in their dates:
``scripts/gds_same.py``, which compares two streams record by record and
leaves out the dates of the library and of each structure, found each the
same as its counterpart of release-1.3 and eco-1.4 (``GDS SAME: 4196416
records`` for the engine, 9444897 for release 1.3's top, 9648050 for the ECO'd
top). It reports ``GDS DIFFERENT`` for release 1.3's top against the ECO'd top
and fails on a stream cut off after 1,000 bytes. The hand-off's SPEF files
differ from eco-1.4's in their ``*DATE`` line and its chain descriptions in
the commit of their comment, and its other files (LEF, Liberty, netlists, SDC)
have the same checksums. Every
figure of the sign-off runs and of the own checks below equals the one that
release-1.3 and eco-1.4 recorded.

The lock
--------

The clone stood under ``/var/cache``, where no copy of the locked limits lies
beside it, so the first two sign-off runs of ``make signoff`` reported the
lock item N/A ("nothing was compared"): ``SIGNOFF PASS cls_engine: 27
passed`` and ``SIGNOFF PASS coati_cls: 28 passed``, one fewer than in
release-1.3. The locked limits were made reachable from the clone's parent
folder during ``signoff-coati_cls``; from then on the lock was compared:
``signoff-coati_cls_eco`` and the three ``--release`` runs below read
``PASS lock``. The limits files are the committed ones in all of these runs.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4`` ran in the same clone on the
same databases, each once its ``make signoff`` step had passed and beside the
rest of the run, each with its own ``--out`` under ``build/signoff-release``,
and with the figures of ``runs/signoff.csv`` compared:

.. code-block:: text

   SIGNOFF PASS cls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (14:40 to 14:55)
   SIGNOFF PASS coati_cls: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (14:34 to 15:04)
   SIGNOFF PASS coati_cls_eco: 31 passed; not applicable: antenna, rebuilt, faults                  (16:29 to 17:01)

The engine's first ``--release`` run (14:19 to 14:34) passed with the lock
N/A (28 passed) and was run again once the lock was in reach.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (cls_engine, coati_cls)
     - release 1.4 (coati_cls_eco)
   * - setup / hold at sign-off
     - +20.1 / +3.2 ps, +27.7 / +3.6 ps
     - +28.5 / +4.0 ps
   * - flat setup, hold SS, hold FF
     - +20.1, +24.8, +3.2 ps
     - +20.1, +24.3, +3.2 ps
   * - skew across the hierarchy, SS / FF
     - 59.1 / 69.9 ps
     - 68.2 / 72.7 ps (traced in the eco-1.4 record, section Verdicts)
   * - ECO cells added, removed, resized, moved
     - (none)
     - 972, 0, 0, 0 (goals 1,000 and 0)
   * - ECO nets rerouted
     - (none)
     - 1,758 (goal 2,000)
   * - scan chains
     - 391 to 392 flops, 37 lockups
     - 391 to 404 flops, 37 lockups
   * - scan capture
     - 24 patterns, 300,648 bits
     - 24 patterns, 302,952 bits
   * - abstract check, most optimistic
     - +9.4 ps at ``u_engine0/scan_out[1]``
     - +7.1 ps at ``u_engine0/busy``

Timing of the steps
-------------------

The engine's flow took 25 min, its views 6 min, the top's flow 23 min, the
scan checks of both levels 16 min, the sign-off runs 8 and 16 min, the power
runs 19 min, flat timing 8 min, release 1.3's hand-off 20 min and its abstract
check 25 min (2 h 46 min for release 1.3, against 2 h 42 min in
release-1.3, where fewer runs shared the machine). The ECO then took 15 min, its scan
checks 10 min, its sign-off run 17 min, the default word's run 3 min, power
10 min, flat timing 8 min, its hand-off 22 min (15 min of it the ECO'd top's
views) and its abstract check 28 min (1 h 53 min for the ECO). Beside the run, the
three ``--release`` runs ran (at 4 threads each), and in its first half hour
the skew comparison of the eco-1.4 record, in another folder: up to 16 threads
on 15 cores for a while.
