=========================
Coati-CLS specification
=========================

Design
======

Coati-CLS classifies IPv4 5-tuples for four ingress pipelines of an enterprise
router. It is built in ASAP7 and signed off at 900 MHz (1.111 ns) at the slow
corner (SS, 0.63 V, 100 C).

The top level ``coati_cls`` holds four copies of the hardened engine
``cls_engine`` (``u_engine0`` to ``u_engine3``). Pipeline *i* feeds engine *i*,
and every engine holds its own copy of the search tables. The top carries keys
to the engines, turns each winning rule into a 64-bit action through a shared
action table, and holds the table update path, the AXI4-Lite slave, the MBIST
controller and an IEEE 1149.1 TAP. The block contains 37 SRAM macros (32 in the
engines, 5 at the top) and about 94,300 placed cells, about 19,300 in each
engine and 17,100 at the top.

Each engine is built with eight walk contexts and sustains one classification
every 5.0 cycles at worst-case depth with updates running, against the
specification's limit of 8.
A key reaches its result in 43 cycles without contention, against a limit of 62.

A miss returns a default action word that software programs. Release 1.4
added it as an ECO on release 1.3's routed top ("Release 1.4 ECO: default
action on a miss"), and from release 2.0 it is part of the sources. This
specification describes release 2.0.

Size
----

A placed cell is any standard cell of the final database other than tap and end
cells and fill, as sign-off counts them (``placed_cells``). In closure-signoff-2
(release 1.1, c831a24) an engine has 19,318 placed cells and the top 17,063, so
the block has 4 x 19,318 + 17,063 = 94,335. The planned size is these counts,
rounded.

The first plan estimated 22,000 cells per engine and 13,000 at the top, about
101,000 in all. Both were counts at synthesis, to which the floorplan added 12%
of cell area for the clock tree and hold buffers. The floorplan tables keep
them, because the outlines were sized from them, and the engine outline was
later confirmed from its measured cell area (section Floorplan). The engine came
out below its estimate and the top above it:

.. table:: Planned size against the first estimate (closure-signoff-2)

   ======  ========  ===========  ======  ==============================================
   level   estimate  synthesized  placed  reason
   ======  ========  ===========  ======  ==============================================
   engine  22,000    20,919       19,318  Smaller. Eight walk contexts are the most the
                                          parameter allows, and placement removes more
                                          synthesis buffers than the flow adds back.
   top     13,000    13,308       17,063  Larger. Hold buffers for the 0 ps hold
                                          budgets of the inputs, a buffer at nearly
                                          every port, and repair buffers.
   block   101,000   96,984       94,335  Four engines and the top.
   ======  ========  ===========  ======  ==============================================

The counts are those of the design as specified. No cells are added to bring
the engine up to its estimate, and no function is taken out of the top to bring
it down. The sizing rule sets ``NUM_CONTEXTS`` to the value whose synthesis
comes nearest 22,000 cells (engine-trial-2). A context costs about 1,250 cells,
and with eight the engine synthesizes to 20,919.

.. table:: From synthesis to placement by kind of cell (closure-signoff-2, final databases)

   ==========================================================  ======  ======
   kind                                                        engine  top
   ==========================================================  ======  ======
   standard cells at synthesis (``synth_cells``)               20,919  13,308
   synthesis buffers, removed before global placement          -4,227  -1,443
   repair buffers kept from timing-driven global placement     +1,191  +1,288
   port buffers                                                +312    +865
   repair buffers of later stages (fanout, slew, wire length)  +684    +925
   hold buffers                                                +307    +1,666
   clock tree buffers                                          +125    +226
   scan lockup latches and scan port buffers                   +8      +101
   tie cells, one per load                                     -1      +127
   placed (``placed_cells``)                                   19,318  17,063
   ==========================================================  ======  ======

The kinds are counted by instance name in the final databases of
closure-signoff-2, and each column adds up to sign-off's count. Of the engine's
20,919 cells at synthesis, 16,691 are logic and flops, 4,227 are buffers and
one is a tie cell. The flow removes every synthesis buffer before global
placement and buffers the placed netlist again, which takes 2,187 buffers with
the ports. The clock tree and hold add 432 more and scan adds 8 output buffers,
so the engine ends 1,601 cells below its synthesized count.

The top grows by 3,755 cells from synthesis:

- Hold buffers are the largest share (1,666). The hold side of every port
  budget is 0 ps (section Port budgets), and ``scripts/hold_buffers.tcl`` on the
  final database puts 826 of them between input ports and registers, 527 between
  registers, 140 at SRAM pins, 32 at the staging buffer and 141 on scan paths.
- Repair adds 2,213 buffers, 1,288 of them during global placement, and the
  ports take 865.
- The clock tree has 203 buffers and the 23 delay buffers in front of its
  branches. The nine clock gates are RTL cells and are counted at synthesis.
- Scan adds 37 lockup latches and a buffer at each of the 32 scan inputs and 32
  scan outputs.
- Each tie cell drives one load, so 2 tie cells at synthesis become 129.

Scan flops replace plain flops one for one at both levels (2,562 in the engine
and 2,279 at the top) and add no cells. The top's cell area grows 1.37 times
from synthesis (1,662 to 2,274 um\ :sup:`2`) rather than the 1.12 that the
floorplan assumed, which the spine holds because its width is set by the buses
that run along it.

Classification function
=======================

We walk an extended grid-of-tries with path compression. A source-prefix trie
is linked to destination-prefix tries by jump pointers that the table builder
computes in advance, so a walk never backtracks. Nodes use 4-bit strides. Only
leaves point to rules, and the builder pushes every rule that a leaf inherits
into that leaf's own list of at most four. A walk therefore makes exactly one
rule read.

Key format
----------

========  ========  ===================================
bits      field     use
========  ========  ===================================
[103:72]  src_ip    nibbles 0 to 7 of the walk address
[71:40]   dst_ip    nibbles 8 to 15 of the walk address
[39:24]   src_port  range match in the rule
[23:8]    dst_port  range match in the rule
[7:0]     proto     masked match in the rule
========  ========  ===================================

An 8-bit tag travels with each key and comes back with its result. Results of
one pipeline can return out of order, and the tag identifies them.

The walk
--------

The walk address is the 64-bit string A = {src_ip, dst_ip}. Nibble *n*
(n = 0 to 15) is A[63-4n -: 4], so nibbles 0 to 7 come from the source address
and 8 to 15 from the destination. A node of level *n* consumes nibble *n* and
is stored in node bank (n mod 4). A pointer is an 8-bit row in that bank, and a
next pointer is the pair (level, row). Level 16 names a rule-list row.

The root (level 0) is a 64-bit word held in a register in each engine and is
never read from a bank. Level 8 is the root of a destination trie and is only
reached by a jump. A walk moves to a strictly higher level at every step. At
level 16 it reads all four rule banks at one row and ends. The worst case is
the root, 15 node reads and one rule read.

