release-2.0: release 2.0 built from an empty build folder
=========================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of d903c36 beside the
locked limits, with an empty ``build/``, and nothing stopped it, from 20:08 to
23:03 on 2026-12-26 (2 h 55 min). It built both levels of release 2.0, with
the spare clusters, the port buffers at the top's pins and the clock spacing
rule, and ran every one of its 20 steps:

.. code-block:: text

   cls_engine-final           passed  (no verdict line), 1,630 s
   cls_engine-abstract        passed  (no verdict line), 345 s
   coati_cls-final            passed  (no verdict line), 2,151 s
   cls_engine-scan-shift      passed  SCAN SHIFT PASS cls_engine in 26 s
   coati_cls-scan-shift       passed  SCAN SHIFT PASS coati_cls in 83 s
   cls_engine-scan-capture    passed  SCAN CAPTURE PASS cls_engine: 128 patterns, 327936 bits equal, every flop loaded both ways (2562/2562), capture toggles 1934/2562 both ways, in 340 s
   cls_engine-gatesim         passed  ENGINE GATESIM PASS: 56 of 56 runs (7 runs x 2 netlists x 4 starts, 202600 cycles, in 45 s at 8 threads)
   coati_cls-scan-capture     passed  SCAN CAPTURE PASS coati_cls: 24 patterns, 302952 bits equal, every flop loaded both ways (12623/12623), capture toggles 4816/12623 both ways, in 595 s
   signoff-cls_engine         passed  SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-coati_cls          passed  SIGNOFF PASS coati_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-power              passed  POWER PASS: idle power, MBIST power and IR of both levels
   flat-timing                FAILED  FLAT FAIL: 10 of the mode and corner sessions failed; reports in build/checks/flat
   reset-x                    passed  RESET_X PASS: no control output of coati_cls is X or Z from the first clk edge of the reset on
   targets                    passed  TARGETS PASS: 11 targets
   cls_engine-spares          passed  SPARES PASS: cls_engine 390 spares and 104 tie cells in 26 clusters, 1.97% of 19785 cells, largest distance to a whole cluster 24.43 um
   coati_cls-spares           passed  SPARES PASS: coati_cls 675 spares and 180 tie cells in 45 clusters, 3.58% of 18854 cells, largest distance to a whole cluster 24.19 um
   cls_engine-clock-coupling  passed  CLOCK COUPLING: 12 nets, 38.38 fF of coupling in all
   coati_cls-clock-coupling   passed  CLOCK COUPLING: 66 nets, 123.77 fF of coupling in all
   handoff-coati_cls          passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, chain descriptions, spare maps, SPEF and SDC of both levels in build/handoff, from d903c36+changes
   abstract-check             FAILED  ABSTRACT FAIL: 28 sessions failed; logs in build/checks/abstract
   18 passed, 2 failed, 0 open

Flat timing failed in all ten sessions on the same 2,235 drivers without
parasitics:

.. code-block:: text

   FLAT FAIL func SS: 2235 drivers without full parasitics, see build/checks/flat/func_SS.parasitics.rpt
   Found 2235 unannotated drivers.
    spare_01_aoi21_0/Y
    spare_01_aoi22_0/Y

Every one is an open output of a spare, 390 in each engine and 675 at the
top. The check counted an output pin without a net as a driver short of its
parasitics. Since 72f56a5 such outputs are counted apart, and a driver with a
net and no parasitics still fails. With that script, flat timing passes on
this run's databases (``FLAT PASS`` in all ten sessions, ``0 drivers short of
them, 2235 open outputs without a net``), with the figures below; it ran in a
scratch folder over this run's build, outside ``make signoff``.

The abstract check failed in 28 sessions the same way, on the spare flops'
outputs (``52 drivers short of parasitics, such as spare_01_sdfh_0/QN`` in
each engine, 90 at the top). Its annotation check left out constant drivers
already, which covered the spare gates but not the flops. With 72f56a5's
script, run on this run's hand-off in a scratch folder from 23:02 to 23:28:

.. code-block:: text

   ABSTRACT PASS: most optimistic +6.1 ps at u_engine2/scan_out[6] (output; flat 376.4, view 382.5) [engine in top, func, SS hold]

against +9.4 ps in release 1.3.

