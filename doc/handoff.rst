=========================
Coati-CLS hand-off views
=========================

Coati-CLS is delivered at two levels: the engine ``cls_engine``, which the top
places four times (``u_engine0`` to ``u_engine3``), and the top ``coati_cls``,
which the chip places as one block. Each level comes with its layout, an
abstract for placement, timing models, netlists, parasitics and the
constraints of every mode. ``make handoff`` collects and writes them under
``build/handoff/LEVEL/``, and ``make abstract-check`` times the timing models
against flat timing of the same layout.

Views
=====

Every file name starts with the level's name. Corners are named as in the
Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - built by
   * - GDS
     - ``LEVEL.gds``
     - ``make LEVEL-final`` (``8_final.gds``). The top's holds the engine's
       GDS. The SRAMs have no layout in the kit and stay black boxes.
   * - LEF
     - ``LEVEL.lef``
     - ``flow/common/abstract.tcl``, functional slow session:
       ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``flow/common/views.sh``: ``flow/common/abstract.tcl`` in one openroad
       session a mode and corner, on ``8_final.odb`` with ``8_final.spef``,
       then ``flow/common/liberty_view.py`` for each corner (section Liberty
       views). ``make cls_engine-abstract`` for the engine, ``make
       coati_cls-views`` for the top.
   * - netlist
     - ``LEVEL.v``
     - sign-off's export of the final layout (``layout/final.v``), without
       the cells that have no signal pins (fill and tap; the design has no
       decap cells)
   * - netlist with physical cells
     - ``LEVEL_physical.v``
     - ``make LEVEL-final`` (``8_final.v``), with fill and tap cells
   * - scan chain description
     - ``LEVEL.chains``
     - ``scripts/scan_shift/describe.py`` on ``8_final.v``, the top's with
       the engine's under it ("Coati-CLS test notes", section Chain
       description)
   * - spare map
     - ``LEVEL.spares``
     - ``scripts/spares.tcl`` on ``8_final.odb`` (section Spare map)
   * - SPEF
     - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - sign-off's extraction, ``parasitics/SS.spef``, ``TT.spef`` and
       ``FF.spef``, taken as they are
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - ``scripts/handoff_sdc.tcl``, one sta session a mode and corner
   * - manifest
     - ``manifest.tsv``
     - ``scripts/handoff.sh``: the source and a SHA-256 prefix of every
       view, and the commit of the checkout that ran it

The engine has the modes func, shift, capture and mbist, and the top has tap
as well. The corners are those of the ASAP7 cells:

======== ====== ======== ============
corner   cells  voltage  temperature
======== ====== ======== ============
slow     SS     0.63 V   100 C
typical  TT     0.70 V   25 C
fast     FF     0.77 V   0 C
======== ====== ======== ============

``scripts/handoff.sh`` checks two things while it collects. The netlist
without physical cells must hold exactly the cells of ``8_final.v`` apart from
fill and tap, or sign-off judged another layout. Each of sign-off's SPEF files
is compared with ``8_final.spef``. Sign-off extracts in openroad from its
export of ``8_final.odb``, with the cut resistances of its layout rules set on
the via layers and ``extract_parasitics`` on the kit's ``rcx_patterns.rules``.
ASAP7 has one set of extraction rules, so the three corners' files are the
same, and in the run below they equalled ``8_final.spef`` except for the date
line. It also reports whether the chain description equals the scan stage's
(``scan_chains.chains``), which the scan checks require.

Spare map
=========

From release 2.0 both levels carry clusters of spare cells for metal-only
changes. The hand-off runs the spare report (``scripts/spares.tcl``,
"Coati-CLS test notes", section Spare report) on each level's
``8_final.odb``, with the chain description that it has just written. The
map is written only when the report passes, and a failed report fails the
hand-off, whose folder then keeps the report and its log in ``work/``. The map
has a header line and one line for each spare and tie cell, sorted by
instance name, with tabs between the columns:

=============  =====================================================
column         content
=============  =====================================================
instance       ``spare_C_KIND_N``
cell           the master, e.g. ``SDFHx1_ASAP7_75t_L``
x_um, y_um     the instance's origin in um, as in DEF: the lower left
               corner of the placed cell
