=====================
Coati-CLS interface
=====================

The block is seen at the ports of ``coati_cls``: four key ports and four result
ports on ``clk``, an AXI4-Lite slave on ``axi_aclk``, an IEEE 1149.1 TAP on
``tck``, 32 scan chains, and the clock, reset and test inputs. The hardened
engine ``cls_engine`` has its own ports, listed here for the top's connections
and for the engine's timing abstract.

A transfer on a valid/ready pair takes place at a rising edge of its clock at
which both are 1. A valid, once raised, is held with its data until the
transfer. All resets are active low.

This document describes release 2.0, in which a miss returns a default action
word that software programs (section Register map, Default action). Release 1.4
added that word as an ECO on release 1.3's routed top, and release 2.0 has it in
the sources.

Top ports
=========

Pipeline *i* (0 to 3) owns bit *i* of each 4-bit port and the slice
[w*i +: w] of each wider one.

============  ===  =====  ========  ====================================================
port          dir  width  clock     meaning
============  ===  =====  ========  ====================================================
clk           in   1      (clock)   core clock, 1.111 ns (10 ns in shift)
rst_n         in   1      async     core reset, asserted asynchronously, released
                                    through a synchronizer on clk
axi_aresetn   in   1      async     AXI4-Lite reset, asserted asynchronously, released
                                    through a synchronizer on clk_axi
test_mode     in   1      static    1 in shift and capture
scan_en       in   1      clk       scan shift enable
scan_in       in   32     clk       scan chain inputs (south edge)
scan_out      out  32     clk       scan chain outputs (north edge)
key_valid     in   4      clk       a key is offered
key_ready     out  4      clk       the key is taken, 0 while ingress is closed
key_data      in   416    clk       key of pipeline i at [104*i +: 104]
key_tag       in   32     clk       tag of pipeline i at [8*i +: 8]
res_valid     out  4      clk       a result, one cycle, no back-pressure
res_hit       out  4      clk       a rule matched
res_tag       out  32     clk       tag of the key, pipeline i at [8*i +: 8]
res_action    out  256    clk       action word, pipeline i at [64*i +: 64], the default
                                    action word on a miss
axi_aclk      out  1      (clock)   clk_axi forwarded, the AXI4-Lite master's clock
axi_awvalid   in   1      axi_aclk  write address valid
axi_awready   out  1      axi_aclk  write address ready
axi_awaddr    in   12     axi_aclk  write byte address
axi_wvalid    in   1      axi_aclk  write data valid
axi_wready    out  1      axi_aclk  write data ready
axi_wdata     in   32     axi_aclk  write data
axi_wstrb     in   4      axi_aclk  byte strobes, only 4'b1111 is accepted
axi_bvalid    out  1      axi_aclk  write response valid
axi_bready    in   1      axi_aclk  write response ready
axi_bresp     out  2      axi_aclk  2'b00 OKAY, 2'b10 SLVERR
axi_arvalid   in   1      axi_aclk  read address valid
axi_arready   out  1      axi_aclk  read address ready
axi_araddr    in   12     axi_aclk  read byte address
axi_rvalid    out  1      axi_aclk  read data valid
axi_rready    in   1      axi_aclk  read data ready
axi_rdata     out  32     axi_aclk  read data, 0 with SLVERR
axi_rresp     out  2      axi_aclk  2'b00 OKAY, 2'b10 SLVERR
tck           in   1      (clock)   TAP clock, 20 ns, asynchronous to clk
tms           in   1      tck       TAP mode select, sampled on the rising edge
tdi           in   1      tck       TAP data in, sampled on the rising edge
trst_n        in   1      async     TAP reset
tdo           out  1      tck       TAP data out, launched on the falling edge
============  ===  =====  ========  ====================================================

The AXI4-Lite port has no PROT signals. ``axi_aclk`` rises with every other
rising edge of ``clk`` and is high for 0.556 ns of its 2.222 ns period.

Key and result formats
======================

A key is taken when key_valid[i] and key_ready[i] are both 1. Key ingress is
closed (key_ready = 0) unless CTRL.ingress_open = 1. key_ready comes from a
register and follows CTRL.ingress_open one ``clk`` cycle later, so a key can
still be taken at the first ``clk`` edge after the write that closes ingress.
key_ready is 0 in the cycle after each key is taken, so a pipeline delivers at
most one key every two cycles, and it stays 0 while the engine's queue is full.
It falls at once when ``rst_n`` asserts.

