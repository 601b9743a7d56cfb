closure-signoff: both levels rebuilt from a clean checkout and run through sign-off
===================================================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran in a fresh clone with an empty
``build/`` from 08:34 to 11:00 on 2026-12-25. The clone started at c8254b4 and was
fast-forwarded three times while the flow ran: to 0bdc195 during the engine's
routing (which took the top's RTL back to the two-group MBIST controller before the
top was synthesized), to 7f40755 during the engine's ECO, and to 12d8a3f during the
engine's sign-off. None of these commits changed an input of a flow stage that had
already run, as the stage hashes confirm. An earlier clean build at 8e224b7 gave
the same engine (its sign-off failed only on the two pending rows that it had made
stale) and stopped at the top's ECO (DRT-1231, see below).

.. list-table:: Wall time of each stage (s, 8 threads)
   :header-rows: 1

   * - stage
     - cls_engine
     - coati_cls
   * - synth
     - 44
     - 31
   * - floorplan, pdn
     - 30
     - 52
   * - place, repair, scan
     - 187
     - 120
   * - cts (with hold sessions)
     - 82
     - 125
   * - route (global route, repair, hold sessions, detailed route)
     - 694
     - 521
   * - eco (one session a mode and corner)
     - 525
     - 975
   * - final
     - 50
     - 65
   * - abstract
     - 54
     -
   * - sign-off command
     - 569
     - 1,099

The flow of both levels took 59 minutes. In the first pass the idle and MBIST
power runs took 1,345 s, flat timing 557 s, the targets 7 s and ``make handoff``
387 s; the whole pass ran from 08:34 to 10:41. The second pass at 1841762 found
every flow stage unchanged and ran the checks again from 10:42 to 11:56: sign-off
575 s (engine) and 1,134 s (top), power runs 1,517 s, ``make handoff`` 294 s and
``make abstract-check`` 146 s.

.. code-block:: text

   signoff-cls_engine     passed  SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-coati_cls      OPEN    SIGNOFF OPEN coati_cls (not signed off): 28 passed; open: electrical; ...
   signoff-power          FAILED  POWER FAIL: 1 of the idle and MBIST checks failed
   flat-timing            FAILED  FLAT FAIL: 10 of the mode and corner sessions failed; reports in build/checks/flat
   reset-x                passed  RESET_X PASS: no control output of coati_cls is X or Z from the first clk edge of the reset on
   targets                FAILED  TARGETS FAIL: 2 of 11 missed or not measured: skew across the hierarchy, static IR drop at 1.25 x peak, coati_cls
   handoff                passed  HANDOFF PASS: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff, from 1841762
   abstract-check         FAILED  ABSTRACT FAIL: largest difference +399.0 ps at rst_n (input, estimate; flat 1049.5, view 1448.5) [top alone, SS setup]; ...

The first pass's scan shift check of the top failed as it should: the top's
rebuilt tree and ECO had changed its chains' placement order against the
committed description (``chain 0: element 1 is ... in the description, ... in
the netlist``). ``make scan-chains`` rewrote the descriptions from the new
netlists, and the second pass passed (``SCAN SHIFT PASS coati_cls``).

Verdicts
--------

The second pass at 1841762, with the stale rows gone and the slew pins pending,
gave ``SIGNOFF PASS cls_engine: 28 passed`` and ``SIGNOFF OPEN coati_cls (not
signed off): 28 passed; open: electrical``. The first pass gave:

- ``cls_engine``: ``SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record``.
- ``coati_cls``: ``SIGNOFF FAIL coati_cls (not signed off): 26 passed; failed:
  slack, electrical, levels``. Slack and levels failed only on pending rows that
  nothing failed under any more (``remove the row``), which this commit removes.
  What is left is ``slew/func/SS: 2 pins over; worst place4701/Y 0.3463 ns (at most
  0.32), place4687/Y 0.3417 ns``, in every mode at SS.

.. list-table:: Before (final-signoff, flow at 8538d74) and after
   :header-rows: 1

   * - figure
     - cls_engine before
     - cls_engine after
     - coati_cls before
     - coati_cls after
   * - setup slack at SS (ps)
     - +8.5
     - +12.0
     - +4.6
     - +26.2
   * - hold slack, worst mode (ps)
     - -5.6 at FF
     - +3.1 at FF
     - -5.4 at FF
     - +3.1 at FF
   * - slew pins over the limit
     - 1
     - 0
     - 0
     - 2
   * - hold buffers
     - 2,211
     - 307
     - 4,333
     - 1,580
   * - placed cells
     - 21,211
     - 19,318
     - 19,353
     - 16,630
   * - cell area (um\ :sup:`2`)
     - 2,850
     - 2,710
     - 2,366
     - 2,165
   * - clock latency, skew (ps)
     - 168, 36.5
     - 167, 38.2
     - 422, 95.7
     - 439, 105.4
   * - power on the workload (mW)
     - 31.5
     - 31.5
     - 141.9
     - 141.8
   * - static IR (limit)
     - 0.154% (0.5%)
     - 0.149% (0.5%)
     - 1.41% (1.9%)
     - 1.41% (1.9%)

