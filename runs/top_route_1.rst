top-route-1: first routed top and its sign-off
==============================================

Commit 8a32787 with the engine of the same commit, ``make coati_cls-final`` then
``signoff run signoff/coati_cls.toml``.

The top routed clean (no marker after detailed routing, no overflow) and ended
at +4.3 ps setup at SS in the flow. Its tree put the registers at 444 ps with
75 ps of skew. Sign-off passed 19 checks, DRC and LVS among them, and gate
simulation of all eleven testbench runs on the final netlist, MBIST through the
TAP and through AXI4-Lite included. It failed these:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` constant
     - listed: the slave answers OKAY or SLVERR only
   * - crossings
     - no entries for the reset synchronizers, the TAP handshake and the TAP
       status word; 1,259 reset crossings in capture mode
     - entries, with the reset bypass of capture mode as scheme other
   * - equiv
     - the engines' scan inputs differ from the synthesized netlist
     - held at 0 for the comparison, as the RTL ties them
   * - rtl
     - 159 registers unmatched: synthesis merged the four engines' copies of
       the BIST command bus and recoded the BIST controller's state
     - listed under ``[[retimed]]``
   * - ir
     - ``drop/VDD: 2.055 % (at most 1.9)`` in u_engine0
     - M7 straps every 7.2 um (10.8 before), M8 and M9 straps 2.0 um wide
       (1.6 before)
   * - electrical
     - 36 scan ports without a buffer; lockup latch outputs at 360 ps slew
     - a buffer at each scan port; 30 ps of slew margin in repair on global
       routes
   * - slack
     - ``output_setup/shift/SS: -0.23711 ns, rst_n to axi_arready``;
       ``hold/func/SS: -0.03937 ns, scan_in[20] to ...upd_data[102]/SI``
     - the reset-bypass path to the AXI outputs is left out of the scan modes;
       hold also repaired at SS in functional mode
   * - clocks
     - ``slew/func/TT: 111.61 ps (at most 60), u_tap.tdo/CLK``, a register 95 um
       from its leaf buffer
     - a buffer of its own beside any register over 40 um from its leaf
   * - levels, mutants, record
     - the engine's run had not passed; the mutants' pending row covers no
       failure any more; no runs/signoff.csv row
     - as for the engine

Setup in functional mode met at SS; the flow's own final report showed -175 ps
of hold, which is the two-corner session's error on the AXI clocks and not a
miss at sign-off (hold/func/FF was -12 ps, on the staging buffer's write data).
Power on the workload was 142.3 mW, die 82,469 um\ :sup:`2`.
