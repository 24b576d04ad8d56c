.. ===========================================================================
.. integration.rst : MMTP integration rules for the chip
.. ===========================================================================

=============================
Buxton-MMTP Integration Notes
=============================

1 Clocks
========

The MMTP takes both of its clocks from the chip's clock generator.
``ctrl_clk`` is divided by two from ``core_clk``, with rising edges aligned.
The two clock pins of the block must rise within 20 ps of each other at
every corner, because every path between the domains is timed in one core
period with no synchronizer. The constraints add the 20 ps as uncertainty
between the clocks.

The clock pins in mode func are listed below, and the scan shift clocks
are given in section 7.

============  ===========  ======================================
Pin           Period       Source
============  ===========  ======================================
core_clk      733.8 ps     the chip's clock generator
ctrl_clk      1467.6 ps    core_clk divided by two
============  ===========  ======================================

The insertion delays of both clocks are listed below: the mean arrival at
the block's registers after the edge at its clock pin, midway between early
and late, from the final layout's clock report (run A10 of the runs record,
layout of commit 5d747a4), and sign-off's mean over the port registers of
the same run. The port registers lie within the spread given of the mean;
the limit on the spread is 5% of the period or 30 ps, whichever is larger
(36.7 ps for core_clk, 73.4 ps for ctrl_clk).

=================  ======================  ======================  ======================  ======================
Corner             core_clk, registers     core_clk, port          ctrl_clk, registers     ctrl_clk, port
                                           registers (spread)                              registers (spread)
=================  ======================  ======================  ======================  ======================
SS 0.63 V 100 C    482.2 ps                485.5 ps (18.9 ps)      477.5 ps                474.8 ps (1.8 ps)
TT                 337.4 ps                340.7 ps (15.1 ps)      337.5 ps                335.9 ps (2.2 ps)
FF                 255.0 ps                258.5 ps (13.8 ps)      256.7 ps                255.7 ps (2.4 ps)
=================  ======================  ======================  ======================  ======================

