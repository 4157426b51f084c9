Run 22: the derivative's tree and pass key broadcast, trials to global routing
==============================================================================

Run 22 is a set of trials on copies of run 19's databases, each with the scripts of main at commit
cb53e5a and one change, run with ``openroad`` stage by stage at 4 or 6 threads (the tree step, its
setup and hold repair and global routing from run 19's ``stitch.odb``, or placement to global
routing from its ``pdn.odb``). The changes that were taken went into commit d20a7b4. No trial went
past global routing, so none of them decides the sign-off: run 23 does.

Reading of run 19
-----------------

At SS on the extracted database before the ECO, clk's registers arrive at 307.7 to 346.6 ps. The
latest path runs from the port buffer through 112 um of trunk to the root at the die centre (57 ps),
three levels of the clock gates' own tree, the gate (37 ps), and three levels of the gated tree, whose
second level drives 15 leaf buffers over 174 um (89 ps on that net alone). The builder inserts three
delay buffers on the free registers' branch to match that gated branch, and the leaf step then adds
944 leaf delay buffers. Every upper net of the tree is at the default width.

The tags group's 20 worst paths before the ECO end on ``stage_match`` of the tag compare (17 of 20)
and bank 4's address register (2 of 20). Each starts at a pass key register, which is clocked by the
gated pass clock, and reaches its 32 comparators through synthesis's own buffer tree: the flop's
inverter at a fanout of 4, then three levels of BUFx2 and INVx1 at a fanout of 10, each driving 15 to
19 fF. The capture registers are on the free clock.

.. list-table:: The worst path before the ECO (``p_key[30]`` to ``stage_match[0][12]``), SS (ps)
   :header-rows: 1

   * - parasitics
     - launch clock
     - capture clock
     - data path
     - slack
   * - tree step's placement estimate, after the repairs (``cts.odb``)
     - 360.5
     - 316.9
     - 781.7
     - +22.9
   * - global routing estimate (``grt.odb``)
     - 370.3
     - 330.3
     - 799.2
     - +10.9
   * - extraction (``drt.odb``, ``eco_routed.spef``)
     - 351.2
     - 303.0
     - 886.0
     - -85.7

The clock skew stays at 40 to 48 ps at every stage, and the data path grows by 104 ps from the
estimate to extraction. The six nets of that path carry 19 to 44% more wire capacitance extracted
than estimated (for example ``u_tile_tags/_03901_``, 10 loads over 35.9 um, 10.65 against 14.59
fF), while a sample of 3,210 signal nets across the die carries 4.1% more. The broadcast's weak
drivers turn that excess into about 10 to 20 ps a stage. The repair sees the paths with 10 to 20 ps
in hand and leaves them, which is why the group loses about 71 ps from the repair to extraction.

Trials of the tree
------------------

.. list-table:: clk registers' insertion at SS after the tree step, placement estimate (ps)
   :header-rows: 1

   * - trial
     - change
     - insertion
     - leaf delay buffers
   * - run 21 (reference)
     - none
     - 326.5 to 357.1, mean 340.3
     - 944
   * - cA
     - clock gates clustered 11 to a group (3 groups before)
     - 345.8 to 377.5, mean 360.6
     - 1,171
   * - cB
     - clock gates 8 to a group within 120 um
     - 343.8 to 376.2, mean 359.4
     - 1,245
   * - cC
     - H-tree branches of at most 8 sinks (``set_max_fanout 8`` before the builder; 15 before)
     - 352.1 to 380.7, mean 364.4
     - 1,551
   * - cD
     - branches of at most 5 sinks
     - 352.3 to 419.9, mean 380.2
     - 2,343
   * - n1
     - clk and aclk nets that feed only tree cells at twice the width and spacing on M2 to M7
     - 307.1 to 337.7, mean 321.5
     - 519

Grouping the gates more closely or splitting the branches further made each tree deeper, and the
balancing then raised every leaf. A first attempt at 12 gates to a group within 150 um stopped the
tree builder on an assertion (``cts::SinkClustering::findBestMatching``, signal 6). A probe on run
21's ``cts.odb`` showed that the placement estimate and the global routing estimate both move with a
per-net rule: with the rule on 1,072 upper nets, global routing gave 303.9 to 341.9 ps against 338.8
to 379.6 ps and no overflow. Runs 23 and 24 later showed that the estimates follow the rule's widths
on M2 and M3, which the trials doubled as well, and not those on the clock layers, so the trials'
gains at the tree step and at global routing are not gains of the routed clock nets (run 24's
record). Trial n1 therefore applies the rule in the tree step, right after the
builder and after each later buffer insertion, so that the leaf and aclk balancing see it. The
commit keeps M2 and M3 at their own width under the rule, for the pin access, since the clock nets
are routed on M4 to M7; n1 and k1 had them doubled as well.

Trials of the pass key
----------------------

- Removing every buffer of the netlist before placement (a call that passed the list wrongly) and
  letting ``repair_design`` buffer the nets again left the placement repair at -293.1 ps against
  -19.7 ps. Synthesis's buffering stays elsewhere.
- pA: only the broadcast's 471 buffers removed, ``repair_design`` rebuilding them. The tags group at
  the tree step's placement estimate (ideal clocks) came to -42.0 ps against -20.6 ps, its worst paths
  no longer key paths. Stopped there.
- k1: the broadcast's buffers removed, each key register with 8 loads or more (34 of 38) copied three
  times after a first placement, one register for each quarter of its loads split by position, the
  inverters between them copied along, placement run again; with n1's tree.

.. list-table:: Worst setup slack at SS by stage and group (ps); run 19 in brackets
   :header-rows: 1

   * - stage
     - tags
     - clk
     - aclk
     - crossbar
   * - n1, after setup and hold repair
     - -7.8 (-14.8)
     - -31.9 (-33.3)
     - +14.9 (-4.1)
     - +202.1 (+213.7)
   * - n1, global routing, overflow 0 (0)
     - -28.4 (-44.9)
     - -61.2 (-69.2)
     - +5.5 (-15.0)
     - +196.4 (+202.0)
   * - k1, after setup and hold repair
     - +2.7
     - -16.8
     - +53.2
     - +160.6
   * - k1, global routing, overflow 0
     - -22.0
     - -51.1
     - +40.2
     - +160.5

In k1 at global routing the worst path from a key register has +41.5 ps (n1: -21.5 ps, still the
group's worst), and the group's worst paths end on ``list_slot``, ``round_robin_mask`` and bank 4's
address register. clk hold at FF reads -0.4 ps in k1 and -5.0 ps in n1 (run 19: -5.8 ps); the hold
repair added 3,044 and 3,595 buffers (run 19: 4,534). In k1 the registers arrive at 292.6 to 326.0 ps
on the estimate and 102 copies bring the registers of clk to 8,546.

What was not checked
--------------------

No trial was routed in detail or extracted, so the loss from global routing to extraction with the
rule and the copies is not known, nor hold at FF on extracted wires. The trials move global
placement, so the group figures carry that placement's scatter as well as the change; the crossbar's
lower figure in k1 is read as such. The pin access of the wide clock nets is left to detailed
routing. Run 23 is the clean run of both changes.
