Run 14: release 1.0 at the derivative's scripts
================================================

The derivative changed two files that release 1.0 builds from: ``rtl/malbork_csf.sv`` (the lane
count's macro) and ``flow/scripts/pdn.tcl`` (an edge pair gives way to a pad pair beside it). Run 14
checks that neither moves release 1.0's database. It is ``make final THREADS=1`` on a clone of main
at commit "Derivative regions at 65% fill: placed WNS at SS -89.2 to -27.6 ps; floorplan check allows
the legalizer's reach; assertions take LANES" (d516e20), with ``build/flow`` a copy of run 13's,
which is run 12's database with its dates.

Two stages ran, because their inputs' content had changed, and each wrote what run 12 had::

    wall 208.70 s, peak memory 587152 kB     synthesis
    pdn: same grid as before, pdn.odb kept
    wall 176.40 s, peak memory 1817812 kB    power grid

.. list-table:: Files against run 12's
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - against run 12
   * - ``synth.v``
     - 8857a2fdd037736a
     - equal; kept its date
   * - ``pdn.odb``
     - d15ec569f539bc94
     - equal; kept its date
   * - ``final.odb``
     - 169262157539a38b
     - equal; not rebuilt

No other stage ran: every database from ``floorplan.odb`` to ``final.odb`` kept run 12's date. The
synthesized netlist carries Yosys's source attributes with line numbers, so the macro went onto the
line that held the default (line 4), and no line of ``rtl/malbork_csf.sv`` moved.

The same check ran earlier at commit "Merge branch 'x16-docs'" (b4104af) with the same result for
synthesis and the grid. Between the two, a change to ``flow/scripts/place.tcl`` that removes the
derivative's placement groups was tried: it does nothing to release 1.0, which has none, but the
placement it reran at 12 threads differed from run 12's in the orientation of three cells
(``u_front_end/u_project/_45207_``, ``_45321_`` and ``u_tile_tags/_26039_``, from
``optimize_mirroring``). That change was withdrawn and the derivative wraps ``place.tcl`` instead
(``flow/scripts/place_regions.tcl``); ``place.tcl`` is release 1.0's.

``flow/flow.mk`` now keeps ``pdn.odb``'s date when the stage writes the same grid again, as it did
for ``synth.v`` at release 1.0. The derivative's own files (``flow/scripts/regions.tcl``,
``place_regions.tcl``, ``signoff/malbork_csf_x16.*``, ``designs/``) enter no stage of release 1.0.