orientation    R0, MX and so on, as in DEF
=============  =====================================================

The map carries no date or commit, so the comparison with an earlier
hand-off checksums it as it is.

Liberty views
=============

Each view is measured mode by mode and corner by corner, one openroad session
each, on ``8_final.odb`` with ``8_final.spef`` and propagated clocks
(``flow/common/views.sh`` runs the sessions of ``flow/common/abstract.tcl``).
With several corners loaded the fast view took the slow corner's
clock-to-output, so no session loads more than one. The engine is measured in
func, shift, capture and mbist, the top in those and tap.
``flow/common/liberty_view.py`` then merges the modes of a corner into one
view. We chose one view per corner that holds the arcs of every mode, rather
than a view per mode, because the top's sign-off reads one view per corner in
all of its modes. A view of the functional mode alone left the top's shift and
capture paths into the engines timed by functional arcs. Each arc of the merged
view is the worst over the modes: the latest late delay, the earliest early
delay and the largest setup, hold, recovery and removal values.

``write_timing_model`` still writes a model in each session, but the views
take only its pins, capacitances and the slope of each output table over load
from it. It writes one delay for a clock-to-output arc, that of the latest
path, and gave hold constraints at the inputs up to 40 ps too small (for the
engine's ``upd_bank[0]`` 46.7 ps, where the flat path needs 86 ps). The arcs
come from the session's own paths instead:

- Setup, hold, recovery and removal at each input. The session times every
  input from the clock edge at the block's pin and takes the path to every
  register behind the pin (``find_timing_paths``, one path per endpoint). The
  value is the data's delay plus the register's own setup or hold time, against
  the capture clock's latency from the block's pin, and it keeps the
  constraints' 5% derate, since a chip applies none to a check arc. The inputs
  have no driver in these sessions, only a transition, and each arc is a table
  over the input transition (10, 30, 80, 200 and 500 ps). A slow edge matters:
  a lockup latch drives each engine's ``scan_in`` across the channel, and the
  engine's first cell then takes over 100 ps. Setup counts the data from the
  pin, with the wire to the first cell, and hold from that first cell, so each
  leaves the wire on its pessimistic side.
- The top's reset pins are bounded by ``set_max_delay -ignore_clock_latency``,
  which the hand-off SDC carries, so their arcs leave the clock's latency out.
  The same constraints give them no hold check, so they have no removal arc.
- Clock to output. Each output has two arcs from its clock, in the Liberty
  modes ``late`` and ``early`` of ``mode_definition (timing_path)``, with the
  latest and the earliest launch at the constraints' load (10 fF). The table's
  slope over load is the model's. Both Liberty modes are active unless a tool
  is told otherwise, so a timer takes the late arc for setup and the early one
  for hold (OpenSTA does). These arcs are nominal, without the derate, because
  the chip derates a view's delay arcs as its own cells. The SRAMs keep the
  other half of their 10% derate.
- A path from an input to an output has a combinational arc, late and early,
  at the constraints' load: at the top, ``test_mode`` to ``key_ready`` and the
  AXI4-Lite handshake outputs, and ``rst_n`` to ``key_ready`` (late only, as the
  reset has no hold check).
- ``clk`` carries ``min_clock_tree_path`` and ``max_clock_tree_path``: the
  earliest and the latest arrival at any register on ``clk``, nominal, with an
  engine's registers counted through its own view. The merge stops if the
  minimum lies above the maximum.
- ``axi_aclk``, the clock that the top forwards, has no launch of its own and
  keeps the model's arcs from ``clk``.

The sessions give ``clk`` the edge that the level's clock port sees where it
is used. The constraints leave the clock port without a driver, because
``write_timing_model`` adds its delay to every arc, and so without a
transition. The top drives each engine's clock pin from a BUFx16f beside the
engine's clock gate. The south engines' gates stand beside their pins and the
north engines' about 52 um away, so the pins see 14 to 44 ps at SS and 8 to
40 ps at FF (release 1.2's top). The engine's tree moves by about 0.23 ps for
each ps of edge, so the engine's views take the middle of those ranges (30 ps
at SS, 27 ps at TT and 24 ps at FF) and are within 3.7 ps of every engine.
The top's own views keep 50, 35 and 25 ps for the chip's edge. Release 1.2
measured the engine at 50 ps, where its tree reads 7.5 to 7.9 ps later than at
15 ps, and its views were optimistic at the south engines' pins. The hand-off
SDC and the abstract check give each clock port the same edge
(``clock_port_transition`` in ``scripts/sta_common.tcl``).

A buffer beside each engine's pin would give all four the same sharp edge.
In the trial build trial-1.3 it left the clock gates driving the wires to the
north engines and made the engines' branches the latest by 40 to 60 ps, so the
tree took 53 delay buffers in front of the other branches against 27 in
release-1.2, and the top's setup after the tree read -15.1 ps at SS against
+9.9 ps (the trial's engine was new as well). The tree stays as it is.

The shift session frees ``scan_en`` and ``test_mode``, which every mode holds
by case analysis, so the views have arcs at both. The engine's ``test_mode``
has none, since no engine cell reads it. The engine's functional session frees
``bist_mode`` and the register behind it, which its functional constraints hold
at 0.

``write_timing_model`` relates arcs only to clocks on input ports, and the
measurement names the clock port of each arc. The top's AXI4-Lite registers
run on ``clk_axi``, which the clock gate in ``u_clock_unit`` generates, and its
interface is timed on ``axi_aclk``. ``abstract.tcl`` therefore deletes every
generated clock before it measures, and the arcs count from ``clk`` through the
gate. The hand-off SDC divides it again.

The SRAM macros have typical-only views with a 10% derate, so every arc
through an SRAM is an estimate at the slow and the fast corner.

SDC
===

Each hand-off SDC is the level's mode SDC as the chip reads it, on the block's
ports alone. ``handoff_sdc.tcl`` reads the mode SDC on the final netlist and
extraction of the corner, with the tree built, clocks propagated and
``TIMING_VIEW`` set as for the views. It then writes the timer's own SDC and
rewrites it for the ports:

- A port budget that counts from a register's clock arrival
  (``-reference_pin``) counts from the clock port. The late arrival at that
  register is added to a ``-max`` input delay and taken from a ``-max`` output
  delay, and the early arrival serves ``-min``. The values therefore hold at
  one corner, and each corner has its own file.
- ``clk_axi`` is left out. ``axi_aclk`` is generated on its port from ``clk``
  with the edges ``{1 2 5}``. Because the views time the AXI4-Lite registers
  on ``clk``, the file adds multicycle paths on the AXI4-Lite ports: setup 2
  and hold 1 at the end for the inputs, and at the start for the outputs.
- Derates on cells and case analysis on register outputs name objects inside
  the block and are left out. The views carry the block's derates.
- Clocks, uncertainties, loads, input drivers, case analysis on ports and the
  exceptions between ports and clocks are kept as they are.

Any other command that names an inner pin, cell or net stops the script, so a
new constraint cannot drop out unseen.

The reset bounds (``set_max_delay -ignore_clock_latency`` from ``rst_n`` and
``axi_aresetn``) are kept as they are. The views' arcs at those pins leave the
clock's latency out (section Liberty views), so timed through a view the
bounds read as they do flat.

A path from a reset pin through the block to an output (``rst_n`` to
``key_ready`` in the test modes, where ``test_mode`` bypasses the
synchronizers) is timed under the same bound, which ignores latency, so the
output's budget counts from the clock's ideal edge and not from the reference
register's arrival that the rewritten output delay counts from. Each such pair
of ports gets its own bound, the reset bound less that register's late
arrival, and the chip then sees the required time that the block's own
constraints give the path (666.0 ps at SS for ``key_ready``, 1,111 ps less the
445 ps output budget). ``handoff_sdc.tcl`` finds the pairs by timing each
reset pin to each output in the session.

Abstract check
==============

``make abstract-check`` (``scripts/abstract_check.sh``) times the handed-off
files in sta, one setup, mode and corner a session, setup and hold at SS and FF,
in every mode of each level (func, shift, capture and mbist, and tap at the
top). Every session reads the SDC as the views were written, without a driving
cell on the clock ports, and gives each clock port the views' edge (section
Liberty views). A view session adds the 5% derate that the hand-off SDC leaves
to the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - comparison
     - flat
     - view
   * - engine in top
     - top and engine netlists, one SPEF for the whole design
     - top netlist and SPEF, the engine's Liberty view
   * - top alone
     - as above, at the top's ports
     - the top's Liberty view in a wrapper, with the top's hand-off SDC
   * - engine alone
     - engine netlist and SPEF
     - the engine's Liberty view in a wrapper, with its hand-off SDC

OpenSTA keeps one parasitic network for each net. When the top's and the
engine's SPEF are read side by side, a net that crosses an engine's edge
therefore keeps only one of its halves. ``scripts/flat_spef.py``, which flat timing uses too, joins
the two halves of each such net (974 top nets, 1,316 engine-side parts) into one SPEF, and every driver of
the flat design is then annotated in full. In the flat top, the port budgets
count from the top's own registers, as in sign-off, where the engines are
views.

The figure at a pin is the slack of the worst path through it, from
``find_timing_paths``. For a leaf pin that is the pin itself. For an engine pin
in the flat design it is the worst over the leaf pins the pin feeds across the
boundary: for an input, the pins on its own net inside the engine, and for an
output, the loads of the top's net. Until release 1.3 an input took every leaf
pin inside the engine on the whole top net, so where the top ties several
engine pins to one net (the four ``bist_bank_sel`` bits of a bank), each pin
read the worst of them: 657.5 ps at ``u_engine0/bist_bank_sel[0]`` at SS,
where its own paths read 665.7 ps. OpenSTA's pin property ``slack_min`` read up to 51 ps above the
timer's own path report behind an output of a view with an early and a late
arc (``u_engine2/match_action[6]``: 170.6 ps against a reported path of
119.4 ps), so the check no longer reads it. The check compares the view's
figure with the flat one (view minus flat, so that a positive difference is an
optimistic view) and writes ``abstract_check.csv`` and ``abstract_check.txt``.

It fails where a view is optimistic by more than 10 ps, where flat timing has a
check at a pin and the view has none, if a session cannot run (a missing or
unreadable file, a view of another cell or corner by its library name or its
nominal voltage, a driver short of parasitics, an empty pin list), or if the
table has an unreadable line. A pin timed only through the view is noted, since
the view is then pessimistic. Pins on a path that starts or ends at an SRAM are
marked as estimates.

The tolerance is the part of the on-chip variation margin that the block's
share of a boundary path carries. Sign-off derates every cell and net by 5%,
and the block's share of the shortest boundary paths is about 200 ps at SS (an
engine's clock to its match register is 145 ps and the register to its port
about 100 ps more), so 5% of it is 10 ps. An error of the view within that is
inside the margin that flat timing and the chip's own sign-off add anyway.