In the rules below, *v* is nibble *n* of A, and *J* is 8 when n < 8 and 16 when
n >= 8. A walk that starts while the root is invalid ends with a miss.

Node format
-----------

A node is one 64-bit word. Bits [63:62] give its kind.

=======  ======================================
[63:62]  kind
=======  ======================================
2'b00    EMPTY. The walk ends with a miss.
2'b01    BRANCH, fields below.
2'b10    PATH (path compression), fields below.
2'b11    Reserved, treated as EMPTY.
=======  ======================================

.. table:: BRANCH node

   =======  ===============  =========================================================
   bits     field            meaning
   =======  ===============  =========================================================
   [61:46]  child_map[15:0]  bit v set: nibble value v has a child at level n+1
   [45:30]  leaf_map[15:0]   bit v set: a run of leaf results starts at nibble value v
   [29:22]  child_base[7:0]  row of the first child
   [21:14]  leaf_base[7:0]   row of the first leaf result
   [13:0]   zero
   =======  ===============  =========================================================

A BRANCH node is decoded as follows:

- If child_map[v] is set and n is neither 7 nor 15, the next pointer is
  (n+1, child_base + popcount(child_map[v-1:0])). The sum wraps around at
  8 bits.
- Otherwise let r = popcount(leaf_map[v:0]). If r > 0 the next pointer is
  (J, leaf_base + r - 1). If r = 0 the walk ends with a miss.

The bits of child_map are ignored at levels 7 and 15, which end a dimension.

.. table:: PATH node

   =======  =================  ===============================================================
   bits     field              meaning
   =======  =================  ===============================================================
   [61:60]  len-1              len = 1 to 4 nibbles
   [59:44]  skip[15:0]         nibble n+i of A must equal skip[15-4i -: 4], for i = 0 to len-1
   [43:36]  child_row[7:0]     row at level n+len
   [35]     fallback_valid     a fallback exists
   [34:27]  fallback_row[7:0]  row at level J
   [26:0]   zero
   =======  =================  ===============================================================

On a match of all len nibbles the next pointer is (n+len, child_row). On a
mismatch it is (J, fallback_row) if fallback_valid is set, and otherwise the
walk ends with a miss. A PATH node is legal only if n < 8 and n+len <= 8, or
n >= 8 and n+len <= 16. The table builder never writes an illegal one. The
result of an illegal one is unspecified, but the engine clamps the next level to
the bound (8 or 16), so the walk still ends.

Rule format
-----------

Rule *k* (k = 0 to 3) of a list is stored in rule bank *k*, at the row named by
the level-16 pointer.

=========  =================  ==================================================
bits       field              match condition
=========  =================  ==================================================
[127]      valid              the rule takes part
[126:111]  sport_lo           sport_lo <= src_port
[110:95]   sport_hi           src_port <= sport_hi
[94:79]    dport_lo           dport_lo <= dst_port
[78:63]    dport_hi           dst_port <= dport_hi
[62:55]    proto_value        (proto & proto_mask) == (proto_value & proto_mask)
[54:47]    proto_mask
[46:35]    priority[11:0]     the smaller value wins, a tie goes to the lower k
[34:25]    action_index[9:0]  entry of the action table
[24:0]     zero
=========  =================  ==================================================

A key hits when some valid rule of its list matches. The winner's action_index
is looked up in the action table.

Action table and result
-----------------------

The action table holds 1,024 words of 64 bits in four banks. The bank is
action_index[1:0] and the row is action_index[9:2]. The action word is opaque
to the block. A hit returns res_hit = 1 and the action word.

A miss returns res_hit = 0 and, in res_action, the default action word, a
64-bit word that software writes through the registers DEFAULT_LO and
DEFAULT_HI. Misses while the roots are invalid return it too. The word is 0
after rst_n, so a miss returns 0 until software writes it. The registers and
the ``clk`` edge from which a new word shows in results are given in the
interface document ("Coati-CLS interface", section Register map, Default
action).

Capacity
--------

The table builder works to the following capacity, which is the same in every
engine:

========================  ====================  ============================================
store                     rows                  contents
========================  ====================  ============================================
node bank b (b = 0 to 3)  256 of 64 bits        nodes of levels b, b+4, b+8, b+12 (level 0
                                                excepted)
root register             1                     the level-0 node
rule banks 0 to 3         256 of 128 bits each  256 lists of up to 4 rules
action table (top)        1,024 of 64 bits      actions
========================  ====================  ============================================

Bank b thus holds source levels b and b+4 and destination levels b+8 and b+12.
The builder refuses a rule set that needs more than four rules at a leaf, or
more rows in a bank than it has.

Engine
======

Units
-----

The engine contains, in data-flow order:

- the key queue, 8 entries of 112 bits (key and tag) in flops, written directly
  from the key port
- ``NUM_CONTEXTS`` walk contexts (parameter, default and built 8, legal 6 to 8), each
  holding key, tag, next pointer, generation bit and state
- the bank arbiter, which grants the four node banks and the rule banks in every
  cycle among the contexts and the update port
- four node banks (``cls_sram_256x64``) and four rule banks
  (``cls_sram_256x128``), each behind a BIST collar
- four range comparators, one per rule bank, and a priority select
- the match register at the engine edge, with match_hit, match_tag,
  match_action and match_gen
- the root register, its valid flag and the generation bit
- the update port, which holds one node or rule write until the arbiter grants
  it, and the registered busy and drained flags

Walk step
---------

A walk step is exactly two cycles, node access included:

- Cycle A adds up the row of the next node (base and the popcounts of the two
  map bytes), takes the slot's bank grant and drives the address through the
  collar into the macro.
- Cycle B takes the read data, selects the bank, decodes the node and registers
  the next level, the base and the two byte popcounts.

This loop is the engine's critical path. The read data leaves the macro 218 ps
after its clock (240 ps with the 10% derate of the typical-only view), so the
node banks are placed next to the context logic.

Bank schedule
-------------

The arbiter keeps a slot phase that counts modulo 8. Context s owns node bank b
in the cycles t with (t - s - 2b) mod 8 = 0, so it owns bank b+1 two cycles
after bank b. That is exactly the pace of a walk at worst-case depth, and two
contexts never meet at a node bank.

- A context waits until its slot reaches the bank of its next level. After a
  PATH node of len k (k up to 4) it waits 2(k-1) mod 8 cycles, the time that k
  single steps would have taken, so path compression never lengthens a walk.
- Dispatch takes the first free context at or after the current slot, which
  reaches node bank 1 soonest.
- With six contexts, slots 6 and 7 hold no context, so each node bank has 2
  idle cycles in every 8 (a quarter) for update writes. A write also takes any
  cycle whose owner does not want the bank.
- An update write that has waited 16 cycles takes its bank from the owner,
  which then waits 8 cycles for its next turn at that bank. With fewer than
  eight contexts every bank has an idle slot in each 8 cycles, so the rule only
  acts with eight.
