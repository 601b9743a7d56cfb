=========================
Coati-CLS design review
=========================

Before design work began, the plan was checked against concrete cases worked
step by step: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Each is
listed below with its fix and the test or run that covers it. Rows S1 to S3 are
cases found after the plan was fixed, in the wake logic, MBIST and the commit
path, and were checked the same way.

Severity is high where a result is wrong, a key or commit is lost or hangs, or a
budget cannot be met. It is medium where the fault needs test access or an
unusual sequence of software.

Tests are runs of the top-level testbench, named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With the bank taken from pointer bits, the path of one flow could sit
       mostly in one bank. One flow then needed up to 17 cycles per key, and a
       staged write to that bank never found an idle cycle.
     - high
     - A node of level L is stored in bank L mod 4 and the pointer names the
       row, so every walk visits the banks in turn. Dispatch waits for a free
       first-bank slot. An update write that has waited 16 cycles goes ahead of
       the contexts. The specification states the capacity of each bank.
     - test=workload (one flow on a worst-case path and mixed keys, each with a
       commit running, cycles_per_key at most 8), test=updates (the commit
       completes)
   * - R2
     - If every destination node on a worst-case path held a rule list, a walk
       made 8 list reads. At one key per 8 cycles the rule banks were busy in
       every cycle, so a staged rule write never found one and the commit hung.
     - high
     - Only leaves point to rules. The table builder pushes inherited rules
       into the leaf's list of up to four and refuses a rule set that needs
       more. A walk makes one rule read. The rule banks sit under the same
       arbiter and age rule as the node banks.
     - test=updates (nested destination prefixes at every level, a rule commit
       under load), test=workload
   * - R3
     - A context released when its match register loaded, and its action read
       followed 3 to 7 cycles later. The engine's drain reached the sequencer
       after about 2 cycles, so the next commit's first action write could land
       first and the old key returned the new action.
     - high
     - Each match carries its generation bit through the spine, the crossbar
       and the action read. The top counts old-generation matches up to the
       action read. The next commit is accepted only when every engine is
       drained and the count is zero.
     - test=action_race (the last old key and three other engines on one
       action bank while the next commit rewrites that entry, the result
       carries the old action)
   * - R4
     - With the clock-gate enable made inside the engine, a lone key was taken
       on the one open edge but busy could only rise on the next, gated edge.
       The gate also closed on the edge that loaded a match, so the top took
       the same match in every cycle. It was closed during reset, so the
       engine left reset with unknown state, and a swap could reach an engine
       that had gated itself off.
     - high
     - Every enable is made in the free-running top. A wake flag is set when
       the top takes a key for the engine or issues an update, swap or BIST
       command, and held until the engine's registered busy is seen. Gates are
       open through reset and the reset pipe, and the minimum reset length
       counts those cycles. Signals across a gated boundary are levels or
       valid/ready pairs.
     - test=wake (one key into each engine after 100 idle cycles, one result
       within 62 cycles), test=updates (a commit with three engines idle),
       test=resets (four-state run from X at the minimum reset length), idle
       power against the 15% limit
   * - R5
     - ``clk_axi`` was divided inside the block and no port carried it. A
       master dividing the root itself landed on the opposite phase half the
       time, and an output launched at 0 and captured at 1.111 ns kept 81 ps
       after the 1,000 ps budget and 30 ps uncertainty, against about 250 ps of
       latency, clock-to-Q and wire. A core reset that reset the divider
       stopped or moved ``clk_axi`` in mid-transfer.
     - high
     - ``clk_axi`` is forwarded on ``axi_aclk`` (west edge) as a generated
       clock at the port, and the AXI4-Lite budgets count from it. The divider
       keeps toggling through ``rst_n`` alone, and its phase is set only while
       both resets are asserted.
     - func and capture timing of the ``axi_`` ports against ``axi_aclk``,
       test=axi (master clocked from ``axi_aclk``), test=resets (``rst_n``
       alone at its minimum length in each cycle of an AXI read)
   * - R6
     - A TAP start during traffic switched the collars a few cycles later, so
       a context decoded March data as a node and returned a result. A start
       during a commit left a half-written tree for a later swap. An AXI start
       soon after a TAP start restarted the controller, and the TAP read the
       other run's fail bits.
     - medium
     - A start is accepted only with ingress closed, the engines and action
       pipeline empty and no commit in progress. One master owns a run, a
       refused start sets a status bit that both masters read, and the TAP
       wins a start in the same cycle. After BIST the roots are invalid and
       keys miss until a commit.
     - test=bist_tap (starts during the workload and during a commit),
       test=bist_axi (AXI and TAP starts in the same cycle and 1 to 3 cycles
       apart), test=bist_fault (a stuck bit sets exactly its fail bit)
   * - R7
     - TDO is launched on the falling edge of TCK. A receiver on the next
       rising edge with the 10 ns output budget needed TDO at the pin at the
       falling edge itself, which left about -0.3 ns at SS after insertion
       delay, clock-to-Q and route.
     - medium
     - A falling-edge TDO register sits beside the ``tdo`` pin, and the 10 ns
       budget counts to the next falling edge, with the reason in the
       constraints. The integration notes ask the chip to capture TDO on the
       falling edge. The budget itself is unchanged.
     - tap-mode setup and hold on ``tdo`` at SS and FF, test=tap (TDO changes
       only after TCK falls)
   * - S1
     - The wake flag was cleared when busy read 0. In the cycles just after a
       handshake busy still showed the state from before it, so the gate
       closed on a key just taken and the key was lost.
     - high
     - After each key, update or match handshake the gate stays open for 3
       cycles, long enough for the engine's registered busy to show the new
       work. Wake is never cleared on busy alone.
     - test=wake (keys taken in every cycle around the last release, and lone
       keys after idle periods)
   * - S2
     - MBIST checked for a commit only at its start. A COMMIT written during
       the run was accepted, and its swap marked roots valid over tables that
       the March elements had erased.
     - high
     - From acceptance to completion, COMMIT and staging writes return SLVERR.
       At completion the staging buffer is marked empty and every root is
       invalid.
     - test=bist_axi and test=bist_tap (COMMIT during the run returns SLVERR,
       keys after the run miss until a new commit)
   * - S3
     - A COMMIT written while the previous generation was still draining had
       no defined outcome. Software that took it as accepted staged its next
       batch over the words that the pending commit had still to read.
     - medium
     - COMMIT during the drain returns SLVERR and changes nothing, and
       STATUS.commit_ready shows when a commit will be taken. Staging writes
       return SLVERR from commit acceptance until the last staged word is read.
     - test=updates (COMMIT during the drain returns SLVERR, the batch is then
       committed and its tree matches the reference model)