Results
-------

The check with its tolerance was first run on release 1.1's hand-off
(closure-signoff-2's views and SDC, functional mode, run views-1.1). It failed,
as it should, with 5,931 pin checks optimistic by more than 10 ps:

.. code-block:: text

   engine in top func SS hold outputs: 168 pins, from +15.9 ps at u_engine1/bist_fail[4] to +47.4 ps at u_engine2/gen
   top alone     func SS hold outputs: 372 pins, from -22.0 ps at axi_rdata[14] to +254.2 ps at key_ready[3]
   engine alone  func SS hold inputs : 284 pins, from +13.4 ps at bist_bank_sel[4] to +35.5 ps at upd_bank[0]
   ABSTRACT FAIL: most optimistic +296.3 ps at rst_n (input, estimate; flat 1045.8, view 1342.1)
   [top alone, func, SS setup]; 5931 pin checks optimistic by more than 10.0 ps

The check before this release, which failed only on a pin timed on one side,
had passed the same views (``ABSTRACT PASS``, largest difference +297.2 ps).

Run handoff-1 covered the views and SDC written by ``make handoff`` at commit
f4438c0 with uncommitted changes to the hand-off scripts, on the databases of
the final-signoff run. Differences are in ps, view minus flat, from the most
pessimistic to the most optimistic pin.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 27 27

   * - comparison
     - check
     - pins
     - pins in
     - SS
     - FF
   * - engine in top
     - setup
     - 1,136
     - input
     - -39.4 to +50.3
     - -12.7 to +44.8
   * - engine in top
     - setup
     - 136
     - output
     - -8.1 to +23.1
     - -7.8 to +18.4
   * - engine in top
     - hold
     - 1,136
     - input
     - -59.7 to +48.6
     - -40.5 to +19.0
   * - engine in top
     - hold
     - 168
     - output
     - -34.0 to +74.2
     - -16.3 to +49.4
   * - top alone
     - setup
     - 554
     - input
     - -38.0 to +361.3
     - -16.8 to +216.1
   * - top alone
     - setup
     - 340
     - output
     - -11.2 to +33.6
     - -2.3 to +16.4
   * - top alone
     - hold
     - 552
     - input
     - +27.1 to +69.4
     - +16.4 to +32.8
   * - top alone
     - hold
     - 372
     - output
     - +21.7 to +340.0
     - +12.5 to +211.0
   * - engine alone
     - setup
     - 284
     - input
     - -11.8 to +25.9
     - -2.9 to +16.0
   * - engine alone
     - setup
     - 42
     - output
     - -12.1 to -4.1
     - -3.9 to +1.5
   * - engine alone
     - hold
     - 284
     - input
     - +11.5 to +36.8
     - +6.7 to +19.0
   * - engine alone
     - hold
     - 42
     - output
     - +48.7 to +72.7
     - +25.4 to +41.4

The verdict of handoff-1 was ``ABSTRACT FAIL``:

- The largest difference was +361.3 ps at ``rst_n`` (top alone, SS setup; an
  estimate), and +358.3 ps at ``axi_aresetn`` away from SRAM paths. These are
  the reset bounds described above.
- Hold at outputs read optimistic everywhere, the most at ``key_ready[3]``:
  flat 185.1 ps, view 525.2 ps at SS (98.5 and 309.6 ps at FF). Its longest
  path comes from the reset synchronizer and its shortest from the ingress
  register, and the view's single arc has the longest.
- The engines' ``bist_mode`` pins were timed flat (95.9 to 769.1 ps, setup
  and hold at both corners) and not at all through the engine's view, because
  the engine's functional SDC holds ``bist_mode`` at 0. The top's sign-off,
  which times the engines by this view, never times these paths.