- Contexts at level 16 share the four rule banks (read together at one row) in
  rotation. A rule write takes them when no context waits, or ahead of the
  contexts once it has waited 16 cycles.
- In MBIST the arbiter grants nothing.

Top
===

The top contains:

- key ingress: an input register at the south pins on the free-running
  ``clk`` and one gated spine stage (two to the north engines), each stage
  taking a key only when it is empty
- the clock unit at the centre of the die: root buffer, the divide-by-two for
  ``clk_axi``, one clock gate per engine and one per top unit group
- the reset unit: synchronizers for ``rst_n`` and ``axi_aresetn``, a second
  copy of ``axi_aresetn`` on ``clk`` for the divider phase, a second copy of
  ``rst_n`` on ``clk_axi`` for the AXI4-Lite ready outputs, and the two-stage
  reset pipe to the engines. ``trst_n`` goes to the TAP directly.
- the wake logic, which makes every clock-gate enable in the free-running top
- the match spine: one stage from each north engine and two from each south
  engine to the crossbar
- the action table: four ``cls_sram_256x64`` banks behind a 4x4 crossbar. A
  staged action write takes its bank first, and engines that want one bank are
  served in rotation. A miss passes without a bank read and takes the default
  action word from the register file where the result registers load.
- the update sequencer and its staging buffer (``cls_sram_128x64``, 128 words
  of 64 bits)
- the AXI4-Lite slave on ``clk_axi``, and the register file on ``clk``, which
  executes each access at a ``clk_axi`` edge and holds the default action word
- the MBIST controller (March C-) and a registered command bus to each engine
- the IEEE 1149.1 TAP on ``tck``, with the falling-edge TDO register beside the
  ``tdo`` pin, and the ``clk`` side of its request and acknowledge handshakes
- result egress: result registers at the north pins

Throughput and latency
======================

The specification asks for one classification per 8 cycles per engine at
worst-case depth with updates running (112.5 million a second per engine,
450 million in all), and at most 62 cycles from key to result without
contention.

.. table:: Key to result, worst-case depth, no contention

   ==============================================  =============  =============
   step                                            south engines  north engines
   ==============================================  =============  =============
   key input register at the south pins            1              1
   spine stages to the engine                      1              2
   queue write in the engine                       1              1
   dispatch into a free context                    1              1
   root decode from the register (level 0)         1              1
   15 node steps (levels 1 to 15)                  30             30
   rule read (all four rule banks at one row)      1              1
   range compare                                   1              1
   priority select                                 1              1
   match register at the engine edge               1              1
   spine stages to the crossbar                    2              1
   crossbar and action bank read                   1              1
   result register at the north pins               1              1
   total                                           43             43
   ==============================================  =============  =============

Latency is counted from the cycle in which the key is taken at the pins to the
cycle in which res_valid is 1. The north engines have one more ingress stage
and one less match stage than the south engines, so every pipeline has the same
latency. The margin to the limit of 62 is 19 cycles.

A context is busy for 36 cycles, from dispatch to the match register. 36 is not
a multiple of the 8-cycle slot frame, so a context that is dispatched again at
once waits up to 4 cycles for its slot at node bank 1, and each context turns
over in at most 40 cycles. The eight contexts as built therefore give at most
40 / 8 = 5.0 cycles per key at worst-case depth (at least 180 million keys a
second per engine). Every slot then has a context, so an update write takes a
cycle that the owner does not use, or takes its bank after waiting 16 cycles.
Six contexts, the smallest legal configuration, give 40 / 6 = 6.7 cycles per
key, and their update writes use the two empty slots without slowing the walks.

Four contexts would give up to 40 / 4 = 10 cycles per key, which misses the
limit. Five would give between 36 / 5 = 7.2 and 40 / 5 = 8.0, so the limit would
rest on how often a new dispatch happens to line up with its slot. Neither is
used.

Contention adds to the latency in three places:

- dispatch into a context that is not aligned to its slot waits up to 7 cycles
- a rule read waits while other contexts at level 16 take the rule banks
- an action read waits up to 3 cycles while other engines read the same bank,
  and one more cycle when a staged action write takes it

Table update and root swap
==========================

Normal operation
----------------

Software stages its changes over AXI4-Lite, sets the new root and commits:

1. It writes staged words into the staging buffer (STAGE window). The low half
   of a word is held at +0, and writing the high half at +4 writes the 64-bit
   word.
2. It writes the next root word into ROOT_LO and ROOT_HI.
3. It reads STATUS until commit_ready = 1, and then writes COMMIT.

On an accepted commit the sequencer captures the root word and reads staged
words in index order from 0 to STAGE_COUNT-1. Every staged entry is a header
word followed by its data words.

.. table:: Staged header word

   =======  ===================================================================================
   bits     field
   =======  ===================================================================================
   [63:62]  target: 00 node, 01 rule, 10 action, 11 reserved
   [61:60]  bank: node bank for a node entry, rule bank k for a rule entry, ignored for an
            action entry
   [59:50]  index: for a node or rule entry the row is in [57:50] and [59:58] is zero, for an
            action entry it is the 10-bit action index
   [49:0]   zero
   =======  ===================================================================================

.. table:: Data words of an entry

   ======  ==========  =============================
   target  data words  contents
   ======  ==========  =============================
   node    1           node word
   rule    2           rule[127:64], then rule[63:0]
   action  1           action word
   ======  ==========  =============================

Each node or rule write is broadcast to all four engines over their update
ports, and the sequencer waits until every engine has taken it before it sends
the next. Each engine fits the write into an idle bank cycle. Action writes go
to the top's action table. After the last entry the sequencer swaps the root in
all four engines in one cycle (an engine takes a swap in the cycle it is
presented) and flips the generation bit. For 4 cycles after the swap the
sequencer counts the commit as still active, to give the engines' drained flags
time to follow the swap.

The staging buffer is marked empty (STAGE_COUNT = 0) as soon as the sequencer has
read the last staged word. Staging writes are accepted again from then on and
build the next batch, even while the last writes and the swap of the current
commit are still under way.

A batch must write only rows and action entries that the live tree does not
reach. The builder keeps to this, and the hardware does not check it. Walks in
flight therefore never see a half-written tree.

Generation and drain
--------------------

Keys dispatched after the swap use the new tree. Walks in flight at the swap
finish on the old tree, and the old tree's rows may be reused only once every
such key has read its action. We track this as follows:

- A context takes the root word and the generation bit in its root-decode
  cycle, the cycle after dispatch, and keeps the generation to its match. A key
  dispatched in the cycle in which the swap is presented, or later, therefore
  uses the new tree.
- An engine that still holds a write taken before the swap keeps new keys in
  its queue until the write is done, so no key of the new generation can read
  a row that is still to be written.
- Each match carries its generation bit (match_gen) through the spine, the
  crossbar and the action read.