Each tile adds its own tree of 247.3 ps at SS, 175.9 ps at TT and 134.5 ps
at FF behind its clock pin (its timing view's clock-tree path). The control
tree carries a chain of 17 delay cells at its root, 8 BUFx2 RVT and 9 BUFx2
SLVT, whose mix matches the core tree at both corners. At the register-bus
registers the control tree arrives 1.0 ps before the core tree at SS and
1.8 ps before it at FF.

2 Port timing
=============

Every port budget counts from the mean clock arrival at the block's port
registers, not from its clock pins. A register of the chip that drives or
receives one of these ports must therefore see its clock edge at the same
time as the port registers, that is, the insertion delay of section 1
after the edge at this block's pin. Any difference between the two
arrivals is taken from the port budget.

The budgets below are the part of the period that the chip may use outside
the block. Each port is driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF,
and the minimum external delay of every port is 0 ps. The part left inside
the block is the period less the budget and 22 ps of setup uncertainty.
The resets and the scan ports in mode func take the budgets of the other
ports of their clock, because the specification states none for them.

=====================================  ==========  ==========  ===========  =========
Ports                                  Clock       Direction   Budget       Inside
=====================================  ==========  ==========  ===========  =========
hit_valid, hit_strip, hit_bc_strobe,   core_clk    input       290 ps       422 ps
hit_bc_id, core_rst_n
seg_valid, seg_word                    core_clk    output      400 ps       312 ps
s_axi_*, ctrl_rst_n                    ctrl_clk    input       735 ps       711 ps
s_axi_*                                ctrl_clk    output      735 ps       711 ps
scan_in, scan_out                      shift       both        3,000 ps     6,978 ps
=====================================  ==========  ==========  ===========  =========

3 Resets
========

Both resets are synchronous and active low. They can be asserted and
released in any order and at any time. The control port accepts a transfer
only once both resets have ended, and a master may set VALID in the first
cycle after that. Table contents are kept through either reset.

The minimum lengths are listed below.

==============  ==========  ========================
Reset           Clock       Minimum length
==============  ==========  ========================
core_rst_n      core_clk    16 cycles
ctrl_rst_n      ctrl_clk    8 cycles
==============  ==========  ========================

4 Outline and pins
==================

The outline is an L with a notch cut from the south-east corner at 35% of
the width and 40% of the height. The notch holds the chip's front-end link
receivers. The outline is 469.8 x 245.16 um with a notch of 164.16 x
97.74 um, 99,131 um2 of die (the MMTP Block Specification, section 8.3).
The notch's inner corner lies at (305.64, 97.74) um. The top's LEF abstract
blocks every layer over the die only and leaves the notch free.

The pins of the routed top are listed below, from its DEF (run A10). The
table was written by ``checks/pin_table.py``. Positions are the pin
centres along their edge, and each pin is a 24 nm wide shape 96 nm deep
into the block.

=================  ======  ===========  =====  ====================
Pins               Dir.    Edge         Layer  Position (um)
=================  ======  ===========  =====  ====================
core_clk           input   notch west   M4     y 95.724
core_rst_n         input   notch north  M5     x 307.644
ctrl_clk           input   north        M5     x 26.076
ctrl_rst_n         input   north        M5     x 26.460
hit_bc_id (12)     input   notch north  M5     x 439.788 to 464.652
hit_bc_strobe      input   notch north  M5     x 437.532
hit_strip (52)     input   notch west   M4     y 6.396 to 92.940
hit_strip (52)     input   notch north  M5     x 313.020 to 435.228
hit_valid (4)      input   notch west   M4     y 4.812 to 72.108
hit_valid (4)      input   notch north  M5     x 310.764 to 405.804
s_axi_araddr (16)  input   north        M5     x 4.188 to 9.948
s_axi_arready      output  north        M5     x 10.332
s_axi_arvalid      input   north        M5     x 10.716
s_axi_awaddr (16)  input   north        M5     x 11.100 to 16.860
s_axi_awready      output  north        M5     x 17.244
s_axi_awvalid      input   north        M5     x 17.628
s_axi_bready       input   north        M5     x 18.012
s_axi_bresp (2)    output  north        M5     x 18.396 to 18.780
s_axi_bvalid       output  north        M5     x 19.164
s_axi_rdata (32)   output  north        M5     x 19.548 to 32.220
s_axi_rready       input   north        M5     x 32.604
s_axi_rresp (2)    output  north        M5     x 32.988 to 33.372
s_axi_rvalid       output  north        M5     x 33.756
s_axi_wdata (32)   input   north        M5     x 34.140 to 46.044
s_axi_wready       output  north        M5     x 46.428
s_axi_wstrb (4)    input   north        M5     x 46.812 to 47.964
s_axi_wvalid       input   north        M5     x 48.348
scan_en            input   west         M4     y 4.524
scan_in (56)       input   west         M4     y 5.532 to 61.308
scan_out (56)      output  west         M4     y 62.316 to 118.092
seg_valid          output  west         M4     y 128.268
seg_word (32)      output  west         M4     y 131.628 to 235.500
=================  ======  ===========  =====  ====================

Lanes 0 to 3 of the hit ports lie on the notch's west edge and lanes 4 to 7
on its north edge, each lane's valid bit ahead of its 13 strip bits. The
supply pins VDD and VSS are the M9 straps.

5 Tables
========

The five tables are SRAMs whose contents are undefined at power-up and
after any scan operation, and kept through either reset. Before traffic,
the chip must load them in the order below.

#. Apply both resets for at least their minimum lengths (section 3).
#. After both resets have ended, write THRESH and the ALIGN, STEREO and
   INVZ registers of each plane that differ from their reset values.
#. Write all 1,280 table entries (tables 0 to 4, entries 0 to 255) with
   strobe 0xF. The order among the entries is free.
#. Read back the entries if the chip wants to check the load.
#. Start the hits.

A table write while hits flow is allowed, and the fit may then use the old
or the new entry for crossings in flight (the MMTP Interface, section 3.2).
The scan shift check runs this order on the routed netlists after a shift
with every flop at 1 and reads back every entry.

6 Layers and power
==================

The use of the metal layers is listed below.

===========  ==============================================================
Layers       Use
===========  ==============================================================
M1 to M5     tile routing, tile supply pins on M5
M1 to M7     the top's signal routing
M8, M9       the top's power mesh for VDD and VSS
M9           connection of the chip's straps at the bump positions
===========  ==============================================================

The M8 and M9 straps are 1.8 um wide on a 12.5 um pitch, VDD and VSS 1.6 um
apart, M9 running north to south. The top's static drop analysis takes the
bumps as its supply sources: 42 bumps a rail on a 50 um grid, rows of VDD
and VSS alternating 25 um apart, the first VDD bump at (10, 10) um and the
first VSS bump at (10, 35) um, each a 16 um pad on its rail's nearest M9
strap. The chip's bump map must give each rail at least this density, or
the drop is to be checked again. The block's static drop limit of 3% per
rail is shared as 1% inside a tile and 2% for the top's grid, because the
drops add. Each SRAM is taken at 2.0 mW.

The figures of the sustained workload (``+test=workload``, at TT and
0.70 V) from sign-off's runs T4 and A10 are listed below. Each rail carries
the block's whole current, which flows in at VDD and out at VSS.

===========================  ============================================
Figure                       Value
===========================  ============================================
Block power                  132.0 mW, 189 mA in each rail
Tile power                   4.63 mW each (74.1 mW for the 16 tiles)
SRAMs                        2.0 mW each, an estimate
Static drop, top grid        VDD 1.63% (11.4 mV), VSS 1.76% (12.3 mV),
                             against a share of 2%
Static drop, tile            VDD 0.27% (1.9 mV), VSS 0.33% (2.3 mV),
                             against a share of 1%
Worst sum of both levels     2.09% (VSS), against 3%
===========================  ============================================

7 Scan
======

The block is full scan with 56 chains. Every chain is clocked by one clock
only, and the chains are stitched by location. Each tile chain holds 1,065
or 1,066 flip-flops, the top's core chains 827 each and the control chain
90. The chains of SDFH flops pass QN on, so a chain inverts at every stage.

==========  ==========  =====================================================
Chains      Clock       Location
==========  ==========  =====================================================
0 to 47     core_clk    tiles, chain c of tile t is chain 3t + c
48 to 54    core_clk    the top's core registers
55          ctrl_clk    the top's control registers
==========  ==========  =====================================================

The modes are listed below.

==========  ==========  =====================================================
Mode        scan_en     Clocks
==========  ==========  =====================================================
func        0           core_clk and ctrl_clk at their periods (section 1)
shift       1           core_clk and ctrl_clk at 10 ns
==========  ==========  =====================================================

SRAM chip enable is held low during shift and while the registered core
reset is asserted. The registered reset is itself in a chain, so the first
edge after ``scan_en`` falls can still enable an SRAM. After scan, the chip
must apply both resets for their minimum lengths and load the tables again
(section 5) before traffic.

8 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff/LEVEL/`` for
the tile (``mmtp_tile``) and the top (``mmtp``), from the routed layouts.
None is committed.

================  ======================================================
View              Content
================  ======================================================
GDS               the routed level; the top holds the tile's layout,
                  and each SRAM is an empty cell, because the kit ships
                  no layout of it
LEF               abstract with size, pins with their layers, supply
                  pins and obstructions by layer; the top's leaves the
                  notch free
Liberty           timing model at SS, TT and FF, each written in a
                  session of its own from constraints without driving
                  cells
Netlist           routed netlist without physical cells, and a second one
                  with every cell and its supply connections
SPEF              the level's parasitics; the kit has one set of
                  extraction rules, so there is one file
SDC               one file for each mode and corner, with the port
                  budgets' references resolved to numbers, so that it
                  reads no other file
================  ======================================================

``checks/handoff_views.py`` checks the set at the end of ``make handoff``:
every view exists and is not empty, the LEF pins, the netlists' ports and
the Liberty pins agree in name and direction, the LEF size equals the die
of the DEF, and each SDC reads no other file. It was seen to fail on a
removed pin, a pin of the wrong direction, a cut Liberty, a wrong LEF
size, an empty SPEF and an SDC that reads another file.

The stand-alone SDCs time output ports a little pessimistically, because a
number cannot carry the clock reconvergence credit between the reference
register and the launching one (up to 10.9 ps at the tile and 63.9 ps at
the top, on hold). The views carry no derate, so the chip's constraints
must derate them as any cell.

8.1 View accuracy
-----------------

``make view-accuracy`` compares the top's Liberty at SS and FF with flat
timing of the routed top for each port group, and the tile's Liberty with
the tile boundary paths of the same flat timing. The worst slacks of the
final layout are listed below, the view's figure less the flat one in ps.
A positive difference means the view is optimistic.

====================  ======  ==========  ==========  ==========  ==========
Group                 Check   SS view     SS diff     FF view     FF diff
====================  ======  ==========  ==========  ==========  ==========
hit lanes, strobe     setup   112.7       +18.4       267.5       +14.6
hit lanes, strobe     hold    75.4        -15.5       26.9        -12.5
segment output        setup   65.2        -83.9       185.3       -48.6
segment output        hold    59.1        -50.1       33.7        -21.2
AXI4-Lite             setup   200.8       -0.5        456.0       -0.4
AXI4-Lite             hold    40.4        -12.0       12.8        -4.3
resets                setup   145.3       +18.4       286.2       +14.5
resets                hold    88.9        -15.6       31.7        -12.3
scan (shift mode)     setup   5,906.9     -104.2      6,427.2     -77.7
scan (shift mode)     hold    102.7       -15.6       46.8        +13.0
tile inputs           setup   71.8        -31.7       370.2       -14.7
tile inputs           hold    116.6       +0.3        44.9        +0.3
tile outputs          setup   74.0        -32.5       337.8       -22.6
tile outputs          hold    105.2       +51.4       54.1        +29.4
====================  ======  ==========  ==========  ==========  ==========

The top's view is optimistic on setup of the hit lanes and the core reset,
by 18.4 ps at SS and 14.6 ps at FF, and on scan hold at FF by 13.0 ps. The
cause was not analysed, so the chip should keep that much of those
budgets in hand. The worst slack over all instances agrees within 0.3 ps
on tile input hold, but instance by instance the tile views are optimistic
on input hold by up to 39.3 ps (``u_tile_10``) and on output hold by up to
88.2 ps (``u_tile_8``). On the output side the flat figure is itself low,
because flat timing gives the driver only the tile's part of its net
(section 9). The figures come from ``make view-accuracy`` on the
layouts of runs T4 and A10.

9 What was not checked
======================

The items below were not checked, or only in part.

* Sign-off's DRC runs on a sample of 10 um windows: 36 of the tile's 48 and
  235 of the top's 1,175 in each run. Four further draws of each are
  recorded in ``runs/release.rst``.
* The SRAM has a typical-only timing view and no layout. Timing of paths
  that touch it, its power and the IR drop that follows are estimates.
* Flat timing reads each tile's SPEF for the tile's part of a boundary net
  only, so the driver of a tile output sees less load than it drives. The
  tile-boundary figures of flat timing are optimistic for setup and
  pessimistic for hold by that part.
* Sign-off's power comes from a run without cell delays, so glitch power is
  left out.
