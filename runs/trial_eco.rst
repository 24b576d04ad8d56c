.. ===========================================================================
.. trial_eco.rst : trial metal-only change on one spare cluster a level
.. ===========================================================================

=============================================
Trial Metal-Only Change on the Spare Clusters
=============================================

1 Summary
=========

Release 1.4 places spare-cell clusters at both levels. The trial wires one
cluster of each level to nearby function nets on a copy of the routed
layout, in metal and vias alone, to show that a later functional change
can be made that way. Both levels passed sign-off's frozen check with
base_layers kept, and the held clock nets came out with every shape in its
place.

The layouts were built by ``make all THREADS=4`` at commit f270f1d (main's
spare clusters merged), and the trial ran as ``make trial`` on them. The
stages are ``flow/trial_nets.tcl`` (net choice), ``flow/metal_eco.tcl``
(route and hold) and ``flow/held_wiring.tcl`` (comparison of the held
wiring).

2 Wiring
========

Each spare's first input takes the output of the spare before it, in the
order nand2, nor2, inv, aoi22, oai22, xor2, buf and sdfh, and the second
flop's QN closes the chain at the first NAND. Every output pin is so
routed, and the chain closes through the flops. A flop's CLK goes to the
nearest register leaf, its SE stays on the tie net, and every other input
takes the nearest function net with one driving cell and up to eight
loads. Clock nets, the scan enable and its buffer tree, the trunk, tie
nets and nets on ports or macros are never taken.

The nets of the two clusters are listed below. The full tables are
``build/trial/LEVEL/nets.txt``.

=======  =======  ========  =====================================  =============================
Level    Cluster  New nets  Function nets                          Clock leaves
=======  =======  ========  =====================================  =============================
tile     r3c2     12        13, all within 1.1 um of the pin       ``clknet_leaf_6__03204_``
                            (``_10312_``, ``_10303_`` and others)  (both flops)
top      hub04    12        13, all within 0.8 um of the pin,      ``clknet_leaf_91_core_clk``,
                            12 of them in ``u_mapper``             ``clknet_leaf_94_core_clk``
=======  =======  ========  =====================================  =============================

The changed nets were 27 in the tile and 28 at the top (new nets, function
nets, leaves and the tie net). The router left no marker and no unrouted
net, and the wiring trace found no fault, on either level.

3 Held nets
===========

The router moves wires that are in its way, clock trunks too, even with
wire type FIXED. The stage therefore makes each held net special for the
route, with every shape of its wire as a special wire, and gives the net
its own wire back afterwards. The held nets' shapes in the routed DEF and
in the trial's DEF are compared as written, and the results are listed
below.

=======  ====================  ====  =============  ============  ========
Level    Held nets             Nets  Shapes before  Shapes after  Changed
=======  ====================  ====  =============  ============  ========
tile     ``core_clk``          1     10             10            none
top      ``core_trunk_*``      12    459            459           none
=======  ====================  ====  =============  ============  ========

On the release layout the top's trunk also stayed in place without the
hold for clusters hub04, hub05 and hub06, so the hold was proven on a
scratch copy of the routed top of commit 204a824. A test cluster of 12
spares and a tie cell was put there in place of fillers beside
``core_trunk_2_1``, with its tie net routed. Without the hold, the trial's
edits replaced 9 shapes of ``core_trunk_2_1_out`` by 10 others (M3 to M6 at
its pin, the start of its 88 um M6 branch included). With the hold, all
430 trunk shapes stayed in place.

At the top, the router also rerouted 67 nets that the trial did not
touch, around the notch's inner corner (x 298 to 333 um, y 69 to 101 um).
Among them are a core leaf (``clknet_leaf_4_core_clk``) and a gated clock
(``u_merge._02002_``). They lie along ``clknet_leaf_94_core_clk``, whose
whole wire is routed again because it gains a spare flop. A run of the
stage with no edits changed no net. The tile's trial rerouted its changed
nets alone.

4 Sign-off
==========

Each level's frozen check ran with its own configuration
(``signoff/mmtp_tile_trial.toml``, ``signoff/mmtp_trial.toml``). The items
kept are base_layers, placement, ports, pins, pin_order and outline. Its
verdict lines were:

.. code-block:: text

   mmtp_tile  PASS  frozen       6 of 6 items passed, 53 s
   mmtp       PASS  frozen       6 of 6 items passed, 158 s

Both runs ended with SIGNOFF PARTIAL, as every run with ``--only`` does.
Its figures are listed below.

=======  ===========  =============  =============  ===========  =============
Level    Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
=======  ===========  =============  =============  ===========  =============
tile     0            0              0              0            27
top      0            0              0              0            95
=======  ===========  =============  =============  ===========  =============

Logic, netlist and clock_tree are left out, because the trial changes the
spares' inputs. In a separate frozen run on the trial tile they failed on
the spare cells alone (the two flops in logic and clock_tree, the 12
spares in netlist).

5 Run times
===========

The times of one run on this machine, with 4 threads, are listed below.
``make all`` from placement to GDS took 26 min 10 s for both levels.

==============================================  ==========  ==========
Step                                            Tile        Top
==============================================  ==========  ==========
net choice                                      0.2 s       0.6 s
route and hold                                  1.4 s       10.8 s
detailed route within it                        1 s         8 s
held wiring, both DEFs                          0.4 s       0.9 s
sign-off's frozen check                         53 s        158 s
``make trial-tile``, ``make trial-top``         58 s        2 min 56 s
==============================================  ==========  ==========

The layout steps were timed again on their own, with the same edits, after
the make run. In that run the top's route and hold had taken 12 s. A later
``make trial`` of both levels, after the scripts were tidied, wrote the
same two DEFs byte for byte, gave the same verdicts and took 4 min 8 s
(the top's frozen check 169 s).

6 What was not checked
======================

The trial layouts were not timed, extracted or put through sign-off's DRC,
LVS or antenna checks, and ``checks/spare_check.tcl`` was not run on them.
The held nets keep their non-default rule in the database, but during the
route they are special wires, which the router keeps at the default
spacing from new wires. The router's check found no marker afterwards, and
whether it judges that rule's spacing was not tried.

7 Release run
=============

The release run of release 1.4 (``make signoff RELEASE=1`` on a clean clone
of commit fadbcdc) ran the trial on run G4's layouts, with the same
clusters. Its lines were:

.. code-block:: text

   mmtp_tile  PASS  frozen       6 of 6 items passed, 40 s
   mmtp       PASS  frozen       6 of 6 items passed, 128 s
   mmtp       metal ECO: 27 nets routed, no marker
   mmtp       held wiring UNCHANGED: 12 nets, 454 shapes, 0 gone, 0 new
   mmtp_tile  metal ECO: 27 nets routed, no marker
   mmtp_tile  held wiring UNCHANGED: 1 nets, 20 shapes, 0 gone, 0 new
