final-signoff: both levels routed, with the ECO stage, and signed off whole
==========================================================================

The engine was built at commit efd2b33 through routing and finished with the ECO
and final stages of 8538d74, whose other changes touch only the top's paths. The
top was built at 8538d74 on that engine's views. Both were then run whole with
``signoff run ... --record`` (runs/signoff.csv), followed by the project's own
checks: the scan shift check, flat timing, the four-state reset check, and the
targets.

.. list-table::
   :header-rows: 1

   * - figure
     - cls_engine
     - coati_cls
   * - checks passed
     - 26
     - 27
   * - checks failed
     - slack, electrical
     - slack, levels
   * - setup slack at SS (ps)
     - +8.5
     - +4.6
   * - hold slack (ps)
     - -5.6 at FF
     - -5.4 at FF
   * - clock latency / skew (ps)
     - 168 / 36.5
     - 422 / 95.7
   * - placed cells
     - 21,211
     - 19,353 (104,197 with four engines)
   * - cell area, die area (um\ :sup:`2`)
     - 2,850, 15,635
     - 2,366, 82,469
   * - power on the workload
     - 31.5 mW
     - 141.9 mW (138.2 in the engines and banks)
   * - IR drop (limit)
     - 0.154% (0.5%)
     - 1.41% (1.9%)
   * - router markers, DRC
     - 0, pass
     - 0, pass

The engine's ECO found setup at -11.3 ps on extracted parasitics and resized four
cells and added one hold buffer; the top's found -8.5 ps and resized two. Both
routed clean afterwards. The flow added 2,191 hold buffers to the engine and 4,221
to the top.

What failed:

- Engine hold: ``hold/func/FF: -0.005614 ns ... bist_pattern to
  u_bist_port.pattern/D; 15 of 5962 endpoints miss``. The BIST inputs have a 0 ps
  minimum input delay, and the flow's sessions read these paths about 8 ps better
  than sign-off, so neither repair reached them.
- Engine slew: ``slew/func/SS: 1 pins over; worst _38391_/A 0.3807 ns``.
- Top hold: ``hold/func/FF: -0.005417 ns ... stage_low[16]/QN to
  u_staging.u_macro/wd_in[16]; 12 of 6229 endpoints miss``, into the staging
  buffer's typical-only view.
- Top levels: the engine's run fails on the two items above.

The project's checks:

- ``scripts/scan_shift/run.sh``: PASS on both levels. The engine has 8 chains of
  320 to 321 flops; the top has 32 chains of 391 to 392 flops (0.14% from the
  mean) with 37 lockup latches, traced and shifted on the final netlists of both
  levels together.
- ``scripts/reset_x.sh``: PASS, no control output of coati_cls unknown from the
  first clk edge of reset.
- ``scripts/flat_timing.sh``: FAIL. Setup met in every mode; hold -10.2 ps at FF
  and -0.4 ps at SS; skew across the hierarchy 107.1 ps at SS (target 100 ps),
  94.2 ps at FF; 39.9 ps within each engine. 972 nets across an engine's edge
  carry parasitics on one side only, which OpenSTA does not join across a block
  pin, so flat figures near the engine pins are estimates.

- ``scripts/targets.py``: FAIL on two of eleven. Engine utilization 56.6%
  (2,850 of 5,038 um\ :sup:`2`) against 54%; skew across the hierarchy as above.
  Met: channels 11.90 um, SLVT 13.1% of 104,197 cells, skew within an engine
  39.9 ps, idle cell power 10.5% of full load (1.91 of 18.20 mW), IR at 1.25
  times peak 0.19% (engine) and 1.80% (top), 2.00% together. MBIST power is
  102% of functional (145.2 against 141.9 mW). No mode sets a clock-path
  transition limit, so clock-pin slew is reported only (worst 193 ps at SS).

Not run on these databases: the hand-off views (``make handoff``) and a rebuild by
``make signoff`` from a clean checkout.
