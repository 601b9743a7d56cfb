engine-signoff-1: first sign-off of the routed engine
=====================================================

Commit 8a32787, ``make cls_engine-final`` then ``signoff run signoff/cls_engine.toml``
(with the testbench of that time and the coverage and mutant tests then in
progress).

The engine came out of its ECO stage at +5.6 ps setup and +6.5 ps hold in the
flow's own final report, with 10 cells resized on extracted parasitics (-24.3 ps
before). Sign-off gave 25 passing checks, among them routing, LVS, DRC, IR
(0.124%), coverage and gate simulation, and failed these:

- ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad between:
  bist_mode``. buffer_ports skips inputs under case analysis.
- ``slack``: ``hold/func/FF: -0.00285 ns ... scan_in[4] to ...key[78]/SI; 3 of 5962
  endpoints miss``, the same in the other modes. Hold was repaired with a 15 ps
  margin on placement estimates.
- ``mutants``: only the pending row, which no longer covers a failure.
- ``record``: no row in runs/signoff.csv yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (ps)
     - +5.6 / -2.9
   * - clock skew / latency (ps)
     - 47 / 178
   * - placed cells, cell area
     - 19,874, 2,756 um\ :sup:`2`
   * - power (func workload)
     - 31.6 mW
   * - IR drop
     - 0.124%

The earlier run on the 95.04 um engine (commit 5709655) had also shown the scan
enable unbuffered (25 ns slews on 2,563 pins), BIST hold misses into the banks in
the test modes, one M6.W.3 marker at the M6 clock pin, and the stuck-bit runs of
the testbench failing under gate simulation, whose flattened names the SRAM
models did not match. Those were fixed in 8a32787. The next run buffers the
inputs under case analysis and repairs hold with a 20 ps margin (efd2b33).