=========  ========  ==========================
bits       field     walk use
=========  ========  ==========================
[103:72]   src_ip    nibbles 0 to 7
[71:40]    dst_ip    nibbles 8 to 15
[39:24]    src_port  rule port range
[23:8]     dst_port  rule port range
[7:0]      proto     rule protocol and mask
=========  ========  ==========================

Every key taken gives exactly one result on the same pipeline, unless a reset
intervenes. Results of one pipeline can come back in another order than the
keys, and the tag identifies them. The tags are not checked, so a pipeline that
wants to tell its results apart keeps its tags in flight distinct.

==========  =====  ================================================
port        width  value
==========  =====  ================================================
res_valid   1      1 for one cycle per result
res_hit     1      1 if a valid rule of the leaf's list matched
res_tag     8      the key's tag
res_action  64     action word of the winning rule, the default action
                   word on a miss
==========  =====  ================================================

A key returns a miss while the roots are invalid, that is after rst_n and after
MBIST, until a commit completes.

A result with res_hit = 0 carries the default action word in res_action, and
so does every miss while the roots are invalid. The word is 0 after rst_n. The
word, its registers and the edge from which a new word shows in results are
given in section Register map, Default action.

Engine ports
============

Every port of ``cls_engine`` is on its ``clk``, which is the engine's gated
clock from the top. Every output comes from a register, and every input
reaches a register through at most the logic of its handshake, so each side of
the boundary has half the period.

=============  ===  =====  ======  ===================================================
port           dir  width  clock   meaning
=============  ===  =====  ======  ===================================================
clk            in   1      (clk)   engine clock, gated at the top
rst_n          in   1      clk     synchronous reset, registered in the top
test_mode      in   1      static  1 in scan modes
scan_en        in   1      clk     scan shift enable
scan_in        in   8      clk     scan chain inputs (stitched in the flow)
scan_out       out  8      clk     scan chain outputs
key_valid      in   1      clk     key handshake
key_ready      out  1      clk
key_data       in   104    clk     key
key_tag        in   8      clk     tag
match_valid    out  1      clk     match handshake
match_ready    in   1      clk
match_hit      out  1      clk     a rule matched
match_tag      out  8      clk     tag of the key
match_action   out  10     clk     action index of the winning rule
match_gen      out  1      clk     generation bit of the walk
upd_valid      in   1      clk     update handshake
upd_ready      out  1      clk
upd_kind       in   2      clk     00 node write, 01 rule write, 10 root swap,
                                   11 reserved (taken and ignored)
upd_bank       in   2      clk     node bank of a node write, rule bank of a rule write
upd_row        in   8      clk     row
upd_data       in   128    clk     node word in [63:0], rule word, or root word in [63:0]
gen            out  1      clk     current generation bit
drained        out  1      clk     no walk or untaken match of the other generation
busy           out  1      clk     queue not empty, a context busy, match not taken,
                                   update or swap pending, or BIST mode
bist_mode      in   1      clk     level, the collars select BIST
bist_valid     in   1      clk     a BIST command
bist_write     in   1      clk     1 write, 0 read and compare
bist_addr      in   8      clk     row
bist_pattern   in   1      clk     data background, copied to every data bit
bist_bank_sel  in   8      clk     [3:0] node banks, [7:4] rule banks
bist_clear     in   1      clk     clears the sticky fail bits
bist_fail      out  8      clk     sticky fail bits, same order as bist_bank_sel
=============  ===  =====  ======  ===================================================

A swap (upd_kind = 10) is taken in the cycle it is presented, whatever upd_ready
shows, so the top swaps all four engines in one cycle. A swap sets root_valid,
and bist_mode = 1 clears it. A miss from the engine has match_hit = 0 and
match_action = 0. The top puts the default action word in at its result
registers.

Register map
============

The slave decodes a 12-bit byte address. Every register is 32 bits wide.

