.. ===========================================================================
.. release_1_4.rst : spare cells and the second try at the clock bounds
.. ===========================================================================

===========================================================
Runs G1 to G4: Spare Cells and the Core Clock (Release 1.4)
===========================================================

1 Summary
=========

Release 1.4 lays both levels out again from release 1.3's RTL with spare
clusters in every tile and in the top's hub and west strip (MMTP Block
Specification, section 12), and tries the two core clock bounds that
release 1.3 left open once more. Four runs of both levels were made from
commits of ``main``, each with ``make all`` at 8 threads. Run G4 is release
1.4's layout. Its tile signed off at 3.910 mW, and its top at 118.61 mW,
both with SIGNOFF PASS. The release run on a clean clone of fadbcdc
rebuilt G4's final DEFs byte for byte, passed both sign-offs with the
release bars and every project check but the top's own-logic power
(27.05 mW against 26.38 mW, sections 5 and 6), which stands in
``signoff/pending`` with the four clock misses of section 3.

The core trunk of runs F1 to F4 (record "Routed and Held Core Trunk") and
the trim of the top's skew after routing of runs L1 to L3 (record "Core
Skew Trimmed After Routing") were built on other layouts and joined in run
G4. The trial metal-only change has a record of its own ("Trial
Metal-Only Change on the Spare Clusters").

==========  ========  ==========================================================
Run         Commit    Change
==========  ========  ==========================================================
G1          7e31bf8   spare clusters, 20 a tile and 25 at the top
G2          65bba7d   top grid of 32 clusters, tile tree without BUFx6f, ring at
                      a clock gate's pin opened by a one-site move
G3          (none)    scan enable tree repaired after recovery, with the skew
                      trim; stopped in the recover stage
G4          c30c57e   G3 with the routed and held core trunk
==========  ========  ==========================================================

G3 was built from the work tree while the trim was being merged, and was
stopped once its eco stage had shown the trim on a tree with spares. G4's
tile differs from G2's by one cell, because the recover stage reads the
constraints once more for its new scan enable step.

2 Spare clusters (runs G1 and G2)
=================================

Run G1 placed the clusters of ``flow/spares.tcl`` at both levels and laid
them out with release 1.3's flow otherwise unchanged. Two faults followed.

The placed top failed the spare check's reach item at 15.15 um, at the west
end of the rows between the first two SRAMs (x = 1.08 um, y = 45.50 um).
The grid points of the west strip that fell inside the SRAM column's halo
had moved east of it, 13.7 um from those row ends. Each box of the top's
regions now gains grid rows until every row point of the box lies within
14.8 um of a point after the moves (commit ba5bc39). That gives the west
strip 19 clusters and the top 32.

The tile's sign-off read 4.201 mW against its goal of 4.17 mW (release
1.3: 3.823 mW). The breakdown put the whole rise in the clock network:

.. code-block:: text

   Group                          Cells  Internal mW  Switching mW  Total mW
   clock buffers and inverters      382       0.4620        0.0000    0.4620   (E6: 471, 0.2859)
   clock wires                     449n       0.0000        0.6263    0.6263   (E6: 538n, 0.4394)

The tree builder had taken BUFx6f for 358 of the tile's 368 leaves, where
release 1.3's tree held 215 BUFx4. The same placed tile with its spares
taken out gave yet another mix (BUFx6f 335, BUFx12f 54), so the builder's
choice follows small changes of the placement. Without BUFx6f in its list
the builder took BUFx4 for 305 leaves (commit 936e741), and the tree's
estimated clock power at SS fell from 3.54 to 3.36 mW. The tile of run G2
signed off at 3.898 mW, with its insertion at SS up from 150.3 to 182.5 ps
(bound 210 ps).