Release 1.4 ECO
===============

The plan for release 1.4's default action on a miss ("Release 1.4 ECO:
default action on a miss") was checked the same way before its RTL patch was
written: a miss in the cycle of a DEFAULT_HI write and between the two halves,
``rst_n`` in mid-traffic, MBIST by either master, TAP access, and the result
path's timing at SS with the new gate, worked through against release 1.3's
RTL, netlist, chains and sign-off timing. The atomic update, the edge from which
results carry a new word and both resets held, and the setup budgets stay
positive with the added stage. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The ungated ``clk`` branch has no leaf near the result registers (its
       northmost sink is at y = 228 um, the registers at 290 to 365 um). Hung
       on the nearest leaves with the flops placed by their logic, 72 of the
       96 new clock pins exceeded the 60 ps clock slew limit, the flops were
       clocked up to 90 ps after the rest of the branch, and every
       ``access_wdata`` to ``default_low`` path missed hold by up to 89 ps at
       FF.
     - high
     - Each new flop is placed beside an existing sink of the branch and takes
       that sink's leaf, at most four a leaf, so it is clocked with the
       register file. The held half sits at the root register of its bit,
       which takes the same write data. Hold is repaired one mode and corner
       a session, and the cell target was recounted.
     - sign-off of ``coati_cls_eco`` (clocks, slack), run eco-1.4
   * - E2
     - Only 9 of the 32 chains hold flops of the ungated branch, so three new
       flops in each chain after such a flop, with no lockup latch, cannot be
       done.
     - medium
     - Eight segments of twelve flops go into eight of those chains, each
       between two neighbouring flops of the branch, so no chain changes
       branch and no lockup latch is needed. The chains hold 391 to 404 flops.
     - scan shift and capture of ``coati_cls_eco``, run eco-1.4
   * - E3
     - The plan patched only the RTL. Release 1.3's bench expects SLVERR at
       0x024, so it fails on the patched RTL, and no test drives a non-zero
       default word, so mutants of the new logic survive.
     - high
     - ``tb.patch`` changes the axi run where the map changed and adds the run
       test=default.
     - test=axi and test=default on the patched RTL and on the ECO's netlist
   * - E4
     - The readback and RRESP enables decoded ``read_addr`` without
       ``!access_write``. The slave keeps ``read_addr`` after a read, so a
       later write would change ``axi_rdata`` under a waiting ``axi_rvalid``.
     - medium
     - The read enables include ``!access_write`` and the write clear includes
       ``access_write``.
     - equivalence of the ECO's netlist with the patched RTL (equiv),
       test=default

