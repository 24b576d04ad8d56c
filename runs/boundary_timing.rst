.. ===========================================================================
.. boundary_timing.rst : whole boundary nets and the views' accuracy
.. ===========================================================================

==================================================
Runs A12 and A13: Boundary Timing for Release 1.1
==================================================

1 Summary
=========

Release 1.0 listed the top's timing view as optimistic by up to 18.4 ps
against flat timing, and said that flat timing gave a tile output's driver
only the tile's part of its net. Both findings came from the comparison
and not from the layout. The views now carry the scan arcs, flat timing
reads one SPEF in which every boundary net is one network, and all parts
of the comparison are timed under the top's stand-alone SDC. No port group
of the top's view and no instance of the tile's view is optimistic by more
than 0.3 ps at SS or FF, in either mode. The tile layout is unchanged; the
top was rebuilt, because its synthesis and layout read the tile's view and
its constraints gained one derate (section 5).

The figures below come from ``make flat-timing`` and ``make
view-accuracy`` on the work tree of commit 7c842cd, whose layouts are
those of runs T6 and A13. The comparisons before the change were rerun on
the same layouts with the earlier reading of the SPEF files, unless a row
says otherwise.

2 Boundary nets
===============

``checks/stitch_spef.py`` joins the top's and the tile's SPEF into one
flat SPEF, and flat timing checks that each of the 2,651 nets through a
tile pin carries the capacitance of both parts (worst error 0.0005%). A
flat SPEF written from a tile SPEF whose ``core_clk`` net had its ground
capacitors removed failed the check on the 8 clock nets that feed two
tiles each (``clknet_leaf_0_core_clk``: 1.2481 fF annotated, 1.5760 fF in
its parts), and the run exited with 1.

Flat timing of release 1.0 read the top's SPEF and then the tile's with
``-path`` for each instance. In this timer the second reading adds the
tile's port net to the network of the net above it, so that reading was
already whole, and its slacks equal those of the flat SPEF to 0.1 ps. The
view-accuracy flat part read the top's SPEF a third time, after the SDC.
That reading replaced the joined networks, left 2,516 loaded drivers
without parasitics on the layout of A11 and put every tile output's net at 0 fF. The worst tile
boundary slacks over the 16 instances are listed below, in ps.

====================  ======  ============  ============  ============
Boundary, check       Corner  Top read      Top, then     Flat SPEF
                              again (1.0    tiles (1.0
                              views)        flat timing)
====================  ======  ============  ============  ============
inputs, setup         SS      107.2         93.1          93.1
inputs, hold          SS      124.7         125.0         125.0
outputs, setup        SS      117.8         86.8          86.8
outputs, hold         SS      50.7          96.5          96.5
inputs, setup         FF      393.9         353.9         353.9
inputs, hold          FF      49.1          49.5          49.5
outputs, setup        FF      351.8         340.5         340.5
outputs, hold         FF      23.6          50.6          50.6
====================  ======  ============  ============  ============

The road loops stay at +51.7 ps at SS and +352.1 ps at FF in every
instance.

3 Optimism of the top's view
============================

The top's view was 18.4 ps optimistic at SS and 14.6 ps at FF on setup of
the hit lanes and the core reset. The model and the flat path were set
side by side for ``hit_strip[101]``:

=========================================  ==============  ==============
Term at SS, layout of A11 (ps)             View            Flat
=========================================  ==============  ==============
input delay (290 ps after the reference)   804.8           823.4
setup arc, or data less clock plus setup   -205.7          -205.9
slack                                      112.7           94.3
=========================================  ==============  ==============

The arcs agree within 0.2 ps, so the model carries the derates of the
internal clock path, and the input slew that it assumes without a driving
cell is covered by its table over the pin's transition. The timer gives no
reconvergence credit to a path from an input delay with a reference pin
(0.00 ps in the flat report), and the model has none to give, so that
term does not differ either. The difference is the reference. The flat
design ran the project's SDC, whose helper takes the mean clock arrival
over every register, and with the tiles' registers counted it named
``u_tile_8/u_rank.key_q[112]``, whose late arrival is 533.4 ps at SS. The
top's own sign-off and its stand-alone SDC see the tile only as its view
and take a top register at 514.8 ps. The 18.6 ps between them (14.7 ps at
FF, ``u_tile_5/u_rank.key_q[49]``) is the optimism reported. The
AXI4-Lite inputs agreed because no tile register is clocked by
``ctrl_clk``. Every part of the comparison now reads the top's stand-alone
SDC, whose delays hold the top's reference, and flat timing does the same.

The 13.0 ps on scan hold at FF had a second cause. Both views were written
in the functional mode, where ``scan_in`` is a false path, so neither had
an arc at a scan input, and the top's scan group was compared on its
outputs alone. The views now leave ``scan_en`` free and keep the scan
arcs. In the shift mode the flat part also leaves ``scan_en`` free,
because the timer passes no clock edge through a clock gate whose test
enable is held at 1 (without it, the chain registers behind the gates were
not timed, and the scan outputs read 142.7 ps pessimistic).