Run G2's top route left a ring of wire on ``clknet_leaf_5_core_clk`` (M1),
through two M1 pieces of an ICGx8DC's CLK pin that the pin's M2 bar joins.
A fresh route of the net closed it again and the router's finishing step
did not open it, so the route stage's gate failed. The route stage now
moves the cell at such a ring one free site along its row and routes its
nets again, once (commit 65bba7d). In G2 the gate
``u_merge.g_first[14].u_first_gate.u_icg`` moved one site west, and the
route ended with no marker and no wiring fault.

The top's sign-off of G2 failed its electrical check in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 378 s
         fail slew/func/SS: 5 pins over; worst u_merge.first_q[456]$_DFF_P_/SE 0.3319 ns (at most 0.32)

The eco stage's report showed no slew violation and the recover stage's
did: power recovery sees no limit on the scan enable's tree, which both
modes hold constant. The recover stage now lifts the constant after
recovery and, where that shows a slew or capacitance violation, repairs
the design rules and routes the edits (commit cd64287). G4's final report
shows no violation. G2's sign-off also failed its levels and record
checks, because the tile had been streamed again since its own run.

3 Core clock (runs G3 and G4)
=============================

The tile port registers of G4 lie within 11.3 ps at SS and 7.4 ps at FF in
flat timing, behind the trunk routed along its plan and held through the
route (1,214.1 um routed against 1,210.4 um planned, every held net
identical after the route). The flat spread is set by the top registers
that face the tiles, and the top's skew by its own leaves. The
routed clock repair left the top's registers 39.6 ps apart at SS and
30.6 ps at FF on sign-off's extraction, and the trim took them to 27.6 and
26.7 ps, which is as far as its edits reached in its plan (27.6 ps at SS).
The routed result lay within 0.1 ps of the plan.

.. code-block:: text

   extracted before the trim: SS 39.6 (377.5 to 417.1), FF 30.6 (248.7 to 279.4)
   planned, without allowance: SS 27.6 (384.0 to 411.6), FF 26.7 (248.7 to 275.4)
   extracted after routing: SS 27.6 (384.1 to 411.7), FF 26.7 (248.7 to 275.5)

The bounds and their attempts are listed below. Each stands in
``signoff/pending`` with G4's figure.