Class 1: hold and its correlation with sign-off
-----------------------------------------------

Sign-off read the engine's BIST input paths worse than every session of the flow.
We timed the final engine in four sessions of the fast corner alone, with our
extraction and with sign-off's, and with the SPEF read before and after the SDC:

.. list-table:: Engine, func mode, FF, worst hold slack (ps)
   :header-rows: 1

   * - parasitics
     - SPEF, then SDC (sign-off's order)
     - SDC, then SPEF (the flow's order)
   * - sign-off's FF.spef
     - -5.61
     - +10.23
   * - the flow's 8_final.spef
     - -5.61
     - +10.23

The two extractions agree to the last digit. The order decides: the port budgets
take their reference register from ``at_mean_arrival`` when the SDC is read, and
with no parasitics yet that picked ``context_slot[0]...action[0]``, a register
15.8 ps later than the ``context_slot[4]...key[77]`` that sign-off's order picks.
Every input's hold was timed from the later register. ``load_design`` now reads
parasitics (placement estimate or SPEF) before the constraints in every session,
the clock wires are estimated on M5 in every session, and the margin of the tree
and route stages' hold sessions fell from 20 ps (engine) and 15 ps (top) to 10 ps.
The ECO stage then times each mode and corner on an extraction of its input and
repairs hold to 3 ps.

.. list-table:: Hold buffers by path class (scripts/hold_buffers.tcl)
   :header-rows: 1

   * - class
     - cls_engine before
     - after
     - coati_cls before
     - after
   * - scan shift (Q to SI)
     - 1,642
     - 67
     - 443
     - 97
   * - register data
     - 241
     - 88
     - 1,368
     - 557
   * - input port to register data
     - 4
     - 111
     - 2,111
     - 701
   * - SRAM pins (BIST and functional)
     - 218
     - 19
     - 238
     - 109
   * - staging buffer pins (AXI4-Lite data)
     - 
     - 
     - 32
     - 77
   * - input port to scan input, and mixed
     - 106
     - 22
     - 141
     - 39
   * - total
     - 2,211
     - 307
     - 4,333
     - 1,580

By mode, the engine's tree stage added 256 buffers in func, 6 in mbist and 1 in
shift (2,148, 37 and 4 before), the route stage 3, and the ECO 22 in func at FF.
The top's tree stage added 1,378 in func and 27 in mbist (4,178 and 38 before),
and the ECO 53 in func and 7 in capture at FF. Scan shift, which took most of the
engine's buffers before, needed them only because the flow timed against the
wrong reference and placement estimates of the clock wires; no chain order or
lockup change was needed. The top's largest class is its own input ports, whose
0 ps minimum delay at the chip's side is the specification's.

The ECO on the top stopped in the first clean build on ``[ERROR DRT-1231] Pin
g_ingress\[3\].u_ingress.spine_entry\[0\]\[36\]$_DFFE_PP_/SE does not have access
point``, on a net that the ECO had not touched. The ECO now takes that net's wires
off and routes again; in this run it routed through on the second attempt.

Class 2: slew
-------------

The engine's ECO found 10 pins over the slew limit on the extracted database
(``Found 8 slew violations``, ``Found 2 capacitance violations``) and repaired them
with 14 buffers, and the engine's slew item passes. The top keeps two
pins over the limit, place4701/Y at 346 ps and place4687/Y at 342 ps, two BUFx2
that drive key inputs of u_engine1 across the channel. ``repair_design`` in the
ECO reported them (``Found 7 slew violations``) and made no move. Sizing both
drivers up to BUFx3 in the ECO cleared the slew in a scratch run on this
database, but the router then left a short on M4 between their two nets beside
the engine's pins (``srcs: net:net4687 net:net4686``), which four rounds of
routing those nets again did not clear. That change did not land, and the two
pins stay in ``signoff/pending`` after three attempts.

Class 3: clock skew and flat timing
-----------------------------------

In the flat run of final-signoff the latest flop of the die was a spine register
behind one of the four far-sink buffers that the top's tree hung below a leaf
(50 ps of extra delay), and the engines' flops sat 40 to 60 ps from where the top
had balanced them: each engine gate (ICGx1) drove the engine's clock pin directly,
with 215 ps of slew at SS, which the engine's views, written for a sharp edge, do
not model. The flat run also left the engine's clock pin stub and first buffer's
load unannotated, since OpenSTA keeps only one side of a net across a block pin.

The top's tree now drives each engine pin from a BUFx16f beside its gate, hangs
far registers beside their leaf, and aligns the middle of each branch's sinks
rather than the mean, to the nearest delay buffer. Flat timing stitches each
crossing net into one SPEF net (``scripts/flat_spef.py``) and counts the top's
port budgets from the top's own registers, as the top's sign-off and Liberty view
do. The top's insertion at the tree stage fell from about 460 to 350 ps.

On a scratch top built on the previous engine (same flow) flat timing passed in
func and shift: skew across the hierarchy 97.3 ps at SS and 73.0 ps at FF, hold
+9.0 and +3.2 ps. In this run it did not:

.. code-block:: text

   FLAT func SS setup WNS 14.4 ps TNS 0.0 ps, hold WNS -9.0 ps TNS -24.4 ps
   FLAT func SS skew of clk+clk_axi 136.2 ps over 12539 flip-flops, within engines u_engine0 41.9 ps ...
   FLAT func SS earliest u_engine2/context_slot[0].present.u_walk_context.key[4]$_SDFFE_PN0P_/CLK latest u_result_egress.res_action[219]$_SDFFCE_PN0P_/CLK
   FLAT func FF setup WNS 220.4 ps TNS 0.0 ps, hold WNS -6.1 ps TNS -19.5 ps
   FLAT func FF skew of clk+clk_axi 82.8 ps over 12539 flip-flops

The tree stage had balanced the branches' middles within 13 ps (353.5 to 365.9
ps on placement estimates). Timed on the routed top at SS, the branch means were
382 to 405 ps for the engines (pin plus the view's insertion), 415 to 432 ps for
the ingress, free and AXI branches, and 457, 458 and 478 ps for the BIST, update
and action branches: the action gate drives a tree whose middle buffer carries 18
leaves and 66 fF, with 83 ps of slew once routed. The drift starts inside the tree
stage: timed on the stage's own database (6_cts.odb, placement estimates), the
branch means already run from 400 ps (engines) to 474 ps (AXI), where the
balancing loop's last round had the middles within 13 ps. A scratch run that
legalized the tree before each round of the loop left the same spread (404 to
456 ps), so the stacked delay buffers are not the cause. The step between the
loop and the end of the stage that moves the branches is not isolated yet, and
a second balance on the routed database has not been built. The flat hold misses are the
engine's match outputs into the spine (``u_engine1/u_match_output.match_tag`` to
``g_spine[1].u_spine.entry``), which the top's sign-off times through the
engine's view, and the abstract check shows why: the view's output arcs carry
the longest path's delay, so hold at the engine's outputs reads optimistic there.

Class 4: engine utilization
---------------------------

The engine holds 2,710 um\ :sup:`2` of cells, 53.8% of its free area
(``TARGET PASS engine utilization 53.8% (2710 of 5038 um2) [54% +/- 2]``). 54% of
that area gives the same outline after snapping, so the outline and the die stand.

Class 5: IR drop at the MBIST peak
----------------------------------

The power and IR checks ran again on the bist_axi workload and on the March C-
window of its rule-bank group (22,651 to 25,496 ns). In that window the block
draws 200.1 mW, and the top's static drop is 2.029% against its 1.9% share:

.. code-block:: text

   fail drop/VDD: 2.0287 % (at most 1.9), 14.2 mV at clkbuf_1_1_0_action_clk (123.228, 315.09)
   TARGET PASS  static IR drop at 1.25 x peak, cls_engine   0.40% from MBIST (functional 0.149%, MBIST 0.322%)
   TARGET FAIL  static IR drop at 1.25 x peak, coati_cls    2.54% from MBIST (functional 1.409%, MBIST 2.029%)
   TARGET PASS  static IR drop at 1.25 x peak, both levels  2.94%  [at most 3%]

The SRAM views draw their power on every clock edge,
and every engine is clocked through March C-. A controller that ran two engines
at a time (a27e1f8) was withdrawn before it reached the flow: the engine's busy,
which includes its BIST activity, kept the stopped pair's gates open, so it saved
nothing (a power run of a stopped-pair window gave 43.8 mW per engine, as in a
running one), and its new pass logic brought an equivalent mutant that left the
top at 25 of 30 against the bar of 26. The miss stays in ``signoff/pending``.