Both sign-off runs compared the locked limits (``PASS lock 2 of 2 items
passed``), and both recorded their figures in ``runs/signoff.csv``, which is why the
hand-off names its commit ``d903c36+changes``.
``signoff run --release`` then ran on the same databases, each with its own
``--out``: ``SIGNOFF PASS cls_engine: 29 passed`` (21:50 to 22:06) and
``SIGNOFF PASS coati_cls: 30 passed`` (22:08 to 22:41), both with the lock
compared.

The first builds of release 2.0 and the faults that they found are in
``release_2_0_trials.rst``. The engine of this run has the same final DEF as
the second of them.

Figures against release 1.3
---------------------------

Release 1.3's figures are those of the run release-1.4, whose databases of
both levels are release-1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - engine setup and hold at sign-off (SS; FF)
     - +20.1 ps; +3.2 ps
     - +17.3 ps; +3.1 ps
   * - top setup and hold at sign-off (SS; FF)
     - +27.7 ps; +3.6 ps
     - +13.4 ps; +2.7 ps (shift)
   * - flat setup at SS; hold at SS and FF
     - +20.1 ps; +24.8 and +3.2 ps
     - +8.4 ps; +6.6 and +3.1 ps (+2.7 in shift)
   * - skew across the hierarchy (flat, SS and FF; at most 100 ps)
     - 59.1 and 69.9 ps
     - 98.4 and 73.6 ps
   * - skew within an engine (flat, at most 80 ps)
     - 37.0 ps
     - 37.9 ps
   * - ``clk`` port skew at the top (func, at most 55.6 ps)
     - 25.0 ps (FF)
     - 44.8 ps (SS)
   * - worst slew (at most 320 ps)
     - 314.3 ps engine, 294.5 ps top
     - 299.9 ps engine, 288.0 ps top
   * - cells as placed, without spares
     - 19,293 per engine, 16,787 top
     - 19,291 per engine, 17,999 top
   * - spare cells and tie cells
     - none
     - 494 per engine, 855 top
   * - engine utilization (54% +/- 2)
     - 53.8%
     - 54.9%, spares included
   * - hold buffers at the top
     - 1,407
     - 2,090
   * - SLVT share (at most 25%)
     - 14.4%
     - 13.8%
   * - idle standard-cell power (at most 15% of full load)
     - 10.7%
     - 11.2% (2.06 of 18.37 mW)
   * - static IR at 1.25 times peak: engine, top, both
     - 0.40%, 1.63%, 2.03%
     - 0.40%, 1.63%, 2.03% (functional 0.149% and 0.837%)
   * - scan chains
     - engine 320 to 321, top 391 to 392
     - engine 320 to 321, top 394 to 395, 37 lockups
   * - coverage of the top, lines and branches
     - 99.8% and 99.7%
     - 99.76% and 99.75%
   * - mutants of the top, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Margins that shrank
-------------------

Most of the margins that shrank are at the top or across the hierarchy. The
engine's setup fell by 2.8 ps, to +17.3 ps in its rule compare, at 54.9%
utilization with its 494 spare and tie cells; that path was not compared with
release 1.3's.

- Skew across the hierarchy rose from 59.1 to 98.4 ps at SS, 1.6 ps from its
  limit. Both ends are now ingress registers of the top:
  ``g_ingress[1]``'s ``spine_entry[0][67]`` is the earliest and
  ``g_ingress[2]``'s ``input_entry[67]`` the latest sink (flat timing). The
  ingress registers stand where they stood in release 1.3 (the 448
  ``input_entry`` registers between y = 18.9 and 127.4 um, median 47.3 um),
  so the spread comes from the tree over them, which was not traced further.
- The ``clk`` port skew rose from 25.0 to 44.8 ps of 55.6 ps, with the same
  register at its late end, ``g_ingress[2]``'s ``input_entry[67]``, at
  379.7 ps against a mean of 334.9 ps.
- Setup at the top fell from +27.7 to +13.4 ps, and flat setup from +20.1 to
  +8.4 ps. The worst path now starts at engine 1's generation register and
  leaves the engine at its ``gen`` pin, whose top net carries 30.6 fF against
  20.3 fF in release 1.3 (99 um against 95 um to its far end), and ends at the
  update sequencer's ``root_word`` registers behind the update gate.
