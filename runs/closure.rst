.. ===========================================================================
.. closure.rst : rebuilt layouts with three tile chains, and their sign-off
.. ===========================================================================

==========================================================
Runs T4 and A9 to A10: Closure of the Rebuilt Layouts
==========================================================

1 Changes and trials
====================

Both levels were rebuilt with three scan chains a tile (commit 83f9409),
and the flow gained its gates. The trial layouts below were built in a
scratch copy of the work tree on eight threads and are not committed as
such; their fixes are in commits 718e453 and 5d747a4. The figures are the
flow's own final reports (setup at SS, hold at FF, the project's clock
report at the registers).

=====================================  ========  ========  ========  ========  ========  ========
Figure                                 Before    W1        W4        W5        W6        A10
=====================================  ========  ========  ========  ========  ========  ========
Tile die width (um)                    80.136    79.92     79.92     79.92     79.92     79.92
Router markers, top                    254       127       0         0         0         0
Sign-off routing markers, top          --        --        --        17 (A9)   0         0
Core skew at registers, SS (ps)        54.7      26.8      40.9      15.9      --        29.7
Control tree minus core, SS (ps)       +13.9     -2.5      +2.7      -0.4      --        -1.0
Control tree minus core, FF (ps)       -9.3      -1.7      +1.6      -2.9      --        -1.8
Setup slack, SS (ps)                   +16.2     +17.7     +18.7     +16.2     +27.3     +25.1
Hold slack, FF (ps)                    +6.4      +9.5      +8.3      +8.4      +9.2      +11.3
SLVT share of the top's cells          23.9%     31.1%     26.7%     26.7%     --        25.0%
=====================================  ========  ========  ========  ========  ========  ========

Before is the first rebuild with three chains on the old flow. W1 held the
tile's core at its outline at freeze, set the notch blockage back one track
pitch, sized the SRAM clock buffers and mixed the control chain; W4 set the
blockage back two pitches and unhooked chain cells by hand; W5 added the
evening-out of the routed trees; W6 replaced the set-back by pockets in
front of the pins. Trials W2 and W3 stopped in the ECO stage, when the
repair command refused to remove a delay cell under dont_touch (RSZ-0097)
and when a load of the removed cell was itself under dont_touch.

2 Tile outline
==============

Sized from the netlist, the tile's core grew by four sites (80.136 um wide,
4,240.8 um2), because the three-chain netlist has 3.2 um2 more cell area,
and broke the locked goal of 4,230 um2. The floorplan now holds the core at
its outline at freeze (1,440 sites by 188 rows), which the netlist fills
to 70.1%.

3 Router markers at the notch
=============================

The floorplan blocks the notch on every layer. Each of the 127 hit pins on
the notch's inner edges abutted that blockage, and the router's check read
a short and an end-of-line fault at each (254 markers):

::

    violation type: Short
        srcs: net:hit_valid[0] obstruction:
        bbox = (306.1790, 4.8000) - (306.1810, 4.8240) on Layer M4

Set back one track pitch on M4 and M5, the blockage still counted as wide
metal, which needs 72 nm, and each pin gave a spacing marker (127). Set
back two pitches, the router's check read 0, but the router then ran wires
of the hit lanes up to 44 nm from the notch edge, and sign-off's routing
check, which blocks the notch from its edge, failed run A9 on 17 markers:

::

    fail rules/Metal_Spacing/M4: 15 ... hit_strip[10] and obstruction ... at 305.618 22.332 um
    fail rules/Lef58EolKeepOut/M4: 1 ... net5967 and obstruction ... at 305.621 97.740 um
    fail rules/Metal_Spacing/M5: 1 ... net5967 and obstruction ... at 305.616 97.728 um

The blockage now starts at the edge again, with a pocket in front of each
pin only, two pitches deep and 72 nm wider than the pin on each side. Both
checks read 0 on W6 and A10.

4 Clock trees
=============

The top's core skew of 54.7 ps at SS came from two causes. The latest sink
was an SRAM hung on a copy of the nearest leaf buffer, a BUFx4, which its
clock pin left 24 ps behind the latest register. Each SRAM buffer is now
sized by trial to land within 8 ps of its neighbouring registers. The
second cause is the routing of the trees: they are sized on M5's wire
values but routed on M6 and M7 around the power straps, and the registers'
arrivals spread in routing (W4: 40.9 ps at SS). The ECO stage now evens out
the routed trees to the skew bound before the control chain is set (W5:
15.9 ps). On A10 the evening-out gained less, and 29.7 ps remain at SS, of
which the latest 5% of the registers are the broadcast, mapper and relay
registers that drive the tiles, whose own registers arrive later than the
top's. Sign-off's port-register skew is 18.9 ps at SS against 36.7 ps.

The control chain of 17 BUFx2 RVT cells left the control tree 13.9 ps
late at SS and 9.3 ps early at FF, because the chain's delay scales more
from FF to SS than the core tree's. It now mixes RVT and SLVT BUFx2 cells,
planned from their measured delays at both corners, and the routed chain
is set once from extracted wires. The ECO stage routes every changed net
before it extracts again, so extraction no longer takes open nets.

5 Sign-off
==========

The tile's whole run T4 (layout of commit 718e453) and the top's whole run
A10 (layout of commit 5d747a4) passed with SIGNOFF PASS and were recorded
with ``--record``. A9, the top of commit 718e453, failed routing only (the
markers of section 3), with setup +23.8 ps and hold +7.8 ps. The console
outputs are in ``runs/signoff/``.

===========================  ======================  ======================
Figure (sign-off)            T4                      A10
===========================  ======================  ======================
Setup slack, SS              +47.2 ps (T3 +28.6)     +25.5 ps (A8 +24.5)
Hold slack, FF               +13.9 ps (T3 +11.8)     +10.3 ps (A8 +9.6)
Port-register skew, SS       4.2 ps                  18.9 ps core, 1.8 ps
                                                     control
Die area (goal)              4,229.4 um2 (4,230)     115,176 um2 (115,180)
Power (workload, TT)         4.63 mW                 132.0 mW
Static drop                  0.33% (limit 1%)        1.76% (limit 2%)
DRC                          0 judged markers        0 judged markers
Coverage                     100% lines, branches    100% lines, branches
Mutants                      29 of 30, control 19    29 of 30, control 18
                             of 20                   of 20
===========================  ======================  ======================

The top's hold figure in A9 sat 0.6 ps under the flow's own on a scan
path between neighbouring flops, so the top's repairs keep 11 ps of hold
in hand (8 ps before). The tile's repairs keep 25 ps of setup and 12 ps of
hold. Sign-off's DRC ran on a sample of windows (36 of 48 at the tile, 235
of 1,175 at the top). The SRAMs' timing and power rest on their
typical-only view and are estimates. The benches of T4 and A10 were the
testbench of the day while its run time was being cut; the final bench is
that of commit e64ca47.
