Release 2.0: a base for metal-only changes
==========================================

Release 2.0 is the base layout that the next tape-out of Coati-CLS starts
from. Release 1.4's default action on a miss becomes part of the sources, both
levels carry spare cells for later metal-only changes, the top's port buffers
stand at its ports, and the clock nets above the leaves are routed with double
spacing. The outlines, pins and pin order of both levels stay as in release
1.3, so a chip floorplanned around release 1.4 takes release 2.0 unchanged.

The release after this one is planned as a metal-only change on these spares,
signed off with a frozen table that keeps ``base_layers``: the same cells,
fill included, in the same places.

Sources
-------

The RTL freeze is lifted for this change alone. The patches of release 1.4's
ECO become ``rtl/`` and ``tb/``, and the default word (DEFAULT_LO and
DEFAULT_HI) is part of the specification and the register map. The default
word's checks join the bench's twelve runs, so that the sign-off command's
coverage and mutants judge them at ``--release``. No existing check is
dropped. The ECO's make targets, configuration and patches leave the main
branch. Releases 1.3 and 1.4 are rebuilt by ``make signoff`` at the commit
that the README names.

Spare cells
-----------

Spares stand in clusters. Each cluster holds 15 spare cells and four tie
cells, all of the LVT flavour, the flavour of the flops and the clock tree:

=====================  =====  =====================================
cell                   count  use in a metal-only change
=====================  =====  =====================================
``SDFHx1``             2      a new register, with a scan pin for later stitching
``INVx2``              2      inversion, polarity fixes
``BUFx2``              2      delay for hold, a repeater
``NAND2x1``            2      gating, decode
``NOR2x1``             2      gating, decode
``AOI21x1``            1      a mux or a gated enable with an inverter
``OAI21x1``            1      the dual of the above
``AOI22x1``            1      a two-input mux
``OAI22x1``            1      the dual of the above
``XOR2x2``             1      parity, compare, a polarity switch
``TIELOx1``            4      one for each row of the cluster
=====================  =====  =====================================

A cluster is four rows high and at most 2.4 um wide, so that it fits the
engine's 4 um rule channel. Every input of a spare, the flops' ``D``, ``SI``,
``SE`` and ``CLK`` included, is tied low through the tie cell of its row, and
every output is open. A spare flop is on no clock net and in no scan chain. A
metal-only change cuts a spare input from its tie net and connects it to the
functional net.

Instances are named ``spare_C_KIND_N``, with C the cluster's number (two
digits and more), KIND the cell (``sdfh``, ``inv``, ``buf``, ``nand2``,
``nor2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``tie``) and N
its index in the cluster. The tie nets are ``spare_C_low_N``, since a
netlist cannot give a net and an instance one name.

Grid and insertion
------------------

A flow stage of its own, ``flow/common/spares.tcl``, runs in the placement
step right after global placement. It lays a square grid of 24 um pitch over
the level's rows and puts a cluster at each grid point, moved off any macro,
halo or hard blockage to the nearest free place. It then samples every fourth
row at 2 um steps and adds a cluster beside each sample that is still more
than 28 um from the far corner of a cluster. The 2 um left to the 30 um of the
requirement cover legalization. Detailed placement then legalizes the clusters
with the rest, and the spares are locked in place from there on.

A 24 um pitch leaves at most 24 um from a row to the centre of the nearest
cluster, and a cluster is about 2.4 um wide and 1.1 um high, so the whole
cluster lies within 28 um. The grid covers the standard-cell area, not only
where the placer put cells, because the repair and clock stages place buffers
later in places that global placement leaves empty, such as the engine's rule
channel.

Every spare instance and tie net is marked don't-touch in the database, so the
repair stages, the clock tree, hold repair and the ECO stage leave them as
they are. The supply pins are connected before that, since ``global_connect``
skips don't-touch instances. The scan stage excludes ``spare_*`` from the
chains and from its clean-up of unloaded buffers. The spares count in power,
IR drop and the SLVT share, and not in the cell size of the plan.

``scripts/spares.tcl`` reports each level's spares by cell, the largest
distance from a standard cell to a whole cluster, and checks that every spare
input is on a tie net and that no spare output drives a load. ``make handoff``
delivers a spare map per level (``LEVEL.spares``: instance, cell, location and
orientation).

Port buffers at the top
-----------------------

Release 1.3 moved the engine's port buffers beside their pins ahead of
legalization and left the top's where global placement put them, up to 297 um
away. In release 2.0 the placement step moves the top's port buffers too: each
input's buffer and each output's driving buffer stands within 10 um of its
pin, and the net between pin and buffer is marked don't-touch so that no later
repair lengthens it. The scan stage places the top's ``scan_out`` buffers,
which it makes itself, beside their ports in the same way. The wire from the
buffer to the logic is then the top's own and is repaired like any other. The
top's views, the abstract check and the port skew are measured again on the
new layout.

Clock nets
----------

The route step gives every clock net above the leaves, the ``clk``,
``clk_axi`` and ``tck`` port nets included, a non-default rule of twice the
default spacing on the clock layers (M4 and above), before the first global
route. A leaf net is one that drives a register, a macro or an engine. The
rule is not applied at the clock tree stage, where repair after the tree
stopped on it (ODB-0445). The leaf nets keep the default rule. In release 1.3
the engine had 12 such nets and the top 72, about 500 um of them along the
west channel, so the rule costs a few tracks in the spine and a few of the
west channel's 218. The record gives each net's coupling capacitance from
extraction against release 1.3's.

Hand-off
--------

The hand-off adds ``LEVEL.spares`` to each level's files and manifest. The
comparison with an earlier hand-off reads the GDS files record by record, with
the dates left out (``scripts/gds_same.py``), so that a rebuild of the same
layout compares equal.

The next release
----------------

The metal-only change of the next release needs a stage of its own. The ECO
stage of this flow (``flow/common/eco.tcl``) removes fill and places it again,
which a frozen check that keeps ``base_layers`` would reject.