- Each engine reports ``drained`` when no walk or untaken match of the other
  generation is inside it.
- The top counts old-generation matches between the engine edge and the action
  read.
- The next commit is accepted only when every engine shows the current
  generation and is drained, that count is zero, and no commit or BIST run is
  active. STATUS.commit_ready shows this.

Refusals
--------

Every refusal returns SLVERR on the AXI write and changes nothing:

- COMMIT with STAGE_COUNT = 0
- COMMIT while commit_ready = 0 (a commit in progress, a drain incomplete, or
  MBIST running)
- a staging write from commit acceptance until the sequencer has read the last
  staged word
- a staging write or COMMIT while MBIST runs

STAGE_COUNT is 1 + the highest staging index written since the buffer was last
marked empty.

A reserved target ends the batch, and so does a batch that ends inside an entry
(STAGE_COUNT too small for the last entry's data words). The commit then ends
with STATUS.commit_error = 1, the entries before it have been written, no swap
takes place and the generation does not change. The buffer is marked empty, so
software stages the batch again. commit_error is cleared by the next accepted
commit.

MBIST
=====

March C- runs at speed on every macro, with the data background all zeros or
all ones across each word:

  up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10 operations per address. The controller runs two groups one after the
other, chosen to keep MBIST power below functional power (see Power):

=====  ====================================  ================
group  macros                                cycles of clk
=====  ====================================  ================
1      16 node banks and 4 action banks      10 x 256 = 2,560
2      16 rule banks and the staging buffer  10 x 256 = 2,560
=====  ====================================  ================

The staging buffer has 128 rows and is idle at addresses 128 to 255. A run
clears the fail bits, waits 4 cycles for the collars to switch, runs both groups
(5,120 cycles), waits 16 cycles for the last compares behind the bus registers
and 4 more for the collars to switch back. It takes 5,146 cycles (5.7 us) from
acceptance to done.

The controller sends each command (operation, address, data background, bank
select) over a registered bus to each engine. Each collar compares its own read
data at a fixed latency after the read and keeps a sticky fail bit.

.. table:: Fail bits

   =======  ==========================
   bits     macro
   =======  ==========================
   [3:0]    engine 0 node banks 0 to 3
   [7:4]    engine 0 rule banks 0 to 3
   [15:8]   engine 1, same order
   [23:16]  engine 2, same order
   [31:24]  engine 3, same order
   [35:32]  action banks 0 to 3
   [36]     staging buffer
   =======  ==========================

Ownership and refusals
----------------------

BIST is started from the TAP (BIST_CTRL data register) or from AXI4-Lite
(BIST_CTRL register). A start is accepted only when:

- key ingress is closed (CTRL.ingress_open = 0, and key_ready has followed it
  to 0)
- every engine and the action pipeline are empty
- no commit is in progress
- no BIST run is in progress

The master whose start is accepted owns the run until it completes. Any other
start is refused and sets the sticky ``refused`` bit, which both masters can
read and which the next accepted start clears. When starts from both masters
reach the controller in the same cycle, the TAP's start is taken and the AXI
start is refused.

From acceptance to completion, staging writes, COMMIT and writes that set
CTRL.ingress_open return SLVERR. An accepted start clears the fail bits and
done, and sets busy and owner.

Effect on tables and roots
--------------------------

MBIST overwrites every table, so at completion the staging buffer is marked
empty and every engine's root is invalid (bist_mode clears root_valid). Every
key returns a miss until the next commit loads a whole tree. These misses
carry the default action word, which MBIST does not change, and gen keeps its
value. done is set and
busy cleared at completion. The fail bits stay until the next accepted start or
rst_n.

Fault injection
---------------

Each macro simulation model reads +stuck_macro=<path>, +stuck_bit=<n> and
+stuck_value=<0|1> (default 0). The model splits the path at its dots, and if
every part followed by a dot occurs in its own hierarchical name, in order, it
forces that data bit of every read to the stuck value. For example,
``u_engine2.u_rule_bank1.`` selects one macro, ``engine2`` every macro of
engine 2, and ``u_engine`` none. Nothing else in
the RTL reads plusargs.

Scan
====

There are 32 scan chains, stitched in placement order, shifted at 100 MHz with
test_mode = 1 and scan_en = 1.

- Each engine has 8 chains (scan_in[7:0] to scan_out[7:0] of ``cls_engine``).
- The top splits its own flops into 32 equal segments and places one in front
  of each engine chain. Chain c (c = 0 to 31) runs from scan_in[c] on the south
  edge through top segment c and then through chain (c mod 8) of engine
  (c div 8) to scan_out[c] on the north edge.
- Because the four engines are identical and the top segments are equal, all
  chains have the same length within one flop, well inside the 5% limit.
- A lockup latch (a low-transparent latch, ``DLLx1_ASAP7_75t_R``) sits at every
  partition crossing and at every change of clock branch, which includes the
  gated engine and unit-group branches and the ``clk_axi`` flops.
- Every flop in a chain uses a synchronous reset, because ASAP7 has no scan flop
  with an asynchronous reset. ASAP7's scan flop has only QN, so the chains
  invert.
- With test_mode = 1 the reset synchronizers pass ``rst_n`` and ``axi_aresetn``
  straight from the pins, so the tester controls the resets.
- The ICG test enable is tied to scan_en, so every gated branch shifts. In shift
  mode the divider's gate is held open and the AXI4-Lite slave's flops shift on
  ``clk``.

The chains leave out the reset synchronizers, the two-flop synchronizers of the
``tck`` crossing, the TAP with its TDO register, the clock-gate latches and the
SRAM macros, which MBIST tests. A stuck-at fault on a request or acknowledge
line of the ``tck`` crossing stops the handshake, so it shows as a BIST start
that never completes. The TAP test detects it with a time-out, which is the
usual treatment of handshake faults ("Test of asynchronous circuits",
section 2.3).

Clocks and modes
================

.. table:: Clocks

   ========  =========================  =======================================================
   clock     period                     source
   ========  =========================  =======================================================
   clk       1.111 ns (10 ns in shift)  port, buffer at the pin, root buffer at the die centre
   clk_axi   2.222 ns                   generated from clk by a clock gate enabled every other
                                        cycle
   axi_aclk  2.222 ns                   clk_axi forwarded to the output port on the west edge
   tck       20 ns                      port, asynchronous to clk
   ========  =========================  =======================================================

``clk_axi`` is synchronous to ``clk``. It rises with every other rising edge of
``clk`` and is high for one high phase of ``clk`` (0.556 ns), so its duty cycle
is 25%. Paths between ``clk`` and ``clk_axi`` are timed, not synchronized. The
divider keeps toggling through either reset alone and is held only while
``rst_n`` and ``axi_aresetn`` are both asserted, so ``axi_aclk`` never stops or
changes phase while the AXI4-Lite master is out of reset.

Crossings between ``tck`` and ``clk`` use a request and acknowledge pair through
two-flop synchronizers (``cls_sync``), with the data held stable until the
acknowledge.

Clock gates
-----------

Idle standard-cell power must stay under 15% of full load, so the gates for
whole engines sit at the root. There is one ICG (``cls_clock_gate``) per engine
and one per top unit group: the key spine stages, the action path (match spine,
action table and result egress), the update sequencer with its staging buffer,
and the MBIST controller with its command bus. Every enable is made in the
free-running top, never inside the gated logic, and no pin reaches an enable.
The key input registers run on the free-running ``clk``, so a key is taken on
the first edge at which it is offered. The ingress gate opens once a key sits in
an input register, in time for its spine stage.

The wake rule for an engine gate is:

- The gate is open from the first ``clk`` edge after the core reset asserts
  until 4 cycles after it is released, which covers the 2-stage reset pipe to
  the engine. The reset's term in the enable is a register, so ``rst_n``,
  which comes straight from the pin in the scan modes, reaches no enable.
- It is open while the top holds a key, update, swap or BIST command for the
  engine.
- After each key, update or match handshake with the engine it stays open for
  3 cycles, long enough for the engine's registered busy to show the new work.
- It then stays open while busy is 1. Busy covers a non-empty queue, a busy
  context, a match not yet taken, a pending update, swap or drain, and BIST.
- Wake is never cleared on busy alone, since a busy of 0 that predates the last
  handshake is stale.

Signals across a gated boundary are levels or valid/ready pairs, never
one-cycle pulses.

Clock trees
-----------

Each engine's tree is built by the tree builder from its clock pin with
``BUFx12f`` buffers, the wires estimated on M5. The SRAM clock pins leave the
clock net before the tree is built and then hang on a buffer of their own, fed
from the net above the nearest leaf buffer, so that they are clocked with the
registers around them.

The top cannot use the builder's own balancing, which stacks every gated branch
on the engines' insertion delay. We build one tree per branch instead: one below
each of the nine clock gates, one for the ungated flops, which move to a buffer
of their own beside the gates, and one for the result registers. The ``clk``
port drives a ``BUFx16f`` beside its pin, which drives one root buffer at the
gates, and delay buffers (``BUFx2``, LVT like the tree, 18 to 35 ps each at SS) in
front of each branch bring the middle of its sinks' late arrivals at SS up to
that of the latest branch. The middle, not the mean, is balanced because the
skew limit binds the earliest and latest sinks, and the late arrival at SS is
what the limit is measured on. For an engine branch the sinks are the engine's
flops, which lie behind the pin between the slow view's min clock-tree arc,
taken from the early to the late derate, and its max arc (141 and 185 ps in the
last routed engine). The balance estimates the tree's wires at M6, where the
routed tree, on M4 to M7, lies closest; the rest of the flow keeps M5. Each
branch comes up to the target from below, a buffer too many cannot be taken
back.

The engine's views are written for a sharp edge at its clock pin. Each engine
gate (``ICGx1``) therefore drives a ``BUFx16f`` beside it, and that buffer
drives the pin. Driven straight from the gate, the pin saw 215 ps of slew at SS,
the engine's first buffer slowed down, and flat timing placed the engine's
flops 40 to 60 ps away from where the top had balanced them. The gates of the
top's own logic drive a ``BUFx16f`` beside them in the same way: driving their
branch's first wire themselves, they were slow and the routed branches left the
estimate by up to 40 ps. A register that the builder left more than 40 um from
its leaf buffer gets a buffer of its own, fed from the net above that leaf so
that it stays at the leaf's depth, and a leaf buffer left with no load is
removed.

The result registers share the action gate with the action table but sit about
100 um to the north of it, along the result ports. In one tree with the action
table they were clocked 60 ps after it at both corners, which took the ``clk``
port skew at FF to 58.6 ps (run release-2.1). They now hang on a buffer of
their own beside the action gate's buffer, next to the root of the action
table's tree, and each of the two trees gets its own delay buffers. The builder
moves the driver of each tree's net towards its sinks, so this buffer and the
``tck`` port buffer are put back in their places after the trees are built.
``tck`` drives the TAP's tree through a ``BUFx16f`` beside its pin as well.

Hold is repaired in sessions of one corner. With both corners loaded, the
generated AXI clocks take the slow corner's source latency at the fast corner
too, which showed false hold misses of about 100 ps. Every session reads its
parasitics before the constraints, as sign-off does, because the port budgets
take their reference register (``at_mean_arrival``) from the clock arrivals at
the moment the SDC is read. Read the other way round, the engine's sessions
timed the BIST inputs from a register 15 ps later than sign-off's and left them
6 ps short. The tree and route stages repair hold with a 10 ps margin on
estimated parasitics. The ECO stage then times the routed database on its own
extraction, one mode and corner a session (every mode at FF, func and shift at
SS), repairs slew and capacitance with buffers and setup by sizing at SS, and
repairs hold to 3 ps, which covers only the nets that the ECO routes again.

Modes
-----

=======  ========  =========  =======  =====================================================
mode     clk       test_mode  scan_en  notes
=======  ========  =========  =======  =====================================================
func     1.111 ns  0          0        collars in functional select, clk_axi running, tck 20
                                       ns
shift    10 ns     1          1        divider gate held open, clk_axi not defined
capture  1.111 ns  1          0        launch on capture, divider running
mbist    1.111 ns  0          0        as func, collars in BIST select
tap      1.111 ns  0          0        as func, the TAP is the BIST master
=======  ========  =========  =======  =====================================================

The engine has the modes func, shift, capture and mbist. The tap mode exists
only at the top.

Resets
======

``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released through
two-flop synchronizers (``cls_reset_sync``) on ``clk`` and ``clk_axi``. The
synchronized copy falls at once and rises at the second edge of its clock after
the pin is released. Flops in scan chains take it as a synchronous reset.
``trst_n`` resets the TAP directly, as IEEE 1149.1 expects. No port accepts a
transfer while the logic behind it is in reset, and a master that raises valid
in the first cycle after a reset ends waits for ready. Each ready output is a
register ANDed with synchronized copies, on its own clock, of every reset behind
the port, and rises only at an edge of its own clock. key_ready falls as soon as
the core reset asserts. The AXI4-Lite slave sees the core reset only through two
more flops on ``clk_axi`` (``cls_sync``), so its ready outputs and responses
change only at ``clk_axi`` edges when ``rst_n`` asserts alone, and the master
and the slave agree on every transfer.

- ``rst_n`` resets every top unit on ``clk`` and its gated branches: key
  ingress, the register file (CTRL, ROOT_LO, ROOT_HI, the held low half of a
  staging word, and the default action word with its held low half), the match
  spine and action table, result egress, the sequencer and the MBIST
  controller. The engines
  follow two cycles later through the reset pipe. key_ready falls at once and
  stays 0 until ingress is opened again. res_valid is 0 from the first ``clk``
  edge after the assertion. Roots become invalid, the generation bit,
  STAGE_COUNT, commit_error and the BIST status and fail bits return to 0. Keys,
  matches, results and commits in flight are lost and return nothing. Every
  clock gate is open from the first ``clk`` edge after the assertion until 4
  cycles after the release. The AXI4-Lite slave and ``clk_axi`` keep running.
  The slave's ready outputs fall at the second or third ``clk_axi`` edge after
  the assertion and stay 0 until at least the fourth ``clk_axi`` edge after
  ``rst_n`` is released, which is never before the core's own release. Every
  access that the slave closes while its copy of the core reset is low is
  answered with SLVERR and rdata 0 and never reaches the register file. One
  that closes before that copy falls gets the register file's answer, and the
  reset then clears what it wrote. A response already waiting is held until
  taken.
- The ``clk`` side of the TAP crossing keeps its handshake running through
  ``rst_n``, so a status word that the TAP may still capture stays held until
  the acknowledge has fallen. From the first ``clk`` edge after the assertion
  until 4 cycles after the release, the word it holds next is 0. The TAP
  therefore reads the status of the run, then 0, and never a mix of the two.
- ``axi_aresetn`` resets the AXI4-Lite slave alone. Its ready outputs and
  axi_bvalid and axi_rvalid fall at once, and transfers it had taken are dropped
  without a response. An access already passed to the register file in that
  cycle may still take effect. The registers, key traffic, a commit and a BIST
  run are not affected.
- ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE in the instruction
  register and clears its copy of the BIST status. The instruction register and
  the start request are updated on the falling edge of ``tck`` (IEEE 1149.1), and
  take a copy of ``trst_n`` that is released at the next rising edge. The TDO
  register has no reset, because ``trst_n`` cannot meet recovery to the falling
  edge. ``tdo``
  keeps its value until the first falling edge of ``tck`` after the assertion
  and is 0 from then on. A BIST run started from the TAP continues, and its
  status stays readable.
- While ``rst_n`` and ``axi_aresetn`` are both asserted the divider is held, so
  ``clk_axi`` and ``axi_aclk`` stop. They restart in a fixed phase once either
  reset is released. Either reset alone leaves the divider running.

SRAM contents are never reset.

Minimum reset lengths
---------------------

.. note::

   These figures follow from the synchronizer and pipe depths in the RTL. The
   testbench applies each reset at exactly its minimum length.

======================  =======  ====================================  ==================
reset                   clock    what must be cleared                  minimum length
======================  =======  ====================================  ==================
rst_n                   clk      the top at once (asynchronous), the   6 cycles of clk
                                 engines behind the 2-stage pipe, and  (6.7 ns, 3 cycles
                                 the AXI4-Lite readies behind the      of clk_axi)
                                 slave's two flops on clk_axi
axi_aresetn             clk_axi  the slave's held transfers and        1 cycle of clk_axi
                                 responses                             (2.2 ns)
trst_n                  tck      the TAP (asynchronous)                1 cycle of tck
                                                                       (20 ns)
rst_n with axi_aresetn  clk      the divider phase flop                both together for
                                                                       1 cycle of clk
======================  =======  ====================================  ==================

A synchronized copy stays low until the second edge after the release, so a
reset of one cycle gives every flop behind it at least two reset edges (the
engines' copy is only delayed by the pipe, not shortened). rst_n is longer
because the AXI4-Lite slave's copy falls only at the second or third
``clk_axi`` edge after the assertion. Held for 3 cycles of ``clk_axi``, the
readies are 0 before the pin is released, so a master that raises valid after
the release waits for ready. The gates are forced
open from the first ``clk`` edge after the assertion, so the engines see those
edges. The release of ``trst_n`` must meet recovery to the next rising edge of
``tck``, so ``tms`` is held at 1 across it.

Floorplan
=========

The die has a vertical spine of top logic, 45 um wide, with two engines on each
side. ``u_engine0`` (south) and ``u_engine1`` (north) are west of the spine in
orientation R0, and ``u_engine2`` (south) and ``u_engine3`` (north) east of it,
mirrored (MY). Keys enter at the south edge of the spine and results leave at
the north edge, so data flows from south to north. AXI4-Lite, the TAP, the
clock, the resets and the test controls enter on the west edge, through the
channel between the two west engines. Scan inputs are on the south edge and
scan outputs on the north edge.

Engine
------

The first-cut outline is 100 x 176 um. All pins are on the edge that faces the
spine (east in R0), and the macros stand in three columns along the far edge.
Every bank has its pins on its west edge in R0, and the columns are turned so
that each pin edge faces a channel that leads to the logic:

- two columns of two rule banks (16.72 x 84 um each), the outer one mirrored, so
  that both face one shared pin channel of 8 um between them
- a gap of 2 um
- the node column of four abutted node banks (16.72 x 42 um each), mirrored to
  face the logic
- a halo of 2 um, then the logic column

The macros block M1 to M4 only, so the rule-bank wires climb to M5 and M6 in the
shared channel and cross the inner rule column and the node column to the logic.
The channel takes only buffers that repair adds, because a placed cluster there
would block the via stacks from the bank pins.

Stacked banks stand 0.192 um apart, because the route to the lowest read pin of
an upper bank broke M4 spacing to an abutted bank below. The node column is then
4 x 42 + 3 x 0.192 = 168.576 um tall and the rule columns 168.192 um. With 4 um
above and below for rows and route escapes, and heights snapped to 0.192 um (the
common pitch of M4 and M6, so that mirrored copies keep their pins on track), the
engine is 176.64 um tall. The core margin is 1.08 um on every side. The logic column is
sized so that the cells sit at 54% once the clock tree and hold buffers are in,
which add about 12% to the synthesized area.

.. table:: Engine outline (the 22,000-cell figure is an estimate)

   ====================================================  ==================
   item                                                  value
   ====================================================  ==================
   node banks, 4 x 16.72 x 42                            2,809 um\ :sup:`2`
   rule banks, 4 x 16.72 x 84                            5,618 um\ :sup:`2`
   macro region, 3 x 16.72 + 8 + 2 + 2                   62.16 um
   core margins, 2 x 1.08                                2.16 um
   height, 168.576 + 2 x 4, snapped                      176.64 um
   cell area, 22,000 x 0.11 um\ :sup:`2`                 2,420 um\ :sup:`2`
   with tree and hold buffers, x 1.12                    2,710 um\ :sup:`2`
   logic column, 2,710 / (0.54 x 173.9)                  28.9 um
   engine width, 62.16 + 2.16 + 28.9, snapped            93.3 um
   engine area, 93.3 x 176.64                            16,480 um\ :sup:`2`
   ====================================================  ==================

We take 0.11 um\ :sup:`2` per cell, from about 10% flops (``DFFHQNx1``,
0.29 um\ :sup:`2`, and 0.36 um\ :sup:`2` once replaced by ``SDFHx1``) and the rest
near 0.08 um\ :sup:`2`. The first synthesis gave 2,249 um\ :sup:`2` of cells
(2,260 flops among about 18,400 cells), which gives a logic column of 26.8 um
and an engine of 91.2 x 176.064 um. The first cut of 100 um would hold those
cells at 41%. The flow computes the outline from the synthesized area in the
same way, except that it takes the free area exactly: the core less the union
of the banks and their halos (10,023 um\ :sup:`2`, halos that overlap counted
once), and the growth measured on the first routed engine, 1.06 times the
synthesized cell area. At RTL freeze the synthesized engine
(``NUM_CONTEXTS = 8``, 20,927 cells) has 2,569 um\ :sup:`2` of cells, so the
core must offer 2,569 x 1.06 / 0.54 = 5,043 um\ :sup:`2` of free area, and the
fixed engine outline is 88.512 x 176.64 um (15,635 um\ :sup:`2`).

The closure runs confirm it from the final placed cell area. With hold repaired
against the sign-off reference and a 10 ps margin, the routed engine holds
2,710 um\ :sup:`2` of cells (growth 1.055), 54% of which asks for
2,710 / 0.54 = 5,019 um\ :sup:`2` of free area, a core 86.21 um wide, and an
engine of 88.37 um, which snaps up to the same 88.512 um. The engine then sits
at 53.8% (release run), and the die stays 224.424 x 367.47 um
(82,469 um\ :sup:`2`), inside the outline goals of 15,880 and 83,750 um\ :sup:`2`.

Utilization is measured by our own script as standard-cell area over the core
less macros and their halos.

Top and die
-----------

The spine holds the action banks and the crossbar at its north end next to the
result pins, the clock unit at the centre, the staging buffer, sequencer,
AXI4-Lite slave, MBIST controller and TAP at the mouth of the west channel, and
key ingress at the south end. The four action banks stand in two columns of two
at the north end, pins facing each other, with a strip of 12 um above them for
the result registers. The staging buffer sits at the west side of the spine
just above the channel mouth, facing east.

.. table:: Top area (cell figures are estimates)

   ======================================================  ==================
   item                                                    um\ :sup:`2`
   ======================================================  ==================
   action banks, 4 x 16.72 x 42                            2,809
   staging buffer, 16.72 x 21.6                            361
   macros with 2 um halos (2 x 20.72 x 90 + 20.72 x 25.6)  4,260
   cells, 13,000 x 0.14 um\ :sup:`2`, x 1.12               2,038
   placeable area at 54%                                   3,775
   top area needed                                         8,035
   spine, 45.12 x 364.5                                    16,446
   ======================================================  ==================

The top's average cell is larger (0.14 um\ :sup:`2`) because about 20% of its
cells are flops in the key, match and result pipes. The spine offers twice the
area that the top needs, at 17% cell utilization, because its width is set by
the buses that run along it:

- Across a horizontal cut near the south end of the spine run up to about 700
  wires: keys to the north engines (2 x 113), keys into the south engines
  (2 x 113), matches from the south engines to the crossbar (2 x 22), and the
  update and BIST buses (142 + 29) to the south engines.
- The vertical layers M3, M5 and M7 give 45/0.036 + 45/0.048 + 45/0.064 = 2,890
  tracks, about 1,445 after power straps and pin access, so the cut is 48% full.

The die height is the two engines, the channel and the margins, snapped to the
row height, and its width the two engines, the spine and the margins. With the
engines fixed at RTL freeze (88.512 x 176.64 um) the channel snaps down to
11.904 um, and the die is 224.424 x 367.47 um (82,469 um\ :sup:`2`). The locked limits
hold the outline as goals (``die_area_um2``): at most 15,880 um\ :sup:`2` for the
engine and 83,750 um\ :sup:`2` for the die.

Channels
--------

The channel between the two west engines is 12 um, the most the specification
allows. It carries 117 signals from the west edge to the spine (AXI4-Lite, TAP,
clocks, resets and test controls). On M4 and M6, using every other track after
power straps, it offers 1/0.096 + 1/0.128 = 18.2 tracks per um, so the signals
need 6.4 um of it and the rest leaves room for a row of repeaters. The gap
between the east engines is the same 12 um, which keeps the die symmetric. The
engines abut the spine, so there are no other channels.

Pins
----

.. table:: Engine pins (330), on M4 and M6, spine edge only

   ===============  ===============================================================  ====
   place on edge    ports                                                            pins
   ===============  ===============================================================  ====
   2% to 30%        key_* (114)                                                      114
   30% to 48%       upd_* (142)                                                      142
   50%              clk (on M6)                                                      1
   52% to 84%       rst_n, test_mode, scan_en (3), scan_in, scan_out (16), bist_*    51
                    (29), gen, drained, busy (3)
   84% to 98%       match_* (22)                                                     22
   ===============  ===============================================================  ====

Positions are measured from the south end of the 176 um edge. The densest group
puts 142 update pins in 32 um, where the flow's spacing of two tracks gives
32 / 0.096 + 32 / 0.128 = 583 places on M4 and M6, so one place in four is
used.

.. table:: Top pins (933)

   =====  =======================================================================  ====  ======
   edge   ports                                                                    pins  layers
   =====  =======================================================================  ====  ======
   south  key_valid, key_ready (8), key_data (416), key_tag (32), scan_in (32)     488   M5, M7
   north  res_valid, res_hit (8), res_tag (32), res_action (256), scan_out (32)    328   M5, M7
   west   axi_* with axi_aclk (107), tck, tms, tdi, tdo, trst_n (5), clk, rst_n,   117   M4, M6
          axi_aresetn, test_mode, scan_en (5)
   east   none                                                                     0
   =====  =======================================================================  ====  ======

The south edge of the spine (45 um) offers 45/0.096 + 45/0.128 = 820 pin places
on M5 and M7 at every other track, so the 488 key and scan pins fill 60% of
them. The west pins fill 117 of the 11 / 0.048 + 11 / 0.064 = 401 places that
the 11 um of the channel mouth offers on M4 and M6.

Power
=====

Grid and IR budget
------------------

The engines carry their own grid from M1 to M6, with power pins on the M6
straps. The top adds M7 to M9 and joins the engines' M6 from M7. Bumps at 50 um
pitch over the whole block land on M9, with VDD and VSS alternating in both
directions. The M7 straps stand 7.2 um apart. Each M8 and M9 line under a row or
column of bumps is a pair of straps of 2.0 um, the widest the layers allow,
7.2 um apart, so that both lie under the bump's 16 um pad. Single straps of
10.8 um and 1.6 um gave a drop of 2.06% on the first routed top, single straps
of 2.0 um 2.03% in the March C- window, and most of the top's drop lay between
a bump and the engines' pins. Sign-off feeds each rail at its bumps, five points
along each M9 strap under each pad (``signoff/coati_cls_power.toml``, written by
``make coati_cls-bumps``).

The static IR limit of 3% at 1.25 times peak power is 3 / 1.25 = 2.4% at the
peak that the sign-off power check computes, because static drop scales with
current. The drops of the two levels add, so we share it out:

===================================  =====  ========
level                                share  at 0.7 V
===================================  =====  ========
engine (M1 to M6, from its M6 pins)  0.5%   3.5 mV
top (bumps to M7 and the spine)      1.9%   13.3 mV
total at peak                        2.4%   16.8 mV
===================================  =====  ========

The top takes the larger share because every engine's current passes through
its bumps, M9, M8 and M7, while an engine only spreads its own current from the
M7 joins over its short M6 straps.

Power estimates
---------------

SRAM power is taken as 1.5 mW per 256x64, 2.5 mW per 256x128 and 1.0 mW per
128x64 when active. Cell power is estimated at 0.3 uW per cell at full rate
(900 MHz, typical corner, clock tree included), of which we take one third as
clock power. All figures here rest on these given macro figures and on
typical-only SRAM views, so they are estimates. The sign-off power check
replaces them with figures from the workload on the final netlist.

.. table:: Peak power, every macro counted active (estimate)

   ================================  =======  ========  ========
   part                              SRAM mW  cells mW  total mW
   ================================  =======  ========  ========
   engine, each (4 x 1.5 + 4 x 2.5)  16.0     6.6       22.6
   four engines                      64.0     26.4      90.4
   top (4 x 1.5 + 1.0)               7.0      3.9       10.9
   block                             71.0     30.3      101.3
   ================================  =======  ========  ========

At 0.7 V the block draws about 145 mA. The die of about 230 x 367 um has about
5 x 7 bump places, so about 17 VDD bumps carry about 8.5 mA each.

MBIST against functional power
------------------------------

At full rate with updates running, the macros are not all active in every
cycle. We count the node banks as active in every cycle (walks in all eight
slots). The rule banks are read once per key and the action banks once per key
spread over four banks, so both are active about 1/5.0 = 20% of the time. The staging buffer is read throughout a commit. In
MBIST every macro of the running group is active in every cycle, and the cells
draw about their clock power only.

.. table:: MBIST against full-rate classification (estimate)

   ==============================================  =======  ========  ========
   load                                            SRAM mW  cells mW  total mW
   ==============================================  =======  ========  ========
   full rate: 24.0 + 40 x 0.20 + 6 x 0.20 + 1.0    34.2     30.3      64.5
   group 1: 20 x 1.5                               30.0     10.1      40.1
   group 2: 16 x 2.5 + 1.0                         41.0     10.1      51.1
   all 37 macros at once                           71.0     10.1      81.1
   ==============================================  =======  ========  ========

Both groups stay below full-rate power (62% and 79% of it), while one run of all
37 macros would be 26% above it. Each engine also stays below its own full-rate
power of 14.6 mW (6.0 + 10 x 0.20 + 6.6), at 8.2 mW in group 1 and 12.2 mW in
group 2. Each macro draws the same figure in MBIST as in the peak used for the
IR check, so the IR result at peak also bounds MBIST. Our own power script
compares the two workloads on the final netlist.

Idle power
----------

When the router ports are idle, all four engine gates and the unit-group gates
are closed. What still runs on the free-running clock is the clock unit, the
reset unit, the wake logic, the register file, the key input registers (114
flops per pipeline), the ``clk`` side of the TAP crossing, and the AXI4-Lite
slave on ``clk_axi``. That is about 860 flops of some 11,700 in the block (about
2,300 in each engine and 2,500 at the top, the default action word's 96
included), or under 8%. With the root buffer and the wires to the gates we
estimate idle cell power at under 10% of the clock power of 10.1 mW, about
1.0 mW, or 3% of the full-load cell power of 30.3 mW. That is well inside the
15% limit, which our own script measures from an idle workload.

Timing
======

Sign-off is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, in every
mode, with extracted parasitics.

- Clock uncertainty is 30 ps for setup and 8 ps for hold, in every mode.
- On-chip variation is 5%, early and late, on cells and nets.
- The SRAM macros have typical-only views, so they carry a further 10% derate.
  Timing through them (218 ps clock to read data becomes 240 ps, and the 50 ps
  setup becomes 55 ps) is an estimate.
- Skew is at most 80 ps within a partition and 100 ps across the hierarchy.
- SLVT cells are at most 25% of all cells.

The walk step's cycle B leaves 1,111 - 30 - 240 = 841 ps for the bank select,
the node decode with its byte popcounts, and the setup of the next-pointer
registers, before skew and OCV. The 8-bit row sum is left to cycle A, so no
carry chain follows the popcounts.

Port budgets
------------

=======================  =================  ==============  =============================
ports                    clock              budget outside  inside, before skew and OCV
=======================  =================  ==============  =============================
key_* in, key_ready out  clk                445 ps          1,111 - 445 - 30 = 636 ps
res_* out                clk                500 ps          1,111 - 500 - 30 = 581 ps
axi_* in and out         axi_aclk           1,000 ps        2,222 - 1,000 - 30 = 1,192 ps
tms, tdi, trst_n in      tck                10 ns           10 ns
tdo out                  tck, falling edge  10 ns           10 ns
=======================  =================  ==============  =============================

At the engine boundary every port faces a spine register of the top across a
channel of at most 12 um, so the engine's constraints give each side half the
period (555 ps). Every top port meets a register next to its pin. key_ready, the
AXI4-Lite ready outputs, axi_bvalid and axi_rvalid pass one AND gate after it,
whose other inputs are the reset synchronizer outputs of the same clock.

The hold side of every budget is 0 ps at both levels. An engine input is
launched by a top register whose clock may arrive up to half the skew limit
across the hierarchy (50 ps) before the engine's mean, and whose clock to
output at FF (``SDFHx1``, 30 to 34 ps in the last flat run) does not cover that. The engine
therefore repairs its inputs against a minimum input delay of 0 ps from its
mean arrival, and the top sees the rest of each input's hold requirement in
the engine's Liberty views and repairs against it on its own side. The chip
likewise meets a 0 ps minimum delay at the top's ports.
``rst_n`` and ``axi_aresetn`` reach these outputs only through a synchronizer
and that gate, so the outputs fall asynchronously and rise from a register. The
AXI4-Lite budgets count from the edge of ``axi_aclk`` at its pin, so the clock's
insertion delay to the west edge appears on both sides and cancels. The scan
ports are timed against half the ``clk`` period of each mode. Outside scan shift
nothing samples the scan outputs at the ``clk`` period, so setup to them is timed
in shift mode only, and their hold checks stay in every mode. ``tdo`` is
launched on the falling edge of ``tck`` and its budget counts to the next
falling edge, where the chip captures it. A receiver on the rising edge would
leave the launch half period entirely outside, which no compliant TAP can meet.