Release 2.0
===========

The plan for release 2.0 ("Release 2.0: a base for metal-only changes") was
checked against release 1.3's databases and the flow scripts, with
``flow/common/spares.tcl`` as it stands run on release 1.3's placed and
repaired engine and placed top. We followed a spare flop through the scan
stage, the scan checks and both gate simulations, the tie cells through LVS,
antennas and a later frozen check that keeps ``base_layers``, the spares through
the clock tree stages and ``check_setup``, the grid over both levels, the clock
rule over release 1.3's clock routes, the port buffers against the port budgets
and views, and a small change beside the result registers. The scan stage
keeps spare flops out of the chains, and ``write_verilog`` leaves open outputs
out of the netlist, which the chain trace reads. No net leaves a spare, so
neither gate simulation nor the capture check reads one (we did not simulate
spares). We found no failing case for the tie cells. The kit has no antenna
rules, and under ``base_layers`` the tie cells stay as placed, but
``flow/common/eco.tcl`` removes and places fill again, so the metal-only change
needs a stage of its own. The plan's cell table adds up to 15
spares a cluster, not 14. In release 1.3, 12 engine nets and 72 top nets lie
above the leaves, and the top's nets run about 500 um along the west channel
(``clk``, ``tck``, ``clknet_0_tck``, ``clk_trunk`` and the AXI gate's branch,
455 um of it on M4 and M6). The plan's "none in the channels" is therefore wrong,
although the rule takes only a few of the channel's 218 tracks. The port moves
leave the budgets alone, since the tightest input (``key_valid[2]``, +36 ps at
SS) already has its buffer 14.2 um from the pin and the result outputs keep
+289 ps. We did not run sign-off's equiv, rtl and structure checks on a
netlist with spares. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The scan stage's clean-up loop (``flow/common/scan.tcl``, after the
       lockup latches) destroys every BUF, HB or TIE cell whose output has no
       load. Every spare ``BUFx2`` has an open output and is don't-touch. On
       release 1.3's repaired engine with the 26 clusters of
       ``flow/common/spares.tcl``, the stage stopped at the first one with
       ``[ERROR ODB-0362] Attempt to destroy dont_touch instance
       spare_26_buf_1``. CI stops there too, because its early check of the
       top builds both levels through the scan stage.
     - high
     - Fixed. The loop leaves don't-touch instances alone
       (``isDoNotTouch``).
     - ``make cls_engine-scan coati_cls-scan`` on spared placements (cells
       removed as in release 1.3, 0 and 32), then ``scripts/spares.tcl`` (the
       mix of every cluster) on ``5_1_scan.odb`` and ``8_final.odb`` of both
       levels. Run release-2.0: the scan stages removed 0 and 32 cells, and
       the spare report passes at both levels (26 and 45 whole clusters).
   * - R2
     - A spare flop with its clock pin tied low is an unclocked register. With
       one spare flop on release 1.3's placed engine, ``check_setup`` printed
       ``There is 1 unclocked register/latch pin. spare_00_sdfh_0/CLK``. With
       the 26 clusters on the repaired engine it listed 52, and none without
       spares. Neither ``set_case_analysis 0`` on CLK nor
       ``set_disable_timing`` on the cell cleared it. Sign-off's constrained
       check asks for a clean ``check_setup`` and runs in CI's early checks,
       while ``flow/common/ci_checks.tcl`` asks only for unconstrained
       endpoints and stays silent.
     - high
     - No change. The release asks for tied clock pins, and sign-off's
       constrained check does not count a clock pin that a tie cell holds:
       its early run on the spared engine's placement (26 clusters, 52 spare
       flops) read "0 register clock pins have no clock" in every mode and
       passed. ``check_setup`` of the flow's own sessions still lists the
       spare flops; the project's CI check counts unconstrained endpoints
       only.
     - Sign-off's constrained, clocks, equiv, rtl and structure checks of both
       levels, and the idle-power target. Run release-2.0: SIGNOFF PASS
       ``cls_engine`` and ``coati_cls`` with 52 and 90 spare flops, and
       ``signoff run --early`` in CI at d903c36.
   * - R3
     - The plan's 25 engine clusters count grid points over the whole core,
       56% of which is banks and halos. Cells lie in the logic column (x =
       63.2 to 87.4 um) and a few margin rows, so by our count on release
       1.3's placed engine the plan's rule gives 14 to 19 clusters, by where
       the grid starts. ``flow/common/spares.tcl`` lets
       soft blockages take spares and reaches 26, of which 9 stand at x =
       19.9 um in and beside the rule channel, whose blockage the floorplan
       keeps because a cluster there would block the via stacks from the rule
       banks' pins. Five of them have no cell within 30 um. The 17 that serve
       logic hold 255 spares, 1.4% of the 18,202 cells placed at that stage,
       while the share check counts all 390.
     - medium
     - Partly. The plan's estimate was wrong and is corrected. The clusters
       stay in the rule channel: repair and the clock stages put buffers
       there later, and the logic column is 40 um away, so those buffers
       need a cluster of their own within 30 um. A cluster takes 2.3 um of
       the channel's 4 um and 1.1 um of its height, seven times along the
       176 um column. The share counts every spare, as the requirement
       does, and the grid covers every row, so the east channel of the top
       carries clusters too.
     - ``scripts/spares.tcl`` on the engine's ``8_final.odb`` and the
       engine's detailed-route violations. Run release-2.0: 390 spares, 1.97%
       of the cells as placed, every cell within 24.43 um of a whole cluster,
       0 route violations and sign-off DRC clean.
   * - R4
     - The placement step moves only the buffers that exist then. The top's 32
       ``scan_out`` buffers are made later by the scan stage, beside the
       engines' ``scan_out`` pins (``flow/common/scan.tcl``, ``port_buffer
       scan_out_buffer_$chain ... $pin_x $pin_y``). In release 1.3
       ``scan_out[19]`` is 297.2 um from its buffer, the 16 ports behind the
       south engines 288 to 297 um and the 16 behind the north engines 100 to
       109 um. These are the ports of the hand-off's open item, and release
       2.0 would keep them.
     - medium
     - Fixed as proposed. The scan stage puts each ``scan_out`` buffer
       beside its port, as it does for ``scan_in``, and marks both port nets
       don't-touch. Its repair then buffers the wire from the engine pin.
     - ``scripts/boundary_pins.tcl`` on the top's ``8_final.odb``, ``make
       abstract-check``, ``scan_out`` timing in shift mode at sign-off. Run
       release-2.0: 931 of the top's 933 ports have their buffer within
       4.8 um (``scan_out`` included), and the clock ports ``clk`` and
       ``tck`` were 106.3 and 146.9 um from their clock roots. Run
       release-2.1-2: each clock port drives a buffer beside its pin, and
       all 933 ports have their first cell within 4.74 um.
   * - R5
     - A spare flop at the top serves only a clock branch with a sink near it,
       and the plan gives a cluster none. On release 1.3's top, the 7
       clusters that ``flow/common/spares.tcl`` puts beside the result
       registers (y = 300 to 357 um) have an ``action_clk`` sink within 0.9
       to 7.5 um, so a gated result bit, or a flop with a few gates on that
       branch, fits in one cluster. The register file, which holds the default
       word in release 2.0, is on the ungated ``clk`` branch, whose sinks lie
       73 to 146 um from those clusters (the northmost at y = 227.9 um). A flop
       for the default word's logic there needs that much new clock wire, the
       case of row E1.
     - medium
     - No change, and listed as a limit of the base. The release keeps spare
       flops off the clock nets. A change beside the result registers can
       use the ``action_clk`` branch at once. One that needs the ungated
       branch there takes a spare flop and a new clock wire of 73 to 146 um
       from that branch's northmost leaf, as release 1.4's ECO did.
     - A trial metal-only change on a copy of the top (a spare flop beside
       ``res_valid`` on the ungated branch) through ``signoff run --only
       frozen,clocks,slack`` with ``base_layers`` kept. Not run yet; it
       belongs to the next release's change.