===========  ============  ======  ======================================================
address      name          access  fields
===========  ============  ======  ======================================================
0x000        ID            RO      32'h434C_5331
0x004        CTRL          RW      [0] ingress_open, 0 after rst_n
0x008        STATUS        RO      see below
0x00C        COMMIT        WO      any value starts a commit of STAGE_COUNT words
0x010        ROOT_LO       RW      next root word [31:0], 0 after rst_n
0x014        ROOT_HI       RW      next root word [63:32], 0 after rst_n
0x018        BIST_CTRL     WO      [0] start
0x01C        BIST_FAIL_LO  RO      fail bits [31:0]
0x020        BIST_FAIL_HI  RO      fail bits [36:32] in [4:0]
0x024        DEFAULT_LO    RW      default action [31:0], held, 0 after rst_n
0x028        DEFAULT_HI    RW      default action [63:32], a write applies the whole
                                   word, 0 after rst_n
0x800-0xBFC  STAGE         WO      staging word w = (addr - 0x800) >> 3 (w = 0 to 127),
                                   low half at +0, high half at +4
===========  ============  ======  ======================================================

Bits not named read 0 and are ignored on a write. Addresses 0x02C to 0x7FC and
0xC00 to 0xFFC are unmapped, and so is every address that is not a multiple of
4.

==========  ===============  ==================================================
bits        STATUS field     meaning
==========  ===============  ==================================================
[0]         commit_busy      a commit is in progress, from the COMMIT write to
                             the edge at which the swap is taken and gen
                             flips, or at which the sequencer stops at an error
[1]         commit_ready     COMMIT would be accepted (STAGE_COUNT aside), 0
                             for the 4 cycles after a swap
[2]         commit_error     the last commit ended at a reserved target or
                             inside an entry
[3]         root_valid       1 from a commit's swap until rst_n or the
                             completion of a BIST run
[4]         gen              current generation bit
[8]         bist_busy        a BIST run is in progress
[9]         bist_done        the last BIST run has completed
[10]        bist_fail_any    some fail bit is set
[11]        bist_refused     the last start was refused (sticky)
[12]        bist_owner       owner of the last accepted start, 1 TAP
[23:16]     stage_count      STAGE_COUNT
==========  ===============  ==================================================

commit_ready is 1 when no commit is in progress, the 4 cycles after the last
swap have passed, no BIST run is in progress, every engine shows the current
generation and is drained, and no old-generation match is between the engine
edges and the action read. The order of the fail bits is given in the
specification (section MBIST).

Staging words
-------------

Writing the low half at 0x800 + 8w holds the value. Writing the high half at
0x800 + 8w + 4 writes the 64-bit word {high, held low} to index w and sets
STAGE_COUNT to at least w + 1. Software writes the low half first for every
word. STAGE_COUNT returns to 0 when the sequencer of a commit has read the last
staged word or has stopped at an error, when a BIST run completes, and on
rst_n. The held low half returns to 0 only on rst_n.

Default action
--------------

DEFAULT_LO and DEFAULT_HI hold the action word that a miss returns.

- Writing DEFAULT_LO holds the value in a held low half of its own, apart from
  that of the staging words. Writing DEFAULT_HI loads the applied word with
  {written value, held low half}. The applied word is what results carry, and it
  changes only as a whole, so a result never carries a mix of an old and a new
  half.
- DEFAULT_LO reads the held low half, and DEFAULT_HI reads the high half of the
  applied word. After a DEFAULT_LO write and before the DEFAULT_HI write that
  applies it, DEFAULT_LO therefore reads the new low half while results still
  carry the old word.
- A DEFAULT_HI write executes at the ``clk`` edge on which axi_bvalid rises for
  it. A result presented in the ``clk`` cycle in which axi_bvalid first shows
  that response still carries the old word, and every result presented from
  the next ``clk`` edge on carries the new word, on every pipeline and whenever
  its key was taken.
- Every result with res_hit = 0 carries the applied word in res_action, misses
  while the roots are invalid (after rst_n and after MBIST) included. A hit
  carries the action word of its rule.
- rst_n clears the held low half and the applied word, so both registers are 0
  after it. MBIST does not change them.

With DEFAULT_LO and DEFAULT_HI at 0, as after rst_n, a miss returns
res_action = 0, which is what every miss returned in release 1.3.

Error responses
---------------

