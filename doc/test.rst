=====================
Coati-CLS test notes
=====================

Coati-CLS is tested in two ways. Its standard-cell logic is full scan: 32 chains
run from ``scan_in[31:0]`` on the south edge to ``scan_out[31:0]`` on the north
edge, shifted at 100 MHz and captured at speed (900 MHz, launch on capture). Its
37 SRAM macros are tested by a March C- controller in the top, which the chip
starts and reads from the IEEE 1149.1 TAP or over AXI4-Lite. These notes give
the pin settings, the clocking and the register sequences that the test
program needs. Every sequence below is one that a run of ours performs on the
final netlist, and the run is named with it (section Runs).

Port formats and the register map are given in the interface document
("Coati-CLS interface", sections Top ports, Register map and TAP). The design
of the scan and MBIST logic is in the specification ("Coati-CLS
specification", sections MBIST, Scan and Clocks and modes).

Test pins
=========

=============  ===  =====  ==========================================================
port           dir  width  use in test
=============  ===  =====  ==========================================================
clk            in   1      shift clock (10 ns), capture and MBIST clock (1.111 ns)
test_mode      in   1      1 in shift and capture, static
scan_en        in   1      1 in shift, 0 in capture, also the test enable of every
                           clock gate
scan_in        in   32     chain inputs, south edge
scan_out       out  32     chain outputs, north edge
rst_n          in   1      core reset, taken straight from the pin when test_mode = 1
axi_aresetn    in   1      AXI4-Lite reset, taken straight from the pin when
                           test_mode = 1
axi_aclk       out  1      clk divided by two, the AXI4-Lite master's clock
                           (forwards clk itself in shift)
axi_* inputs   in   65     AXI4-Lite slave, one of the two BIST masters
axi_* outputs  out  41
tck            in   1      TAP clock, 20 ns, asynchronous to clk
tms, tdi       in   1      TAP inputs, sampled on the rising edge of tck
tdo            out  1      TAP output, launched on the falling edge of tck
trst_n         in   1      TAP reset, asynchronous
=============  ===  =====  ==========================================================

Modes
=====

The block has five timing modes (func, shift, capture, mbist and tap), each
with its own constraints ("Timing constraints", section Files by mode). MBIST
runs with the functional pin settings, so for the tester there are three.

=============  ===================  ===============================  ==================
pin            shift                capture                          MBIST
=============  ===================  ===============================  ==================
test_mode      1                    1                                0
scan_en        1                    0                                0
clk            10 ns, 50% duty      two pulses 1.111 ns apart        1.111 ns, running
rst_n          1                    1, steady around the pulses      1
axi_aresetn    1                    1, steady around the pulses      1
trst_n         0                    0                                1
tck            0                    0                                20 ns
axi_aclk       clk                  one of the two pulses            clk / 2 (25% duty)
functional     not used             part of the pattern              idle, ingress
inputs                                                               closed
=============  ===================  ===============================  ==================

The scan capture check simulates the capture column with the TAP pins as in
shift (section Capture check). test_mode and scan_en have no timing budget, since
every mode holds them by case analysis. A change of scan_en between shift and
capture must therefore settle through its buffer tree while clk is stopped.

Scan
====

Chains
------

Chain c (c = 0 to 31) runs from scan_in[c] through a segment of 71 or 72 top
flops and then through chain (c mod 8) of engine ``u_engine``\ (c div 8) to
scan_out[c]. Chains 0 to 10, 16, 17, 24 and 25 hold 392 flops, the others 391.
The engine's own 8 chains hold 321 flops (chains 0 and 1) or 320.

The chain description is delivered with the block and is the reference for
pattern generation. For each chain it lists the scan ports, the length, and
every flop and lockup latch in shift order by instance path, with its clock
branch, its active edge and the polarity of the bit it holds. Its header
explains the format. ``make handoff`` writes it from the final netlists, with
a line in the manifest:

- ``build/handoff/coati_cls/coati_cls.chains``: the 32 chains of the block,
  engine elements under ``u_engine0/`` to ``u_engine3/``
- ``build/handoff/cls_engine/cls_engine.chains``: the 8 chains of the engine
  alone

The top's chains are stitched by location, so every placement of the top gives
new chains, and the description belongs to the build rather than to the
repository. The figures below are those of release 1.2. The description that
the build writes at the scan stage (section Chain description) is the one that
the scan checks hold the final netlists to.

Flops by clock branch, from the description:

.. list-table::
   :header-rows: 1
   :widths: 46 30 12 12

   * - clock branch
     - flops on it
     - flops
     - lockups
   * - ``clk``, ungated
     - key input registers, register file, TAP bridge, reset, clock and wake
       logic
     - 611
     - 9
   * - ``u_clock_unit.u_ingress_gate.u_icg/GCLK``
     - key spine stages
     - 678
     - 11
   * - ``u_clock_unit.u_action_gate.u_icg/GCLK``
     - match spine, action table, result egress
     - 492
     - 7
   * - ``u_clock_unit.u_update_gate.u_icg/GCLK``
     - update sequencer
     - 335
     - 5
   * - ``u_clock_unit.u_axi_gate.u_icg/GCLK``
     - AXI4-Lite slave (clk_axi)
     - 104
     - 3
   * - ``u_clock_unit.u_bist_gate.u_icg/GCLK``
     - MBIST controller and command bus
     - 59
     - 2
   * - ``u_clock_unit.g_engine[i].u_gate.u_icg/GCLK``
     - engine i
     - 2,562 each
     - 0
   * - total
     -
     - 12,527
     - 37

A latch is counted on the branch of the flop that launches into it. Every flop
is clocked on the rising edge, and no clock tree inverts.

The chains leave out the reset synchronizers, the two-flop synchronizers of the
``tck`` crossing, the TAP with its TDO register, the clock-gate latches and the
SRAM macros. MBIST covers the macros. A stuck-at fault on the ``tck`` crossing
stops the BIST handshake, and the TAP procedure below detects it by its time-out
("Coati-CLS specification", section Scan).

Chain description
-----------------

The scan stage of each level (``make LEVEL-scan``) stitches the chains and then,
as a stage of its own with the stamp ``chains.stamp``, writes the stitched
database (``5_1_scan.odb``) out as ``5_1_scan.v`` and traces the chains in it
into ``build/LEVEL/scan_chains.chains``. The stage runs again only when the
scan stage's stamp or one of the scripts ``write_netlist.tcl``, ``trace.py`` and
``describe.py`` (``scripts/scan_shift/``) changes. The top's stage also hashes
the engine's, because the engines' part of the top's chains is traced in the
engine's ``5_1_scan.v``. We take it from there rather than from the engine's
final netlist because that is the netlist of the engine's own description, so
both describe the same stitched engine, and because the top's description must
not wait for the engine's routing. CI builds both levels to their scan stage
and takes the engine's views from its repaired database, so it writes both
descriptions and never a final netlist. The top's checks trace the top with the
final engine under it, so they also hold the final engine to the scan stage's
chains.

The stage adds 1.0 to 1.2 s to the engine and 1.6 s to the top (run
chain-swap), of which writing the netlist takes 0.5 s.

The scan checks trace the chains in the final netlists and compare every
element with the scan stage's description, so a clock tree, repair, routing
or ECO step that reorders, breaks or reclocks a chain fails them. The field
that can legitimately differ by stage is the CLOCK column. At the scan stage
every flop and lockup latch has its clock pin on its gate's output or on
``clk``, and in the final netlist it hangs from the same driver through the
buffers of the tree. The tracer passes through those buffers, and on release
1.2's databases the descriptions of the scan stage and of the final netlists
are identical at both levels (run chain-swap). A tree that cloned a clock gate would name the
clone in the final netlist and fail the comparison.

Run chain-swap
~~~~~~~~~~~~~~

On 2026-12-26, in a checkout of c3acc47 with this stage added and not yet
committed, the stage's make rule wrote both descriptions from release 1.2's scan-stage databases (run
release-1.2) in a build folder outside the repository. Both checks then ran on
that run's final netlists with ``SCAN_BUILD`` set to the folder, and passed:

=======  ======  ======  =======  ==========================  ==================================
level    flops   chains  lockups  scan shift                  scan capture
=======  ======  ======  =======  ==========================  ==================================
engine   2,562   8       0        PASS, 320 to 321, 23 s      PASS, 128 patterns, 327,936 bits,
                                                              280 s
top      12,527  32      37       PASS, 391 to 392, 76 s      PASS, 24 patterns, 300,648 bits,
                                                              541 s
=======  ======  ======  =======  ==========================  ==================================

The descriptions equal those traced in the final netlists and the ones
written for release 1.2 (kept in ``runs/release_1_2/``). We then swapped two
flops in a copy of the engine's final netlist. The SI pins of flops 10 and 20
of chain 2 exchanged their nets, and so did those of flops 11 and 21, so the two
flops trade places and every length, clock and polarity stays:

.. code-block:: text

   $ SCAN_BUILD=... SCAN_ENGINE_NETLIST=.../swap/cls_engine/8_final.v scripts/scan_shift/run.sh cls_engine
   chain 2: element 10 is '10 flop context_slot[1].present.u_walk_context.high_q[3]$_DFF_P_ clk rise - +' in the description, '10 flop u_match_output.match_action[3]$_SDFFE_PN0P_ clk rise - +' in the netlist
   description FAIL cls_engine: 1 of 8 chains differ from .../cls_engine/scan_chains.chains
   shift PASS cls_engine: 8 chains, lengths 320 to 321, 898 shift cycles
   SCAN SHIFT FAIL cls_engine in 29 s

The simulation cannot see the swap, and the comparison does. The capture check
on the same copy stops at the comparison in 1 s (``SCAN CAPTURE FAIL
cls_engine: the netlists' chains differ from ...``). With the copy under the
top, both top checks fail on chains 2, 10, 18 and 26, and a copy of the top's
netlist with flops 10 and 20 of chain 5 swapped fails them on chain 5. A build
folder without a description fails both checks at once (``SCAN SHIFT FAIL
cls_engine: no chain description ...``).

Polarity
--------

ASAP7's scan flop (SDFH) has only a QN output, so each flop inverts, and the
paths between flops hold buffers only. The bit held by the flop at position p
(counted from 1 at scan_in) is the bit applied at scan_in inverted p - 1 times,
and scan_out is scan_in inverted once per flop. Chains of 392 flops therefore
come out true and chains of 391 inverted. The description gives the polarity
of every element, so a pattern tool need not count.

Shift
-----

We shift at 100 MHz with test_mode = 1 and scan_en = 1.

- All nine clock gates are held open by scan_en, including the divider's, so
  the AXI4-Lite slave's flops shift on clk and clk_axi is not defined.
- A load or unload takes 392 cycles (3.92 us). Chains of 391 flops take one pad
  bit, which is applied on the first cycle of the load.
- scan_in may change from a rising edge of clk to 5 ns after it, and scan_out is
  valid from 5 ns after a rising edge until the next one. Each side of a scan
  port has half the shift period ("Timing constraints", section Port budgets).
- After a capture, the last flop of each chain is visible at scan_out before
  the first shift edge, and the flop at position p after L - p edges.

The scan shift check traces the chains of the final netlists and compares them
with the scan stage's description (section Chain description), and a missing
description fails it. It then drives the same netlists in this mode. It applies
scan_in with clk low, reads scan_out 4 ns after each rising edge, and finds each
chain's length and polarity from 1,040 cycles of random data. Its simulation has
no delays, so the timing of the mode rests on the sign-off of the shift mode.

Capture
-------

Capture is launch on capture. After the last shift edge we stop clk low, set
scan_en = 0, and give two clk pulses 1.111 ns apart. The first pulse launches
the transitions from the loaded state and the second captures them. scan_en
then returns to 1 and the unload shifts out while the next pattern shifts in.

- The clock gates follow their functional enables. Each enable is made from
  flops of the free-running top, and no pin reaches one ("Coati-CLS
  specification", section Clock gates), so the loaded pattern sets which
  branches receive each pulse. A gate passes a pulse when its enable is 1 in
  the low phase before it.
- The divider runs, so clk_axi passes one of the two pulses. Its enable is the
  flop ``u_clock_unit.axi_edge`` (chain 23, position 63 in release 1.2), which
  toggles on every clk edge. clk_axi pulses at the launch when it holds 1, and
  at the capture when it holds 0. The slave's 104 flops therefore capture once
  per pattern.
- The scan outputs are not timed at speed, since they are read only in shift.

The scan capture check performs this sequence on the final netlists of both
levels (section Capture check). Its simulation has no delays, so the timing of
the sequence rests on the capture mode's sign-off. In closure-signoff-2 (release
1.1) sign-off met setup at SS (+27.7 ps top, +12.0 ps engine) and hold at SS and
FF at both levels (+3.1 ps worst, the engine at FF). Flat timing of the capture
mode in the same run reads setup +14.4 ps at SS and hold +25.2 ps at SS and
+3.1 ps at FF.

Lockup latches
--------------

A lockup latch is a low-transparent latch on the clock net of the flop that
launches into it. It passes that flop's output while the clock is low and holds
it through the high phase, so the next flop still takes the old bit when its
branch is clocked later. The latches sit on the scan path only and add no shift
cycle.

- The top has 37 (``scan_lockup_<chain>_<n>``): one in front of each engine
  chain, and five more where a top segment changes clock branch (chains 11, 12,
  21, 23 and 26 in release 1.2, which have two each).
- The engine has none, because all its flops hang on its single branch.
- They were stitched as ``DLLx1_ASAP7_75t_R``. Repair sized them, so release
  1.2's final netlist holds 14 DLLx1, 20 DLLx2 (one of them SLVT) and 3 DLLx3.

Resets and clock gates under test
---------------------------------

- With test_mode = 1 the reset synchronizers pass ``rst_n`` and ``axi_aresetn``
  straight from the pins. Chain flops take these resets synchronously through
  their data input, so a pattern that holds a reset pin at 0 resets the flops
  behind it at each pulse, and in shift the resets have no effect on the
  chains.
- The engines take their reset from the two flops of
  ``u_reset_unit.engine_pipe``, which are in the chains. An engine's reset in a
  capture is therefore whatever the pattern loads there.
- ``u_reset_unit.reset_open`` opens every gate after a core reset. It is a chain
  flop too, and rst_n reaches no gate enable.
- ``trst_n`` resets the TAP asynchronously. The shift run holds trst_n and
  tck at 0, which keeps the TAP in Test-Logic-Reset.

Capture check
-------------

``scripts/scan_capture/run.sh LEVEL`` simulates random patterns on a level's
final netlist in two ways and compares the results bit by bit, as a test team
checks its patterns.

- Serial: each pattern is shifted in from scan_in, captured as in section
  Capture, and shifted out to scan_out while the next one shifts in. scan_out
  is read with clk low before each shift edge.
- Parallel: the same state is forced into every scan flop of the same netlist
  with clk low, and the same two pulses are applied. Every flop is then read.
  The lockup latches need no forcing, since they are transparent while clk is
  low.

The patterns are drawn for the flops of the scan stage's description
(``build/LEVEL/scan_chains.chains``), and the description maps each unloaded
bit to its flop and polarity, as it would for a pattern tool. A netlist whose
chains differ from the description would load and unload the wrong flops, so
the check first traces the netlists' chains and compares them with the
description, and it fails there without simulating. We run both sides in
Icarus, which keeps X apart from 0 and 1. The cell models are those of the scan
shift check (Yosys models from the typical Liberty, a latch and an AND for each
clock gate), and the macros use the models in ``models/``.

=====================  ============================================================
pin                    both sides
=====================  ============================================================
clk                    10 ns in shift, then two pulses 1.111 ns apart, each 0.555 ns
                       high
test_mode              1
scan_en                1 in shift, 0 from 4 ns before the first pulse to 4 ns after
                       the second
rst_n, axi_aresetn     1 throughout
trst_n, tck, tms, tdi  0
other inputs           random for each pattern, held from the start of its load
                       through the capture
=====================  ============================================================

The clock gates follow their enables as in section Capture, so the loaded state
decides which branches receive each pulse. ``u_clock_unit.axi_edge`` is loaded
with both values, so clk_axi passes the launch pulse in some patterns and the
capture pulse in others.

The check fails on a bit that differs, an X in any unloaded bit or on the
parallel side, a flop that did not take its forced state, or a flop that was
not loaded with both a 0 and a 1. Chains that differ from the description, a
missing file (the description included), a simulation that stops or runs past
900 s, and a comparison without a verdict fail too. It prints one
line, ``SCAN CAPTURE PASS`` or ``SCAN CAPTURE FAIL`` with the level, and exits
non-zero on a failure. ``make signoff`` runs it on ``build/`` as the steps
``cls_engine-scan-capture`` and ``coati_cls-scan-capture``, after the scan shift
checks. ``SCAN_BUILD`` names another build folder, ``SCAN_CAPTURE_PATTERNS``
another pattern count and ``SCAN_CAPTURE_JOBS`` the number of simulations at
once (4).

State outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros are clocked in shift, because scan_en opens every clock gate
and nothing holds their chip enables, so a load writes them with chain data.
After the load, with clk low, both sides therefore write the same words into
every row of every macro and into its read register, from a xorshift stream
seeded for each pattern. The macros then start the capture alike on both
sides, and a capture that reads one takes defined data.

The rest of the state outside the chains starts alike as well. Each
clock-gate latch follows its enable while clk is low. The parallel side gives
four shift cycles before it forces each pattern, which brings the reset
synchronizers and the TAP bridge's synchronizers on clk to the values they hold
after a load. The TAP stays in reset, and its two synchronizers on tck are never
clocked and stay X on both sides. No unloaded bit was X, so they reached no
chain flop in these patterns.

Pattern count
~~~~~~~~~~~~~

A flop misses one of the two values in n random patterns with probability
2^(1-n). At 24 patterns that is 12,527 x 2^-23, or 0.15%, for the whole top, so
24 patterns load every flop with both a 0 and a 1. We call this toggling every
flop both ways, and the check counts it from the forced states rather than
trusting the odds. A load of the engine simulates in about a tenth of the time
of a load of the top, so the engine takes 128 patterns, which raises its
capture coverage.

From the parallel side the check also counts the flops that rise and fall at one
of the two pulses and those that capture both a 0 and a 1. These figures are
reported but not required. Random states rarely open the wider enables (walk
context and key queue entries, update data), and in the engine's run six flops
captured the same value in every pattern (``u_rule_compare.candidate_q[3:0]``
and ``u_rule_compare.read_context_q[0]`` always 0, ``u_engine_status.busy``
always 1). ``toggles.txt`` in the work folder lists every flop.

.. table:: At c4ce19f on the final netlists of closure-signoff-2, 4 jobs, on a
   shared machine with a load average of 17 to 19

   ========================================  ==============  ================
   figure                                    cls_engine      coati_cls
   ========================================  ==============  ================
   verdict                                   PASS            PASS
   patterns                                  128             24
   shift cycles in a load                    321             392
   bits compared                             327,936         300,648
   bits that differ, X bits                  0, 0            0, 0
   flops loaded as 0 and as 1                2,562 of 2,562  12,527 of 12,527
   flops that capture 0 and 1                2,556 of 2,562  12,064 of 12,527
   flops that rise and fall at a pulse       1,932 of 2,562  4,332 of 12,527
   wall time                                 275 s           569 s
   ========================================  ==============  ================

Seen failing
~~~~~~~~~~~~

We ran the check at c4ce19f on copies of the final netlists (outside the
repository) with three faults:

- Swapped chain segment. Flop 20 of chain 3 and flop 20 of chain 4 exchange
  their scan inputs in the top, so the two chains exchange their flops from
  position 20 on, with lengths and polarities unchanged:
  ``SCAN CAPTURE FAIL coati_cls: 24 patterns, 4792 bits differ``
- Removed lockup latch. ``scan_lockup_0_1``, in front of engine 0 on chain 0,
  replaced by a buffer: ``SCAN CAPTURE PASS coati_cls: 24 patterns, 300648 bits
  equal``. A simulation without delays updates every flop only after all clock
  edges of the time step, so it cannot see the race that a lockup latch
  prevents. The scan shift check fails on the same copy, from its chain trace
  (``chain 0: no lockup in front of u_engine0``).
- Undriven data input. The D pin of the engine flop
  ``u_key_queue.entry_q[175]`` left open: ``SCAN CAPTURE FAIL cls_engine: 128
  patterns, 129 bits differ, 129 unloaded bits X, 257 parallel bits X``. The
  flop is X after each launch and each capture, and in one pattern its X
  reached a second flop at the capture pulse.

The check now compares the chains with the scan stage's description before it
simulates, so the first two faults would stop it there (section Chain
description).

MBIST
=====

The controller runs March C- on all 37 macros in two groups, one after the
other:

  up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10 operations per address, each in one clk cycle, with the data
background all zeros or all ones across the word. Each collar compares its
read data one cycle after the read and keeps a sticky fail bit.

=====  =================================================  ==========  ======  ==========
group  macros                                             words x     cycles  at 900 MHz
                                                          bits
=====  =================================================  ==========  ======  ==========
1      node banks ``u_engine<i>.u_node_bank<b>`` (16)     256 x 64    2,560   2.84 us
       action banks ``u_action_table.g_bank[b].u_bank``   256 x 64
       (4)
2      rule banks ``u_engine<i>.u_rule_bank<k>`` (16)     256 x 128   2,560   2.84 us
       staging buffer ``u_update_sequencer.u_staging``    128 x 64
=====  =================================================  ==========  ======  ==========

The staging buffer has 128 rows, so it is idle at addresses 128 to 255 and
active for 1,280 cycles of group 2.

We split the macros into these groups to keep MBIST below the load on which
the power grid and its IR budget rest. All 37 macros at once would draw about
30% more than full-rate classification, and each group stays below it (64% and
82% in the estimate of "Coati-CLS specification", section MBIST against
functional power). In closure-signoff-2 the whole MBIST run (the bist_axi
workload) drew 144.9 mW against 141.8 mW on the functional workload, but one
group of March C- alone drew 200.1 mW, because the SRAM views draw power on
every clock edge and every engine is clocked through March C-. In that window
the top's static IR drop is 1.292% against its 1.9% share
("Coati-CLS integration notes", section IR drop).

.. table:: One run, from acceptance of the start (cycles of clk at 1.111 ns)

   ==========================================  ======
   phase                                       cycles
   ==========================================  ======
   clear the fail bits                         1
   collars switch to BIST                      4
   group 1                                     2,560
   group 2                                     2,560
   last compares behind the bus registers      16
   collars switch back                         4
   set done                                    1
   total (5.72 us)                             5,146
   ==========================================  ======

The testbench allows 12,000 cycles for a run and fails it beyond that, which is
also how a run that never completes (a stuck handshake) shows.

TAP
---

The instruction register is 4 bits wide, resets to IDCODE and captures 4'b0001.
Data registers shift LSB first. tdo is 0 outside Shift-IR and Shift-DR.

===========  =======  ======  ==================  ========================================
instruction  code     length  captures            use
===========  =======  ======  ==================  ========================================
IDCODE       4'b0001  32      32'h1C1A_5001       selected after trst_n and a TMS reset
BYPASS       4'b1111  1       0
BIST_CTRL    4'b1000  1       0                   Update-DR with 1 requests a start
BIST_STATUS  4'b1001  48      the BIST status     below
other codes           1       0                   act as BYPASS
===========  =======  ======  ==================  ========================================

=======  ==============  =======================
bits     IDCODE field    value
=======  ==============  =======================
[31:28]  version         4'h1
[27:12]  part number     16'hC1A5
[11:1]   manufacturer    11'h000
[0]      fixed           1
=======  ==============  =======================

=========  ====================  ===========================================
bits       BIST_STATUS field     meaning
=========  ====================  ===========================================
[36:0]     fail bits             one per macro, below
[39:37]    zero
[40]       busy                  a run is in progress
[41]       done                  the last run has completed
[42]       refused               the last start was refused (sticky)
[43]       owner                 owner of the last accepted start, 1 TAP
[47:44]    zero
=========  ====================  ===========================================

A start request and the status cross between tck and clk through held
request and acknowledge pairs. The status captured in BIST_STATUS therefore
lags the core by a few tck cycles, and an Update-DR with 1 while a request is
still in flight is dropped.

AXI4-Lite registers
-------------------

=======  ============  ======  ============================================================
address  name          access  fields used in test
=======  ============  ======  ============================================================
0x004    CTRL          RW      [0] ingress_open, 0 after rst_n
0x008    STATUS        RO      [3] root_valid, [8] bist_busy, [9] bist_done,
                               [10] bist_fail_any, [11] bist_refused, [12] bist_owner
                               (1 TAP), [23:16] stage_count
0x018    BIST_CTRL     WO      [0] start, OKAY when accepted, SLVERR when refused
0x01C    BIST_FAIL_LO  RO      fail bits [31:0]
0x020    BIST_FAIL_HI  RO      fail bits [36:32] in [4:0]
=======  ============  ======  ============================================================

A BIST_CTRL write with [0] = 0 returns OKAY and does nothing.

Fail bits
---------

=======  ===================================================
bits     macro
=======  ===================================================
[3:0]    ``u_engine0.u_node_bank0`` to ``u_node_bank3``
[7:4]    ``u_engine0.u_rule_bank0`` to ``u_rule_bank3``
[15:8]   ``u_engine1``, same order
[23:16]  ``u_engine2``, same order
[31:24]  ``u_engine3``, same order
[35:32]  ``u_action_table.g_bank[0]`` to ``[3]``
[36]     ``u_update_sequencer.u_staging``
=======  ===================================================

All zero is a pass. A set bit names the failing macro, and the bits stay until
the next accepted start or rst_n. Both masters read the same bits.

Before and after a run
----------------------

A start is accepted only when all of the following hold, and is refused
otherwise:

- key ingress is closed (CTRL.ingress_open = 0) and key_ready has followed it
  to 0
- every engine, the ingress stages and the action pipeline are empty
- no commit is in progress
- no BIST run is in progress

After rst_n, CTRL.ingress_open is 0 and the engines are empty, so a start
needs no preparation (the bist_fault runs start this way). A refused start
sets the sticky refused bit, which the next accepted start clears. When starts from both masters reach the controller in
the same clk cycle, the TAP's is taken.

While a run is in progress, the other master's start is refused, and staging
writes, COMMIT and a CTRL write that sets ingress_open return SLVERR. The
engine clock gates and the action, update and BIST gates are held open.

MBIST overwrites every table. At completion done is 1 and busy 0, every
engine's root is invalid (STATUS.root_valid = 0), and the staging buffer is
marked empty (stage_count = 0), so a batch staged before the run is lost and
COMMIT returns SLVERR until software stages again. Every key returns a miss
until a commit loads a whole tree, and only then is ingress opened again.

BIST over AXI4-Lite
-------------------

This is the sequence of the bist_axi run, and the bist_fault runs use steps 2
to 4 on a freshly reset block.

1. Write CTRL = 0 and wait until every key taken has returned its result.
2. Write BIST_CTRL = 1. OKAY means the run has started. SLVERR means it was
   refused, and STATUS.bist_refused is 1.
3. Read STATUS until bist_busy = 0. bist_done must then be 1 and bist_owner 0.
4. Read BIST_FAIL_LO and BIST_FAIL_HI, or STATUS.bist_fail_any. All zero is a
   pass.
5. Commit a whole table, then write CTRL = 1.

BIST from the TAP
-----------------

This is the sequence of the bist_tap run. Step 1 needs AXI4-Lite, since only
CTRL closes ingress, unless the block has just left rst_n.

1. Close key ingress (CTRL = 0) and wait until every key has returned.
2. Load BIST_CTRL (4'b1000), shift in 1 and pass Update-DR.
3. Wait 6 tck cycles, then load BIST_STATUS (4'b1001) and shift out 48 bits.
   Repeat while busy (bit 40) is 1.
4. Check done (bit 41) = 1, owner (bit 43) = 1 and refused (bit 42) = 0. Bits
   [36:0] are the fail bits, and all zero is a pass.
5. Load the tables again by a commit before keys are let in.

If refused is 1 after step 3, the start was not taken and the fail bits are
those of an earlier run.

Runs
====

The sequences above are those of the following runs, each on the final
netlist. The testbench runs are selected by plusargs and were run in the gate
simulation of closure-signoff-2, each from four starting states (random seeds
1 to 3 and all ones).

.. list-table::
   :header-rows: 1
   :widths: 20 30 40 10

   * - procedure
     - run
     - what it checks
     - result
   * - scan shift, 32 chains
     - ``scripts/scan_shift/run.sh coati_cls`` on the final netlists of both
       levels
     - traces every chain and its lockup latches, compares them with the
       scan stage's description, measures length and polarity by simulation
     - PASS, 391 to 392 flops, 37 lockup latches
   * - scan shift, engine
     - ``scripts/scan_shift/run.sh cls_engine``
     - the same for the engine's 8 chains
     - PASS, 320 to 321 flops
   * - TAP instructions
     - ``+test=tap``
     - IDCODE after trst_n and after a TMS reset, IR capture, BYPASS, five
       unused codes acting as BYPASS, split shifts, BIST_STATUS after reset,
       the status lag, the tdo edge
     - pass
   * - BIST from the TAP
     - ``+test=bist_tap``
     - refusal with ingress open and during a commit, an accepted run read
       through the TAP and AXI4-Lite, roots invalid afterwards, the default
       action word kept through the run, and a start with ``tck`` stopped low
       after the falling edge in Update-DR (bist_busy within 300 STATUS reads)
     - pass
   * - BIST over AXI4-Lite
     - ``+test=bist_axi``
     - refusals, everything refused during a run, a staged batch lost, starts
       from both masters at nine offsets of -30 to +30 clk cycles
     - pass
   * - stuck bit, rule bank
     - ``+test=bist_fault +stuck_macro=u_engine2.u_rule_bank1. +stuck_bit=5
       +fail_bit=21``
     - fail bit 21 alone, in BIST_FAIL and BIST_STATUS, and BIST_STATUS
       through rst_n at each step of the status handshake
     - pass
   * - stuck bit, rule bank
     - ``+test=bist_fault +stuck_macro=u_engine0.u_rule_bank2. +stuck_bit=100
       +fail_bit=6``
     - fail bit 6 alone, in BIST_FAIL and BIST_STATUS
     - pass
   * - launch and capture, 32 chains
     - ``scripts/scan_capture/run.sh coati_cls`` (``make
       coati_cls-scan-capture``) on the final netlists of both levels
     - 24 random patterns shifted through the chains and captured with two
       pulses, against the same state forced into every flop, every bit and
       no X
     - PASS, 300,648 bits
   * - launch and capture, engine
     - ``scripts/scan_capture/run.sh cls_engine``
     - the same with 128 patterns through the engine's 8 chains
     - PASS, 327,936 bits

The bist_fault runs stop ``tck`` after a run with fail bits, move the status
handshake one step per ``tck`` pulse and assert rst_n before and after each of
the six steps. The word that the TAP then captures must be the run's word or 0,
never a mix, and the next read must give 0. Every run also watches the AXI4-Lite
ready and response outputs between ``axi_aclk`` edges, and the resets run
asserts rst_n alone in steps of a 24th of the ``clk`` period over five
``clk_axi`` cycles around 960 writes and reads of ROOT_LO, at the minimum
length and at 12 cycles. An
access that closes while the slave's copy of the reset is low must get SLVERR
with rdata 0 and change nothing, an OKAY read must return the pattern or 0, and
every access taken must get one response. The bench cannot reach inside the
design, so ``make assertions`` (``scripts/assertions.sh``) builds it with
``tb/coati_cls_assertions.sv`` bound into ``cls_tap_bridge`` and ``cls_tap``
and runs bist_fault, bist_tap, resets and tap. It asserts that status_request
falls only after the synchronized acknowledge, that status_hold is stable while
either is high, and that the instruction register holds the shifted code in
Update-IR, which it has only if it was loaded at the falling edge.

The scan shift check passed on the final netlists of closure-signoff-2, then
against a committed description. Both scan checks passed at both levels on
release 1.2's final netlists against the descriptions of its scan-stage
databases (run chain-swap, section Seen failing). The scan capture check passed
at c4ce19f on the final netlists of closure-signoff-2 (section Capture check,
with its figures and the faults it was seen to fail on). The stuck bits
are injected by the macro simulation models ("Coati-CLS specification",
section Fault injection). The runs that wait over AXI4-Lite poll STATUS every
200 cycles and saw done after about 5,260 cycles, the 5,146 of the run plus
the polling.

Engine gate simulation
======================

The sign-off command simulates the design's bench on the netlists, and the
engine's design names the top's bench. The engine bench (``tb/cls_engine_tb.sv``)
therefore runs on the engine's synthesized and final netlists as the step
``cls_engine-gatesim`` of ``make signoff`` (``scripts/engine_gatesim/run.sh``).
Every run of its ``[[extra_bench]]`` in ``signoff/cls_engine.toml`` starts from
four states, random seeds 1 to 3 and all ones, which fill every flop, every
macro word and the bench's uninitialised variables before reset acts. The seven
runs make 56 in all.

Verilator builds one model per netlist from the cell models of the scan checks
(``scripts/cell_models.sh``) and the macro models in ``models/``, without
delays. A run passes when it exits normally and prints ``BENCH PASS``, with no
``BENCH FAIL`` and no simulator error. A model that does not build, a run that
crashes or runs past 300 s (``GATESIM_TIMEOUT``) and a run without the pass
line all fail the step, which prints one line, ``ENGINE GATESIM PASS`` or
``ENGINE GATESIM FAIL``. ``GATESIM_JOBS`` sets the number of simulations at
once (``NUM_CORES`` by default), and ``GATESIM_BUILD``,
``GATESIM_SYNTH_NETLIST`` and ``GATESIM_FINAL_NETLIST`` name other netlists.

We ran the step on release 1.2's engine netlists (run gatesim-1.2, 2026-12-26,
4 threads) and on a copy of the final netlist in which the output buffer of
``bist_fail[5]`` was replaced by an inverter.

======================================  ===========  =======  =========
netlists                                runs passed  cycles   wall time
======================================  ===========  =======  =========
release 1.2                             56 of 56     202,600  56 s
release 1.2, ``bist_fail[5]`` inverted  44 of 56     202,680  47 s
======================================  ===========  =======  =========

Building the two models takes about 40 s of the wall time, and each run takes
about a second. With the inverted output, the ``bist``, stuck-bit and
``resets`` runs failed on the final netlist from every start, the ``bist`` run
first with ``bist_fail 00100000 after a clear``. The other runs passed.

In the run release-1.3 the step passed on that release's netlists, 56 of 56
runs and 202,600 cycles in 37 s at 8 threads.

Default action word
===================

The default action word (DEFAULT_LO and DEFAULT_HI) is checked in three of the
twelve runs of the top's bench, so the sign-off command's coverage and mutants
judge it. Release 1.4 kept these checks in a thirteenth run, ``+test=default``,
beside the twelve runs that the command allows. Release 2.0 has no such run.
Its checks moved into the axi, resets and bist_tap runs, and every run keeps
the checks it had.

Every run tracks the word from the AXI4-Lite pins, and its result checker
expects each miss to carry it. A write counts at the clk edge on which
axi_bvalid rises, and only when it is OKAY with all four strobes. The checker
takes the new word one clk edge later. A write to either register that is taken
with a partial strobe, or refused with all four strobes while no reset meets it,
fails the run.

Where keys run during the writes, ports 0 and 1 (or 2 and 3) take copies of
keys of case ``small`` that miss at the root, and the other ports take the
tree's own keys. Ports 1 and 3 start a cycle after ports 0 and 2, so a miss is
presented in every cycle. Each write must then meet a miss in the cycle in
which axi_bvalid rises, and each DEFAULT_HI write one in the next cycle as
well, so the old and the new word are pinned to exact edges. Each pair of
writes must also see a miss between the two halves and a miss of a key taken
before the DEFAULT_HI write whose result comes after it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - default word checks
   * - ``+test=axi``
     - Both registers read 0 after reset. A DEFAULT_LO write alone is held and
       leaves the applied word and the misses as they were until DEFAULT_HI is
       written, each register reads back, and every partial WSTRB on either
       register returns SLVERR and changes nothing. After each step the eight
       keys of case ``small`` are sent with the roots invalid and must miss with
       the expected word. 0x02A, 0x02C and 0x7FC stay unmapped.

       With the roots invalid and keys running, the run writes three word
       pairs, each half twice, and a partial strobe on each register, which
       is refused.

       At the end the run writes two word pairs on case ``small``'s committed
       tree, with the miss ports swapped between them. Every port must show a
       hit beside a miss of another port, and a hit then a miss and a miss
       then a hit. DEFAULT_LO is then written before a commit and DEFAULT_HI
       during it, and the word must take DEFAULT_LO's held half and not the
       staging words'. A last pair sets the word back to 0.
   * - ``+test=resets``
     - Both registers read 0 after the first reset, from random state, and
       after the three resets together. After a word pair on a live tree,
       rst_n asserts with keys running. Both registers must then read 0 and
       misses carry 0, and a new pair is applied. rst_n then asserts in each of
       the six cycles of a DEFAULT_HI write. A write that closes while the
       AXI4-Lite slave's copy of the reset is low returns SLVERR and changes
       nothing, and at least one must be met.
   * - ``+test=bist_tap``
     - A word is written before the TAP's accepted start and reads back
       during the run. A DEFAULT_LO write during the run is taken and held.
       After the run the misses carry the word from before it, and a
       DEFAULT_HI write with keys running applies the new low half.
   * - every run
     - The result checker, with the word at 0 in every run but these three.

The checks cost little time. The axi run grew from 13,289 clk cycles in
release 1.3 (13,863 in release 1.4's bench) to 16,274, the resets run from
18,653 to 19,879 and the bist_tap run from 37,549 to 37,817. The other nine
runs take the same cycles as in release 1.3, so the windows of the idle and
MBIST power runs, which read the tap and bist_axi runs, still hold. All twelve
runs took 3.0 s of simulation in the command's bench check, as in release 1.3,
against the 40 s that the design description allows.

The command's coverage and mutants on the folded RTL (``--only
lock,design,bench,coverage,mutants -j 4``) reached 847 of 849 lines and 397 of
398 branches, and caught 26 of 30 mutants and 17 of 20 in control, with the
same seven survivors as release 1.3. The line and branch that are not reached
are the action banks' BIST compare, as before. None of that draw's mutants
falls in the default word's logic. Another draw (``--seed 2``, mutants only)
put one there, the DEFAULT_LO decode stuck at 0, and the axi run caught it.
That draw caught 28 of 30 and 18 of 20 in control. The faults below exercise
the rest of the default word's logic.

Seen failing
------------

We ran the twelve runs on copies of the RTL with one fault each, outside the
repository (Verilator with the sign-off command's options, seed 1). Every fault
failed at least one run:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - fault
     - runs that fail
     - first failure
   * - the word applied a cycle late (a register behind ``default_action``)
     - axi, resets, bist_tap
     - ``hit 0 action 0000000000000000, want hit 0 action 0123456789abcdef``
   * - the word applied a cycle early (the register file's output taken before its flop)
     - axi, resets, bist_tap
     - ``hit 0 action 0123456789abcdef, want hit 0 action 0000000000000000``
   * - a DEFAULT_LO write applied at once
     - axi, resets, bist_tap
     - ``hit 0 action 0000000089abcdef, want ... 0000000000000000``
   * - MBIST clearing the word
     - bist_tap
     - ``MBIST running: DEFAULT_HI: read 00000000 from 028, want 7e570dd5``
   * - rst_n not clearing the applied word
     - axi, resets
     - ``first reset: read dc09e14a from 028, want 00000000``
   * - a partial strobe taken
     - axi
     - ``write 55555555 to 024 with WSTRB 0000 accepted``
   * - hits ORed with the word
     - axi, resets, bist_tap
     - a hit with the wrong action on pipeline 0
   * - writes refused while MBIST runs
     - bist_tap
     - ``write 0bb157ed to 024 refused with response 10``
   * - the word missing on port 2
     - axi, resets, bist_tap
     - a miss with action 0 on pipeline 2
   * - DEFAULT_HI reading the low half
     - axi, resets, bist_tap
     - ``DEFAULT_HI: read 89abcdef from 028, want 01234567``
   * - DEFAULT_LO reading the applied low half
     - axi, resets, bist_tap
     - ``DEFAULT_LO: read 00000000 from 024, want 89abcdef``
   * - the staging words' held half used in place of DEFAULT_LO's
     - axi, resets, bist_tap
     - ``action 01234567fb710734, want ... 0123456789abcdef``
   * - bit 32 of the applied word stuck at 0
     - axi, resets, bist_tap
     - ``action 0123456689abcdef, want ... 0123456789abcdef``

The runs not listed passed on every copy. The first failures are shortened to
the actions and the register reads.

Spare report
============

Release 2.0 places clusters of spare cells in both levels for later
metal-only changes ("Release 2.0: a base for metal-only changes", section
Spare cells). ``scripts/spares.tcl`` reads a level's database, reports its
spares and fails unless they can serve such a change. It runs in openroad
from the project root:

.. code-block:: text

   env SPARES_ODB=build/cls_engine/8_final.odb SPARES_LEVEL=cls_engine \
     SPARES_OUT=build/checks/spares/cls_engine.txt \
     SPARES_MAP=build/checks/spares/cls_engine.spares \
     SPARES_CHAINS=build/cls_engine/scan_chains.chains \
     openroad -exit -no_init -no_splash scripts/spares.tcl

The report lists the spares by cell with their total, the tie cells apart,
and each cluster with its extent. It checks the following:

- Share. The spare logic cells, without the tie cells, must be at least 1.5%
  of the cells as placed. These are the placed standard cells, spares and
  ties included, without physical-only cells (TAPCELL*, FILLER*, DECAP*) and
  blocks.
- Distance. Every other placed standard cell is measured from its centre to
  the centre of the farthest cell of each cluster (Manhattan), and the nearest
  cluster counts. The largest value over the level must be at most 30 um, and
  the report names its cell and cluster.
- Names. Every instance named ``spare_*`` must parse as ``spare_C_KIND_N``,
  with C of two digits or more and KIND one of the plan's kinds. Its cell must
  be of that kind, LVT and placed. A level without spares fails.
- Mix. Each cluster holds at least as many cells of each kind as the plan's
  table gives.
- Supplies. Every VDD and VSS pin of a spare is on a power or ground net.
  ``global_connect`` passes over don't-touch instances (ODB-0383), so spares
  marked before it are left without supplies.
- Inputs and ties. Every input of a spare, the flops' CLK, D, SI and SE
  included, is on a net with exactly one driver, a tie cell of its own
  cluster. A spare tie cell drives spare inputs and nothing else.
- Outputs. No spare output other than a tie cell's has a load or a port on its
  net.
- Clock and scan. No spare pin is on a clock net. With ``SPARES_CHAINS`` set,
  no spare may be an element of that chain description.

Every failure is printed on its own line, and the last line is ``SPARES PASS:
LEVEL`` with the figures, or ``SPARES FAIL:`` with the first reason and an
exit status of 1. A missing variable or file, an unreadable database, a
database of another level, a level without placed cells and a chain
description without elements stop the script with ``SPARES FAIL``. The spare
map (``SPARES_MAP``) is written only when every check passes.

Test databases
--------------

No database with spares existed when the report was written, so we ran it on
test databases. A generator script outside the repository loads a copy of the
engine's placed database (``build/cls_engine/4_place.odb``) and adds clusters
in the plan's naming and mix. Each cluster is two rows with a TIELOx1 each,
every input tied to its row's tie cell and every output open, 15 spares as
the plan's table counts them. Supplies are connected by ``global_connect``
before the spares are marked don't-touch. Clusters go on a 24 um grid where
placed cells are near, and more go beside any cell still over 28 um from a
whole cluster. They are placed on rows off the macros but not legalized, which
the report does not check. The good database holds 20 clusters, 15 of them on
the grid. Each bad database is the good one with one change.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - database
     - change
     - failures
   * - input
     - ``spare_04_nand2_0/A`` moved from its tie net to the output net of a
       functional NAND2
     - inputs
   * - output
     - ``spare_04_inv_0/Y`` on a new net, and the A pin of the buffer
       ``input10`` moved onto that net
     - outputs
   * - xor
     - ``spare_03_xor2_0`` deleted
     - mix
   * - far
     - the two clusters nearest the core's upper right corner (15 and 19)
       moved into the rule channel, so the spare count stays
     - distance
   * - name
     - ``spare_02_buf_1`` renamed ``spare_02_buf``
     - name, and the mix of cluster 02
   * - clock
     - ``spare_06_sdfh_1/CLK`` moved to the ``clk`` net
     - clock, inputs
   * - tie
     - the A pin of ``input10`` moved onto the tie net ``spare_05_tie_0``
     - ties
   * - cross
     - ``spare_07_inv_0/A`` moved to the tie net of cluster 08
     - inputs
   * - open
     - ``spare_07_buf_0/A`` disconnected
     - inputs
   * - few
     - clusters 04 to 20 deleted
     - share, distance
   * - power
     - ``spare_09_xor2_0/VDD`` disconnected
     - supplies
   * - chains
     - the good database, with a copy of the scan stage's chain description
       in which the first flop of chain 0 is renamed ``spare_05_sdfh_0``
     - chains

The verdicts (the path of the chain copy left out):

.. code-block:: text

   good    SPARES PASS: cls_engine 300 spares and 40 tie cells in 20 clusters, 1.62% of 18542 cells, largest distance to a whole cluster 23.71 um
   input   SPARES FAIL: cls_engine: spare_04_nand2_0/A is on net _17211_ driven by _20615_ (NAND2x1_ASAP7_75t_R), not by a spare tie cell
   output  SPARES FAIL: cls_engine: spare_04_inv_0/Y drives input10/A on net spare_04_inv_0_y
   xor     SPARES FAIL: cls_engine: cluster 03 has 0 xor2, the mix asks for 1
   far     SPARES FAIL: cls_engine: _37944_ (OA211x2_ASAP7_75t_R) is 41.23 um from the nearest whole cluster (14), over 30.0 um
   name    SPARES FAIL: cls_engine: 2 failures, the first: spare_02_buf (BUFx2_ASAP7_75t_L) does not parse as spare_C_KIND_N
   clock   SPARES FAIL: cls_engine: 2 failures, the first: spare_06_sdfh_1/CLK is on clock net clk
   tie     SPARES FAIL: cls_engine: spare_05_tie_0 drives input10/A on net spare_05_tie_0, which is not a spare input
   cross   SPARES FAIL: cls_engine: spare_07_inv_0/A is tied by spare_08_tie_0, not by a tie cell of cluster 07
   open    SPARES FAIL: cls_engine: spare_07_buf_0/A is open
   few     SPARES FAIL: cls_engine: 2 failures, the first: 45 spare logic cells are 0.25% of 18253 cells as placed, under 1.5%
   power   SPARES FAIL: cls_engine: spare_09_xor2_0/VDD is not connected
   chains  SPARES FAIL: cls_engine: spare_05_sdfh_0 is flop 1 of chain 0 in ...

The second failures were ``cluster 02 has 1 buf, the mix asks for 2`` (name),
``spare_06_sdfh_1/CLK is on net clk driven by port clk, not by a spare tie
cell`` (clock) and ``_38384_ (AND5x1_ASAP7_75t_R) is 185.52 um from the
nearest whole cluster (01), over 30.0 um`` (few). A separate script measured
the good and the far database by brute force, every cell against every
cluster member, and found the same largest distances (23.71 and 41.23 um) at
the same cells and clusters. The map of the good database has 340 lines after
its header, sorted by instance name, and every origin in it equals the lower
left corner of the placed cell.

The real final databases of both levels have no spares yet, and both fail
(``SPARES FAIL: cls_engine has no spare cells (no instance parses as
spare_C_KIND_N) in build/cls_engine/8_final.odb``, and the same for
``coati_cls``). So do a database that does not exist, a file that is not a
database, the engine's database read as ``coati_cls`` and a chain description
without elements. The same generator on a copy of the top's placed database
gave 44 clusters, and the report passed there with a largest distance of
25.87 um and 4.42% of 14,943 cells. The report takes about 2 s on the engine
and 3 s on the top.

Clock net coupling
==================

``scripts/clock_coupling.py`` reads a level's final SPEF and the nets that the
route stage gives the clock spacing rule (``scripts/clock_nets.tcl``, which
uses the stage's own choice of nets), and reports each net's total
capacitance, its coupling to other nets and its largest aggressor.
Capacitance between two nodes of the same net is not coupling. The report
judges nothing, but it stops with ``CLOCK COUPLING FAIL`` where it cannot read
its inputs. We saw it stop on three bad inputs made from the engine's files of
the first release 2.0 build: the SPEF cut after 3 MB (none of the 12 nets was
found), a net list with a space where the tab belongs (an unparsed net line),
and the SPEF with ``*C_UNIT 1 FF`` (a unit other than 1 PF).

Open points
===========

- The capture check simulates without delays. It checks which flops take which
  pulse and what they capture, and the timing rests on the capture mode's
  sign-off. A missing lockup latch passes it (section Capture check) and is
  caught by the scan shift check's chain trace. Patterns from a pattern tool
  have not been simulated.
- The SRAM macros are written in shift, since nothing holds their chip enables
  while scan_en = 1. A capture that reads a macro therefore takes what the load
  left there. The check fills the macros alike on both sides, and a pattern tool
  must either mask those bits or model the writes of the load.
- Random patterns make 4,332 of the top's 12,527 flops and 1,932 of the
  engine's 2,562 rise and fall at a pulse. The others are compared, but their
  capture transitions are not exercised.
- The settling time of scan_en between shift and capture is not budgeted.
- Flat hold at FF is +3.1 ps in every mode, the capture mode included
  (closure-signoff-2), which is the ECO's 3 ps margin and no more.
- IDCODE carries manufacturer 0. The value is the parameter IDCODE_VALUE of
  ``cls_tap``, and the chip's own code is for the chip team to set.
- A TAP-only start after rst_n, without any AXI4-Lite access, follows from the
  start conditions but is not a run.