=========================  ==========================================  ============
Bound (25 ps)              Attempts, figure                            G4
=========================  ==========================================  ============
top skew at SS             E6 25.9, L3 22.7 (on E6's tree), G3 26.8    27.2 ps
                           (eco stage)
top skew at FF             E6 22.2, L3 22.0, G3 26.3 (eco stage)       26.9 ps
flat spread at SS          E6 23.8, F1 37.6, F4 29.1                   27.0 ps
flat spread at FF          E6 30.3, F1 22.1, F4 23.9, L3 29.7          29.0 ps
=========================  ==========================================  ============

The trim met both skew bounds on release 1.3's tree, whose registers the
routed repair had left 26.3 ps apart at SS. With the spare clusters in
place the trees came out 35 to 40 ps wide before the trim (G3, G4), and the
trim's edits of one level above the leaves do not reach that far. The
trunk's held wiring keeps the tile pins together at both corners, but the
top registers that face the tiles spread over 26 ps, with the merge's slot
and copy leaves latest. A further lever would have to act on the tree
above those leaves, which the trim avoids because rerouted nets there came
back with more resistance (run L2).

4 Worst setup paths of release 1.3's top
========================================

Release 1.3's top (run E6) met setup at SS by +20.8 ps in sign-off, where
run E5, on the same netlist without the channel straps, had +27.1 ps. E5's
top was built again from its commit (1e7302b) with release 1.3's tile, and
its final stage read +26.8 ps, as E5's had. The worst path of E6 ends at
``u_merge.g_trail[1].trail[38]``, and the same endpoint was timed in both
layouts at SS on the flow's extracted parasitics:

================================  ===========  ===========
Part of the path                  E5           E6
================================  ===========  ===========
launch register                   ahead_q[2]   ahead_q[3]
launch clock arrival              367.7 ps     384.4 ps
capture clock arrival             328.8 ps     321.3 ps
trail select (OR2x6, 43 loads)    49.7 fF,     57.9 fF,
                                  80 ps slew   116 ps slew
far load OA332x1 (wire and cell)  132.9 ps     155.1 ps
slack                             +61.6 ps     +20.8 ps
================================  ===========  ===========

Of the 40.8 ps, 24.2 ps are clock: in E6 the launch register hangs on one
of the latest leaves of the hub (``clkbuf_leaf_59_core_clk``, 384 ps), and
the trail registers behind their clock gate come 7.5 ps earlier than in E5.
The rest is the data path, most of it the select net of the trail
multiplexers, which spans the trail registers along the hub's arm and
carried 8.2 fF more in E6. The channel straps of E6 cross the hub's north
arm on M5, where this net runs, but how much of the longer net they caused
was not isolated. E5's own worst path lies in the mapper
(``u_mapper.gain[1][11]`` to ``u_mapper.partial[1][1][12]``, +26.8 ps),
where the merge's path had 61.6 ps in hand. In G4 the top's worst paths in
the flow lie in the mapper again (+25.5 ps, ``u_mapper.partial[*]``).

5 Before and after
==================

The figures of release 1.3 (run E6) and release 1.4 (run G4) are listed
below. Power, setup, hold, drop and cells are sign-off's, clock figures
the clock report's, utilization the placement check's, hold buffers and
SLVT the flow's final reports.

=================================  =====================  =====================
Figure                             E6 (tile / top)        G4 (tile / top)
=================================  =====================  =====================
placed cells                       19,281 / 38,207        19,505 / 38,610
spare cells                        0 / 0                  260 / 416
utilization at the floorplan       70.1% / 62.1%          70.1% / 62.1%
utilization at placement           72.4% / 59.3%          73.4% / 59.7%
power, TT, workload                3.823 / 115.73 mW      3.910 / 118.61 mW
top's own logic, TT                -- / 25.56 mW          -- / 27.05 mW
setup at SS                        +58.1 / +20.8 ps       +45.9 / +25.7 ps
hold at FF                         +13.7 / +12.0 ps       +13.1 / +12.0 ps
core insertion at SS               150.3 / 352.9 ps       182.5 / 393.4 ps
core skew, SS / FF                 15.0, 13.2 /           12.1, 8.0 /
                                   25.9, 22.2 ps          27.2, 26.9 ps
flat spread, SS / FF               23.8 / 30.3 ps         27.0 / 29.0 ps
trunk length, planned / routed     not measured           1,210.4 / 1,214.1 um
trunk delay SS, planned / routed   not measured           216.5 / 182.6 ps
trunk delay FF, planned / routed   not measured           147.3 / 121.9 ps
hold buffers                       937 / 1,517            926 / 1,507
static drop, worst rail            0.28% / 1.42%          0.34% / 1.58%
SLVT share of cells                12.1% / 25.7%          11.1% / 23.6%
=================================  =====================  =====================

The trunk's planned delay is the estimate on placement with clock wires at
M5's values, and its planned length the plan's geometry.

6 What failed or went unchecked
===============================

* The four clock bounds of section 3 are missed and stand in
  ``signoff/pending``.
* The top's own logic draws 27.05 mW (breakdown of the release run,
  ``runs/signoff/power_breakdown_top_G4.txt``), 7.7% under run B0's
  29.31 mW against release 1.3's 10%. Against E6 its clock buffers draw
  0.42 mW more, its logic 0.49 mW and its repeaters 0.50 mW. No lever was
  tried on it, and it stands in ``signoff/pending``.
* G3 was stopped in its recover stage, and G1's and G2's tops were not
  signed off after their fixes.
* The trunk's double width could not be drawn on M6 and M7, whose widths
  are 0.032 um or 0.16 um and more; the rule is double spacing alone
  (record "Routed and Held Core Trunk").
* The tile's leaf buffer list was chosen from four trial builds of the
  tree on G1's placed tile, on the tree's estimated clock power at SS; the
  sign-off power of the other three was not measured.