- The AXI4-Lite inputs read up to 38.0 ps pessimistic at SS setup. The flat
  design credits the common clock path of ``clk_axi`` and ``axi_aclk``
  (about 45 ps at SS), which the view cannot see.

Flat worst slack in handoff-1, for the record: the top with the engines flat
had +8.7 ps setup at SS and -5.3 ps hold at FF, the same hold as with the
engines' views (-5.3 ps). The engine alone had +8.5 ps setup at SS and -4.4 ps
hold at FF.

The check was also run on broken inputs, each in a copy of the hand-off
folder. An engine slow view cut to 100 kB and the fast view in the slow view's
place both stopped the engine_view and engine_view_alone sessions
(``unterminated string constant``; ``holds cls_engine_fast, not the cell
cls_engine of library cls_engine_slow``), and the check failed. The fast view
renamed to ``cls_engine_slow`` was stopped by its nominal voltage (0.77 V
against the kit's 0.63 V at SS), and a table line with a slack of ``n/a``
failed the comparison.

Release
=======

Release 1.3 takes its views from the release-1.3 run: one ``make signoff`` at
9a9e443 from an empty ``build/``, with ``make handoff`` and ``make
abstract-check`` as its last steps. Both levels were rebuilt, the engine with
its port buffers beside its pins and the top on the engine's new views, so
every file of the hand-off is new. The chain descriptions are those of the
final netlists, and the hand-off found them equal to the scan stages' own.

The abstract check passed:

.. code-block:: text

   engine in top func    SS hold  outputs:  168 pins, from -2.6 ps at u_engine3/match_action[2] (output; flat 198.8, view 196.2) to +9.4 ps at u_engine0/scan_out[1] (output; flat 499.8, view 509.2)
   ABSTRACT PASS: most optimistic +9.4 ps at u_engine0/scan_out[1] (output; flat 499.8, view 509.2) [engine in top, func, SS hold]

Against release 1.2, view minus flat in ps:

.. list-table::
   :header-rows: 1

   * - comparison
     - check
     - release 1.2
     - release 1.3
   * - engine in top
     - setup into the engine
     - up to +17.8 (``u_engine0/bist_bank_sel[0]``)
     - -2.6 to +6.7
   * - engine in top
     - setup from the engine
     - up to +18.9 (``u_engine1/bist_fail[1]``, FF)
     - -6.6 to +5.0
   * - engine in top
     - hold into the engine
     - up to +7.1
     - -6.3 to +5.8
   * - engine in top
     - hold from the engine
     - up to +22.5 (``u_engine0/scan_out[2]``)
     - -2.7 to +9.4
   * - top alone
     - setup at the outputs
     - up to +295.4 (``key_ready[0]``)
     - up to +5.0 (``key_ready[0]``: -85.8)
   * - top alone
     - hold at the outputs
     - up to +22.5 (``scan_out[2]``)
     - up to +9.4
   * - engine alone
     - all
     - within +0.7
     - within +0.7
   * - all
     - pin checks beyond 10 ps
     - 645
     - 0

The causes that release 1.2 left, and what was done about each:

- The engine's port buffers stood up to 99 um from their pins, and a view
  carries that wire as a lumped capacitance at the pin. They now stand beside
  the pins, and the engine's port nets are at most 1.3 fF at an output and
  4.3 fF at an input.
- The views were measured with a 50 ps clock edge, and the top gives its south
  engines 14 to 17 ps. They are now measured at the middle of the edges the
  engines see (section Liberty views).
- The hand-off SDC budgeted the test-mode path from ``rst_n`` to ``key_ready``
  as a clocked output. It now has its own bound (section SDC).
- The check compared an engine input with the worst of every engine pin on the
  same top net (section Abstract check).

The largest difference left is +9.4 ps, hold at the engines' ``scan_out``
pins and at the top's ``scan_out`` behind them. Up to 3.5 ps of it is the
edge. The view is 85.8 ps pessimistic on the path from ``rst_n`` to
``key_ready``, since its combinational arc is the slowest over the input
transitions measured (up to 500 ps) and carries the block's derate.

Release 1.2 took its views from the release-1.2 run at e25baa0. Its abstract
check failed with 645 pin checks optimistic by more than 10 ps, against 5,931
with release 1.1's views (run views-1.1):

.. code-block:: text

   engine in top func SS setup inputs : 1140 pins, from -1.9 ps at u_engine3/upd_bank[0] to +17.8 ps at u_engine0/bist_bank_sel[0]
   engine in top func FF setup outputs:  136 pins, from -8.9 ps at u_engine0/gen to +18.9 ps at u_engine1/bist_fail[1]
   engine in top shift SS hold outputs:  168 pins, from -8.2 ps at u_engine1/bist_fail[1] to +22.5 ps at u_engine0/scan_out[2]
   top alone shift SS setup outputs: 372 pins, from -1048.0 ps at axi_awready to +295.4 ps at key_ready[0]
   top alone shift FF setup inputs : 554 pins, from -36.2 ps at axi_wdata[25] to +151.3 ps at rst_n
   ABSTRACT FAIL: most optimistic +295.4 ps at key_ready[0] (output; flat 213.5, view 508.9)
   [top alone, shift, SS setup]; 645 pin checks optimistic by more than 10.0 ps

On that layout, the top's hold at the engines' outputs read through the views
moved by -39.6 to 0.0 ps at SS and -21.5 to 0.0 ps at FF from release 1.1's
views to release 1.2's (worst +72.6 ps at SS and +24.5 ps at FF, at
``u_engine2/match_tag[4]``), and the top's flow repaired against the new
values.

