Run 13: make signoff at the release scripts on run 12's database
================================================================

Run 13 is ``make signoff THREADS=12`` on a fresh clone of main at commit "README: local .ci/run on a
fresh clone with an empty HOME, 8 of 8 passed in 17 min 45 s", with ``build/flow`` a copy of run
12's (dates kept) and nothing else in the build folder. It is not a clean run: it checks that the
scripts of release 1.0 sign off run 12's database inside ``make signoff``, with the views' read-back
as a step of it, and that a rerun of synthesis with the same netlist restarts no later stage.

Synthesis ran again, because its new rule marks a run with ``synth.done``, which run 12's folder did
not have. The netlist came out the same, ``synth.v`` kept run 12's date (01:31:25) and the flow step
ended after 213 s with no other stage run. ``final.odb`` is byte for byte run 12's.

.. list-table:: ``scripts/signoff.sh``, 3,861 s in all
   :header-rows: 1

   * - step
     - result
   * - reset_x, power_sources, check_layout, check_clocks, scan_shift
     - pass, with run 12's figures
   * - flow
     - pass, 213 s (synthesis only)
   * - signoff
     - SIGNOFF PASS, 29 passed (the record item passes against run 12's ``runs/signoff.csv``),
       slack, drop and power equal to run 12's; 1,615 s
   * - views
     - pass, 991 s; LEF, the SS Liberty and the func SDC at SS byte for byte those built earlier
       from run 12's database at the same scripts
   * - check_views
     - pass at SS, TT and FF in both modes, 319 s; Liberty setup within 0.00 ps and clock to output
       within 1.62 ps (``fill_req_tile[18]`` at SS) of flat timing

``signoff.sh`` ended with 9 passed, 0 open, 0 failed: signed off. Nothing failed. The run did not
rebuild placement, routing or the ECO, which run 12 built from a clean checkout.