- Hold at FF fell from +3.6 to +2.7 ps at sign-off (shift mode) and stays at
  +3.1 ps flat in the functional modes (+3.2), on key inputs into the ingress
  registers, whose input budget holds 0 ps. Hold repair added 2,090 buffers
  against 1,407: 854 on input paths (680) and 838 between registers (441).
  The trial on the branch ``clock-roots`` took 334 fewer hold cells at the tree
  with the clk root beside its pin.
- Flat hold at SS fell from +24.8 to +6.6 ps, still above the 3 ps of FF.

Spare cells
-----------

``scripts/spares.tcl`` passes at both levels (excerpt in
``release_2_0/spares.txt``):

.. code-block:: text

   SPARES PASS: cls_engine 390 spares and 104 tie cells in 26 clusters, 1.97% of 19785 cells, largest distance to a whole cluster 24.43 um
   SPARES PASS: coati_cls 675 spares and 180 tie cells in 45 clusters, 3.58% of 18854 cells, largest distance to a whole cluster 24.19 um

Each cluster holds two SDFHx1, two INVx2, two BUFx2, two NAND2x1, two NOR2x1,
one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and XOR2x2, and four TIELOx1.
The engine's 26 clusters stand in three columns: in the rule channel, at the
west edge of the logic column and at its east edge, with five more where the
grid left rows beyond 28 um. The top's 45 stand on the grid in the spine and
in both channels between the engines. The east channel holds no functional
cell, so its four clusters serve only cells that a later change might put
there. Without spares, the levels hold 19,291 cells per engine (release 1.3:
19,293) and 17,999 at the top (16,787).

The pictures ``cls_engine_spares.png`` and ``coati_cls_spares.png`` show each
level's final layout with its spares highlighted and the wires hidden
(``make LEVEL-spares-image``, ``scripts/spares_image.tcl``).

Port buffers
------------

``scripts/boundary_pins.tcl`` on the final top (excerpt in
``release_2_0/top_ports.txt``) puts 931 of the top's 933 ports within 4.8 um
of their buffer or driver, where release 1.3 had 378 ports beyond 10 um and
its ``scan_out`` buffers up to 297.2 um away. The two left are the clock
ports: ``clk`` reaches the root buffer of the top's tree over 106.3 um, and
``tck`` the root of the TAP's tree over 146.9 um, as in release 1.3. They are
the open item ``top_clock_ports`` in ``signoff/pending``. A trial from this
run's stitched top (branch ``clock-roots``, 4 threads, to global route) put
the clk root 1.2 um from its pin, but the buffer beside the tck pin was moved
58.7 um by legalization among the AXI4-Lite port buffers at the west edge.

Clock nets
----------

The route stage gave the spacing rule to 12 engine nets and 66 top nets, and
the detailed router left no violation at either level. Sign-off's routing
check holds such nets to the LEF's spacing and not to the rule's, so the rule
rests on the router. Extraction gives the coupling (``make
LEVEL-clock-coupling``; excerpt in ``release_2_0/clock_coupling.txt``):

.. code-block:: text

   level       nets  coupling, release 1.3  coupling, release 2.0
   cls_engine  12     95.1 fF                38.4 fF
   coati_cls   66    219.0 fF (72 nets)     123.8 fF (174.2 and 99.6 fF on the 61 nets in both)

   coati_cls   clk (port)  3.71 -> 2.30 fF   clk_trunk  32.50 -> 10.06 fF
               tck (port)  7.05 -> 7.25 fF   axi_aclk (port)  0.15 -> 0.12 fF

The ``tck`` port net did not gain. It keeps the default spacing on M6, its
pin layer, and most of its 147 um run is on M6. One top net,
``clknet_1_0_0_action_clk``, rose from 15.9 to 18.1 fF with a longer route
(31.6 to 42.9 fF in all).

Worst paths
-----------

``release_2_0/worst_paths.txt`` holds the four worst setup paths at SS and
hold paths at FF of each level, from the sign-off reports. The engine's worst
setup path is still in the rule compare (+17.3 ps). The top's now runs from
engine 1's ``gen`` output to the update sequencer's root-word registers
(+13.4 ps), and its worst hold paths are key inputs into the ingress registers
in shift mode (+2.7 ps).

What was not checked
--------------------

- No metal-only change was tried on the spares. The next release's change
  will be the first.
- The causes of the top's smaller setup and hold margins and of its larger
  port skew are named above only as far as the reports show them.