Release 1.4
-----------

Release 1.4 changes the top by an ECO on release 1.3's routed database
(doc/eco.rst) and leaves the engine as it is. ``make handoff`` hands off the
ECO'd top, whose design and files keep the name ``coati_cls``: its GDS,
netlists and chain description come from ``build/coati_cls_eco/``, its LEF and
Liberty from ``make coati_cls_eco-views`` (the same sessions as the top's, on
the ECO's database), and its netlist without physical cells and its SPEF from
the sign-off run of ``signoff/coati_cls_eco.toml``. The manifest's source column
names those files. The hand-off SDC is written by the same sessions as before.

The engine's views are written as for release 1.3, and they must equal those
of the hand-off that they replace, view by view and checksum by checksum, or
the hand-off fails. In ``make signoff`` that is release 1.3's hand-off of the
same run (``make handoff-coati_cls``). The engine's manifest then ends with an
``unchanged`` line that names the commit and date of the hand-off that first
delivered these views, and a later hand-off with the same views carries that
line on. The checksums of the manifest leave out a SPEF's date line and a chain
description's comment header, which names the commit, because both change with
every run and say nothing of the view. The manifest keeps each file's own
checksum, and the comparison checksums the files of both hand-offs without
those stamps. Run eco-1.4 found the engine's 23 views of release 1.4's hand-off
the same as those of release-1.3's, and the same comparison, run on a copy of
the engine's hand-off with one character added to ``cls_engine.lef``, reported
that view as different.

From release 2.0 the comparison reads each GDS record by record with
``scripts/gds_same.py``, which leaves out the dates of the library and of
every structure. A rebuild of the same layout writes new dates there, so a
checksum of the whole file would differ. The earlier hand-off's GDS is moved
into ``work/earlier/`` before the level's folder is written again and is
deleted after the comparison. The other views are compared by checksum as
before. In a trial hand-off into a scratch folder, the engine's GDS compared
equal with an earlier copy whose 186 BGNLIB and BGNSTR records carried other
dates, and with a copy in which one bit of the first XY record was changed it
was reported as ``cls_engine.gds: GDS DIFFERENT: record 10``.

At c9bff3e, ``make handoff HANDOFF_TOP=coati_cls`` hands off release 1.3
and ``make abstract-check-eco`` checks release 1.4's hand-off. From release
2.0 on main, ``make handoff`` hands off both levels of release 2.0 with their
spare maps, and ``make abstract-check`` reads that hand-off.

Open items
==========

- The engine's views are measured at a 30 ps edge at SS (24 ps at FF), and the
  engines' clock pins see 14 to 44 ps at SS (8 to 40 ps at FF). A chip that
  places the top gives the engines the top's own tree, so this holds there
  too; the views are up to 3.7 ps off at any one engine.
- 41 engine outputs drive less than the views' lowest load index in the top
  (0.89 to 1.44 fF), so their delays are extrapolated below the table.
- In release 1.3 the top's port buffers stood up to 297 um from its ports (the
  ``scan_out`` buffers beside the engines, up to 60.4 fF of port net). In
  release 2.0 every port but ``clk`` and ``tck`` had its buffer within 4.8 um
  (run release-2.0), and those two reached their clock roots over 106.3 and
  146.9 um. In release 2.1 both clock ports drive a buffer beside their pin,
  and all 933 ports have their first cell or driver within 4.74 um (run
  release-2.1-2).
- ``axi_aclk`` keeps ``write_timing_model``'s single arc from ``clk``, used for
  both early and late timing.

Release 1.1
-----------

Release 1.1 took its views from the closure-signoff-2 run: ``make signoff``
rebuilt both levels from an empty ``build/`` at 91a4b1b and ran again at
4e0868f, from the top's tree stage on, with ``make handoff`` and ``make
abstract-check`` as its last steps (the clone at c831a24, which changed only
documentation). Its abstract check passed under the check of that time, which
failed only on a pin timed on one side: the largest difference was +297.2 ps at
``rst_n``, hold at the top's outputs up to +292.2 ps (``key_ready[3]``) and at
the engines' outputs in the top up to +81.4 ps (``u_engine0/match_action[1]``).