4 Pessimism of the top's view
=============================

The segment output was 83.9 ps pessimistic on setup at SS. Of that, 65.2
ps came from the stand-alone SDC, which folded the reference register's
early arrival (449.7 ps) into the output's ``-max`` delay where the timer
takes the late one (514.8 ps), and 18.6 ps from the reference above. The
SDC now folds the arrival as the timer applies it, and the top's port
slacks under it equal those under the project's SDC within 1.0 ps at SS.

One group stays over 10 ps. The AXI4-Lite inputs are 12.0 ps pessimistic
on hold at SS (2.9 ps at FF). The view is written by the layout tool's
timer. For the ``AO32x1`` behind ``s_axi_wdata[2]`` it takes 26.4 ps from
``A2`` falling, at the same input slew (44 ps) and load (0.50 fF) as the
sign-off timer, which takes 41.5 ps. With the ideal slew at the port, the
view's hold at that pin is 15.5 ps above flat timing. The integration
notes give the flat figure for the chip to use.

5 The tile's view by instance
=============================

Against stitched flat timing, the tile's view was within 1.7 ps of every
instance in the functional mode. In the shift mode, with the new scan
arcs, it was 2.6 ps optimistic on hold at ``scan_out[1]`` of ``u_tile_10``
at SS, the only item over the 2 ps limit::

    FAIL: optimistic view, tile shift output hold at SS: u_tile_10 2.6 ps

That pin drives 22.9 fF of the top's wire with a slew of 144 ps. The view
gives its driver from a table with load points at 5.76 and 23.04 fF only,
and put the tile pin 3.5 ps later than flat timing (668.4 against 664.9
ps). The error is 0.6% of the clock-to-output arc. The top's constraints
now give the tile instances an early derate of 0.94 in place of 0.95,
which takes 1% of that arc (4.3 ps at SS) off on hold and touches nothing
else of the view. The flat design keeps the plain derates, because there
the derate names hierarchical instances, which the timer leaves alone (the
slacks of ``u_tile_10`` did not move when it was set). After the rebuild,
the instance that errs most to the optimistic side is 0.2 ps optimistic,
and the tile outputs are at most 4.3 ps pessimistic on hold.

6 View accuracy before and after
================================

The table gives the view's slack less the flat slack in ps, the worst
over all instances for the tile rows. Before are the figures of release
1.0 (layouts of T4 and A10), after those of the final layouts.

====================  ======  ==========  ==========  ==========  ==========
Group                 Check   SS before   SS after    FF before   FF after
====================  ======  ==========  ==========  ==========  ==========
hit lanes, strobe     setup   +18.4       -0.2        +14.6       -0.2
hit lanes, strobe     hold    -15.5       +0.3        -12.5       -0.2
segment output        setup   -83.9       -0.3        -48.6       -0.2
segment output        hold    -50.1       -0.3        -21.2       -0.1
AXI4-Lite inputs      setup   -0.5        -0.9        -0.4        -0.6
AXI4-Lite inputs      hold    -12.0       -12.0       -4.3        -2.9
AXI4-Lite outputs     setup   (with       -0.2        (with       -0.4
AXI4-Lite outputs     hold    inputs)     -0.2        inputs)     -0.1
resets                setup   +18.4       -0.4        +14.5       -0.3
resets                hold    -15.6       +0.3        -12.3       0.0
scan inputs           setup   -104.2      -0.8        -77.7       -1.4
scan inputs           hold    -15.6       0.0         +13.0       +0.1
scan outputs          setup   (with       -1.6        (with       -1.0
scan outputs          hold    inputs)     -0.1        inputs)     +0.2
tile inputs           setup   -31.7       0.0         -14.7       0.0
tile inputs           hold    +0.3        -0.1        +0.3        0.0
tile outputs          setup   -32.5       -0.6        -22.6       -0.1
tile outputs          hold    +51.4       -3.6        +29.4       -1.6
tile scan pins        all     (none)      -4.3 to 0   (none)      -2.2 to 0
====================  ======  ==========  ==========  ==========  ==========

Instance by instance, release 1.0 found the tile's view 39.3 ps optimistic
on input hold (``u_tile_10``) and 88.2 ps on output hold (``u_tile_8``) at
SS. After the change the most optimistic instance is 0.2 ps, and the most
optimistic port group of the top 0.3 ps.

7 Not checked
=============

The views were compared at SS and FF, not at TT. Neither timer models
crosstalk. The margin of section 5 was measured on these layouts; a new
layout is judged again by ``make view-accuracy``, which ``make signoff``
runs. Flat timing was not tried on the estimated parasitics of placed
layouts, and now needs the routed layouts of both levels.