An illegal access returns SLVERR (2'b10) and changes nothing. Reads with SLVERR
return rdata = 0. The illegal accesses are:

- any access to an unmapped address
- a read of COMMIT, BIST_CTRL or the STAGE window
- a write of ID, STATUS, BIST_FAIL_LO or BIST_FAIL_HI
- a write with WSTRB other than 4'b1111
- COMMIT with STAGE_COUNT = 0, or while commit_ready = 0
- a write to the STAGE window from commit acceptance until the sequencer has
  read the last staged word, or while BIST runs
- COMMIT or a write setting CTRL.ingress_open while BIST runs
- a BIST_CTRL write with [0] = 1 that is refused (it also sets bist_refused)
- an access that the slave had taken before the core reset was asserted and
  that executes while the core is in reset (reads return 0)

A BIST_CTRL write with [0] = 0 returns OKAY and does nothing. While the core is
in reset the slave takes no access at all.

DEFAULT_LO and DEFAULT_HI can be read and written while BIST runs and while a
commit is in progress.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its reset value
is IDCODE, and Capture-IR loads 4'b0001. The instruction register is updated on
the falling edge of ``tck`` in Update-IR, and BIST_CTRL on the falling edge in
Update-DR, so a start is requested even if ``tck`` then stops low. TDO is driven from a register clocked on
the falling edge of ``tck``, beside the ``tdo`` pin. ``tdo`` has no enable and is
0 outside Shift-IR and Shift-DR. The register has no reset, so after power-on
and after ``trst_n`` asserts ``tdo`` is 0 from the first falling edge of
``tck``.

===========  ===========  ======  ===========================================
instruction  code         DR      use
===========  ===========  ======  ===========================================
IDCODE       4'b0001      32      captures 32'h1C1A_5001 (parameter, bit 0 = 1)
BYPASS       4'b1111      1       captures 0
BIST_CTRL    4'b1000      1       captures 0, Update-DR with 1 requests a start
BIST_STATUS  4'b1001      48      captures the BIST status, below
other codes               1       act as BYPASS
===========  ===========  ======  ===========================================

=========  =====================================
bits       BIST_STATUS field
=========  =====================================
[36:0]     fail bits
[39:37]    zero
[40]       busy
[41]       done
[42]       refused
[43]       owner (1 TAP)
[47:44]    zero
=========  =====================================

Data registers shift LSB first. A start request crosses to ``clk`` as a held
request and acknowledge pair, and the status crosses back the same way, so the
captured status lags the core by the crossing's latency of a few ``tck``
cycles. One request is in flight at a time. An Update-DR with 1 while a request
is in flight is dropped, and so is a request that reaches the core while it is
in reset.

Where requests meet
===================

Every case in which two requests can meet on one address or resource is listed
here with its outcome, or with the statement that the order is free.

AXI write and read of one register
----------------------------------

The slave executes one access at a time, each over one ``clk_axi`` cycle. A
write is ready once both its address and its data have been taken, and a read
once its address has been taken. A write takes effect at the end of its access
cycle and a read samples the register in that cycle. BVALID or RVALID rises at
the same edge.

- The slave starts an access only when none is in progress. If a write and a
  read are both ready, it starts the write, so the read returns the new value.
- A write is not started while the previous write response still waits for
  BREADY. A ready read is started instead and returns the old value.
- A read started before the write returns the old value, and a read started
  after it returns the new one.

A master that waits for BVALID before it sends the read address therefore
always reads the new value. The same holds for STATUS fields that a write
changes (COMMIT and commit_busy, BIST_CTRL and bist_busy).

The two halves of a staging word
--------------------------------

One held low half serves every index, so the low and high halves of one word
must be written in that order with no other low-half write between them. A
high-half write uses whatever low half was written last.

The two halves of the default action
------------------------------------

To change the word, software writes DEFAULT_LO and then DEFAULT_HI, with no
other DEFAULT_LO write between them. A DEFAULT_HI write uses whatever low half
was written last since rst_n, or 0. The default action's held low half and the
staging words' are separate, so staging writes and default action writes may be
interleaved.

Default action writes against results
--------------------------------------

The word is taken where the result registers load, so a DEFAULT_HI write meets
results only there. No key or result is held for it, and which results carry
the old or the new word is fixed by the edge at which the write executes
(section Register map, Default action).

Update writes against walks
---------------------------

Node and rule writes of a commit enter each engine's bank arbiter as a
requester. A write takes its bank in a cycle that no context wants. A write
that has waited 16 cycles takes its bank ahead of the contexts, and the context
that loses waits 8 cycles for its next turn at that bank. A batch writes only
rows that the live tree does not reach, so the order between a write and a walk
is free and never changes a result.

Root swap against keys in flight
--------------------------------

A key dispatched from an engine's queue into a context in the cycle in which the
swap is presented, or later, uses the new tree and carries the new generation.
Walks dispatched earlier finish on the old tree. A key still in the queue at the
swap uses the new tree, and waits there while the engine still holds a write
taken before the swap. For a key sent while a commit is in progress, the
result is that of the tree live before the commit or of the new tree, and the
order is free.

Action reads against action reads and writes
--------------------------------------------

A staged action write takes its bank first. Engines that want the same bank
are then served in rotation, starting after the last winner, so a read waits at
most 3 cycles, or 4 when a write takes the bank. A miss needs no bank and is not
held. Action writes of a commit meet reads only on entries that the live tree
does not reach, so that order is free. The drain rule keeps every read of the
previous tree ahead of the next commit's writes.

BIST starts from the TAP and AXI4-Lite
--------------------------------------

One master owns a run. A start while a run is in progress is refused, whoever
owns it. When starts from both masters reach the controller in the same ``clk``
cycle, the TAP wins and the AXI start is refused with SLVERR. A refused start
sets the sticky bist_refused, readable from both masters and cleared by the
next accepted start. The AXI response to BIST_CTRL is OKAY exactly when the
start was accepted. A TAP master reads the outcome in BIST_STATUS (busy and
owner, or refused).

Commit during the drain
-----------------------

COMMIT while commit_ready = 0 returns SLVERR and changes nothing. The staged
words, STAGE_COUNT and ROOT stay as written, so software retries once
commit_ready = 1.

Staging writes during a commit or BIST
--------------------------------------

A staging write from commit acceptance until the sequencer has read the last
staged word returns SLVERR and changes nothing. So does a staging write or
COMMIT while BIST runs. The buffer is marked empty at the moment the last staged
word is read, and staging writes from then on build the next batch while the
commit finishes.

Ingress and BIST
----------------

A write that sets CTRL.ingress_open while BIST runs returns SLVERR. A write
that clears it is accepted. A BIST start while ingress is open, while any
engine, the ingress stages or the action pipeline hold a key or match, or while
a commit is active, is refused.

Resets in mid-transfer
----------------------

=============  ==========  ==========================================================
reset          interface   what the interface sees
=============  ==========  ==========================================================
rst_n          keys        key_ready falls at once. Keys taken before return no
                           result. key_ready stays 0 until the core is out of reset
                           and software has opened ingress again, and rises one
                           cycle after CTRL.ingress_open.
rst_n          results     res_valid is 0 from the first edge, and results in flight
                           are lost.
rst_n          AXI4-Lite   The slave and clk_axi keep running. The slave sees the
                           core reset through two flops on clk_axi. awready,
                           wready and arready fall at the second or third
                           clk_axi edge after the assertion and stay 0 until at
                           least the fourth clk_axi edge after rst_n is released,
                           when the core is out of reset. Every access closed
                           while the slave's copy of the reset is low is answered
                           with SLVERR (rdata 0) and has no effect. One closed
                           before gets the
                           register file's answer, and the reset then clears what
                           it wrote. A waiting response is held. Readies and
                           responses change only at axi_aclk edges.
                           CTRL, ROOT_LO, ROOT_HI, both held low halves and the
                           default action word return to 0, and STATUS shows the
                           reset values.
rst_n          TAP         Keeps running. A start request that reaches the core
                           during the reset is dropped. The BIST status read
                           through the TAP goes from the run's word to 0, never
                           through a mix of the two.
axi_aresetn    AXI4-Lite   awready, wready, arready, bvalid and rvalid fall at
                           once. Transfers taken are dropped without a response,
                           and an access already passed to the register file may
                           still take effect.
axi_aresetn    others      Registers, keys, results, the TAP, and a commit or BIST
                           run in progress are unaffected.
trst_n         TAP         Test-Logic-Reset with IDCODE selected. A shift in progress
                           is lost. tdo is 0 from the next falling edge of tck. A
                           start request in flight is either taken or not (free),
                           and BIST_STATUS shows which.
trst_n         others      Keys, results, AXI4-Lite and a BIST run are unaffected.
=============  ==========  ==========================================================

After any reset, a master that raises valid in the first cycle after the reset
ends is held by ready until the logic behind the port is out of reset, and
nothing is lost. For the AXI4-Lite slave and rst_n, the reset ends when the
slave's own copy of it rises, at the fourth clk_axi edge after the release.
With rst_n held for its minimum length the readies are 0 before the release. The minimum length of each reset is given
in the specification (section Resets).
