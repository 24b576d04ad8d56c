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

The insertion delays of both clocks in release 1.1 are listed below: the
mean arrival at the block's registers after the edge at its clock pin,
midway between early and late, from the final layout's clock report (run
A13 of the runs record, layout of commit 7c842cd), and sign-off's mean over
the port registers of the same layout (run A12). The port registers lie within the spread given of the mean;
the limit on the spread is 5% of the period or 30 ps, whichever is larger
(36.7 ps for core_clk, 73.4 ps for ctrl_clk).

=================  ======================  ======================  ======================  ======================
Corner             core_clk, registers     core_clk, port          ctrl_clk, registers     ctrl_clk, port
                                           registers (spread)                              registers (spread)
=================  ======================  ======================  ======================  ======================
SS 0.63 V 100 C    484.1 ps                487.9 ps (9.0 ps)       483.2 ps                480.9 ps (1.4 ps)
TT                 339.0 ps                342.8 ps (9.5 ps)       343.4 ps                342.0 ps (2.0 ps)
FF                 256.3 ps                260.0 ps (11.1 ps)      262.8 ps                262.0 ps (2.3 ps)
=================  ======================  ======================  ======================  ======================

In releases 1.1 and 1.2 each tile added its own tree of 247.3 ps at SS,
175.9 ps at TT and 134.5 ps at FF behind its clock pin (its timing view's
clock-tree path). The control tree carried a chain of 18 delay cells at its
root, 7 BUFx2 RVT and 11 BUFx2 SLVT, whose mix matched the core tree at
both corners. At the register-bus registers the control tree arrived 2.0 ps
before the core tree at SS and 3.6 ps before it at FF.

Release 1.3 builds the clock trees of both levels anew. The core clock
reaches the tile clock pins through a trunk of equal branches, the tile's
own tree is shorter, and the control tree's delay chain is matched to the
new core tree (MMTP Block Specification, section 7). The insertion delays
that the chip must balance to are given in section 11.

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
released in any order and at any time. Apart from the first core edges of
a core reset given below, the control port accepts a transfer only once
both resets have ended, and a master may set VALID in the first cycle after
that. With S the core edge at which ``core_rst_n`` is first sampled low,
the last ``ctrl_clk`` edge that can accept a transfer is S + 2, or S + 1
where S + 2 is not a ``ctrl_clk`` edge. A transfer accepted
there is performed and answered, OKAY for a mapped address, by edge S + 7,
before the register bus takes the reset. The core reset then returns the
registers to their reset values, and a table entry keeps what was written.
Table contents are kept through either reset.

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

The pins of the routed top are listed below, from its DEF (run A13, whose
pins are those of run A10). The table was written by
``checks/pin_table.py``. Positions are the pin centres along their edge,
and each pin is a 24 nm wide shape 96 nm deep into the block.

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
0.70 V) from sign-off's runs T6 and A13 are listed below. Each rail carries
the block's whole current, which flows in at VDD and out at VSS.

===========================  ============================================
Figure                       Value
===========================  ============================================
Block power                  132.2 mW, 189 mA in each rail
Tile power                   4.63 mW each (74.1 mW for the 16 tiles)
SRAMs                        2.0 mW each, an estimate
Static drop, top grid        VDD 1.56% (10.9 mV), VSS 1.61% (11.3 mV),
                             against a share of 2%
Static drop, tile            VDD 0.27% (1.9 mV), VSS 0.33% (2.3 mV),
                             against a share of 1%
Worst sum of both levels     1.94% (VSS), against 3%
===========================  ============================================

7 Scan
======

The block is full scan with 56 chains. Every chain is clocked by one clock
only, and the chains are stitched by location. Each tile chain holds 1,065
or 1,066 flip-flops, the top's core chains 830 or 831 and the control chain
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

SRAM chip enable is held low during shift and while the register bus is in
reset, from the seventh core cycle of a core reset (the MMTP Block
Specification, section 5.2). The registers that delay the reset for the bus
are in the chains, so the first seven edges after ``scan_en`` falls can
still enable an SRAM. After scan, the chip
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
Liberty           timing model of both modes at SS, TT and FF, each
                  written in a session of its own from constraints
                  without driving cells, with ``scan_en`` left free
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

The stand-alone SDCs hold the reference register's clock arrival as the
timer applies a reference pin, late for ``-max`` and early for ``-min``.
Over the tile's views the top's port slacks under them equal those under
the project's SDC within 1.0 ps. The views carry no derate, so the chip's
constraints must derate them as any cell. The top's constraints give the
tile instances an early derate of 0.94 in place of 0.95 (section 8.1), and
the top's view was written with it.

8.1 View accuracy
-----------------

``make view-accuracy`` times the routed top flat, with both netlists and
one SPEF in which every net through a tile pin is a single network, and
compares it with the top's Liberty and with the top over the tile's
Liberty. Every part is timed under the top's stand-alone SDC of its mode
and corner, so the port budgets and their reference arrival are the same
in all three. The worst slacks of the final layout are listed below, the
view's figure less the flat one in ps. A positive difference means the view
is optimistic. The limits are 2 ps of optimism in any group, instance,
check, mode and corner, and 10 ps of pessimism.

====================  ======  ==========  ==========  ==========  ==========
Group                 Check   SS view     SS diff     FF view     FF diff
====================  ======  ==========  ==========  ==========  ==========
hit lanes, strobe     setup   114.7       -0.2        270.9       -0.2
hit lanes, strobe     hold    53.0        +0.3        23.8        -0.2
segment output        setup   95.6        -0.3        201.9       -0.2
segment output        hold    147.4       -0.3        73.7        -0.1
AXI4-Lite inputs      setup   188.4       -0.9        452.0       -0.6
AXI4-Lite inputs      hold    37.8        -12.0       12.4        -2.9
AXI4-Lite outputs     setup   352.9       -0.2        544.5       -0.4
AXI4-Lite outputs     hold    156.4       -0.2        72.0        -0.1
resets                setup   140.6       -0.4        280.4       -0.3
resets                hold    95.9        +0.3        38.5        0.0
scan inputs           setup   6,021.2     -0.8        6,508.3     -1.4
scan inputs           hold    89.2        0.0         28.5        +0.1
scan outputs          setup   5,994.8     -1.6        6,467.6     -1.0
scan outputs          hold    164.2       -0.1        76.7        +0.2
tile inputs           setup   93.1        0.0         353.9       0.0
tile inputs           hold    124.9       -0.1        49.5        0.0
tile outputs          setup   86.2        -0.6        340.4       -0.1
tile outputs          hold    92.9        -3.6        49.0        -1.6
tile scan inputs      setup   6,022.0     0.0         6,509.7     0.0
tile scan inputs      hold    89.2        0.0         28.4        0.0
tile scan outputs     setup   5,995.4     -1.0        6,468.0     -0.6
tile scan outputs     hold    225.2       -4.3        108.7       -2.2
====================  ======  ==========  ==========  ==========  ==========

The tile rows give the worst slack over the 16 instances. Instance by
instance, the tile's view is at most 0.2 ps optimistic (setup at the
inputs of ``u_tile_0`` and ``u_tile_7`` at SS). Without the extra early
derate on the tile instances, its outputs were up to 2.6 ps optimistic on
hold, on ``scan_out[1]`` of ``u_tile_10`` at SS. That pin drives 22.9 fF of
the top's wire, and the view gives its driver from a table with load points
at 5.76 and 23.04 fF only, which puts the output 3.5 ps late. The derate of
0.94 takes 1% of the clock-to-output arc off on hold, which is 4.3 ps at
SS, and the outputs are now 2.2 ps pessimistic at worst.

The AXI4-Lite inputs are 12.0 ps pessimistic on hold at SS. The view is
written by the layout tool's timer, which takes the fastest of the
``AO32x1`` cell's conditional arcs (26.4 ps from ``A2`` falling) where the
sign-off timer takes 41.5 ps, and an ideal slew at the port. On
``s_axi_wdata[2]`` the view's hold is 15.5 ps above flat timing. The chip
may take the flat figure, 49.8 ps, for these inputs at SS. No other group is
pessimistic by more than 4.3 ps. The figures come from ``make
view-accuracy`` on the layouts of runs T7 and A14.

9 What was not checked
======================

The items below were not checked, or only in part.

* Sign-off's DRC runs on a sample of 10 um windows: 36 of the tile's 48 and
  235 of the top's 1,175 in each run. Four further draws of each are
  recorded in ``runs/release.rst``.
* The SRAM has a typical-only timing view and no layout. Timing of paths
  that touch it, its power and the IR drop that follows are estimates.
* The views are judged against flat timing in the sign-off timer, which is
  itself a model of the layout. Crosstalk is timed by neither.
* Sign-off's power comes from a run without cell delays, so glitch power is
  left out.

10 Release 1.2
==============

Release 1.2 adds the field PLANE_OFF of THRESH (MMTP Interface, section
4.3) as a functional ECO on the routed top of release 1.1. The tile, the
outline, the pins and their order do not change. The top's LEF and every
view of the tile stay as they are in release 1.1, and the chip takes new
views of the top only. The views of release 1.2 are listed below.

================  ======================================================
View              Release 1.2
================  ======================================================
Liberty           new, the top in both modes at SS, TT and FF
Netlist           new, both forms of section 8
GDS               new, holding the tile's layout of release 1.1
SPEF              new
SDC               new stand-alone files of the top, one for each mode
                  and corner
LEF               the top's of release 1.1
Tile views        those of release 1.1
================  ======================================================

The ECO's 16 registers are scan flip-flops in the top's core chains
(section 7). Chains 51 to 54 hold 828, 834, 830 and 832 flip-flops in
release 1.2, and the other chains are unchanged.

The ECO's sign-off figures that change for the chip are listed below
(run P4 of the runs record, release 1.2's release run). The clock arrivals
are sign-off's mean arrivals at the registers, which are not the project's
clock report of section 1.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
setup slack, SS                 +24.0 ps        +6.5 ps
hold slack, FF                  +11.3 ps        +10.8 ps
core_clk arrival SS, TT, FF     --              489.1, 343.5,
                                                260.5 ps
block power (TT, workload)      132.2 mW        132.25 mW
static IR drop, worst rail      1.61%           1.61%
==============================  ==============  ==============

Firmware that switches a plane off or back on must change PLANE_OFF and
the thresholds in two THRESH writes, in the order given in the MMTP
Interface, section 4.3.

11 Release 1.3
==============

Release 1.3 lowers the power of both levels on a new layout of each. The
plane-off field of release 1.2 is now part of the RTL, so the top is no
longer an ECO on the routed top of release 1.1, and the tile is laid out
again as well. The function, the registers and the firmware's order of
THRESH writes are those of release 1.2 (MMTP Interface, section 4.3).

Every view of both levels is new. The views of release 1.3 are listed
below.

================  ======================================================
View              Release 1.3
================  ======================================================
Liberty           new, both levels in both modes at SS, TT and FF
Netlist           new, both forms of section 8, for both levels
GDS               new, the top holding the new tile
SPEF              new, for both levels
SDC               new stand-alone files of both levels, one for each mode
                  and corner
LEF               new files of both levels, with release 1.2's size and pins
================  ======================================================

The size and the pin shapes of both LEFs, supply pins included, are those
of release 1.2, so that the chip's floorplan and its wiring to the pins need
no change. The tile's pins are placed from a table written from release
1.2's tile LEF, and the top's outline is held at 469.80 x 245.16 um. ``make
lef-check`` compares each LEF with the table of release 1.2's LEF of the
same level and fails on any difference, the obstructions apart. It passes
on both levels of release 1.3 (305 pin shapes in the tile, 464 at the top).

The 56 scan chains keep their clocks and ports (section 7). They are
stitched anew by location, so their lengths can differ from those of
release 1.2. The floorplan check keeps each at 1,500 flip-flops or fewer.

The clock insertion that the chip balances to changes. The port budgets
count from the mean arrival at the block's port registers (section 2), so
the chip's registers that drive or receive the block's ports must be
balanced to the figures of release 1.3, not to those of section 1. The
top's core tree is shorter than in release 1.1, within the bounds of the
MMTP Block Specification, section 7.4, and the control tree follows it
through its delay chain. The tile's own tree behind its clock pin is
shorter as well.

Release 1.3 adds clock gates on the tile's eight lane position registers
and on the top's plane and threshold registers (25 gates in
``u_control.u_regs``), among the gates listed in the MMTP Block
Specification, section 7.5. Every gate has its test enable on ``scan_en``,
so the gated registers shift in mode shift as before. A gate holds the
clock only in cycles in which a load would not change its register, so no
register value changes for firmware or for the tables.

The insertion delays of release 1.3 are listed below: the mean arrival at
the block's own registers after the edge at its clock pin, midway between
early and late, from the final layout's clock report of run E6 (commit
0393742, release 1.3's layouts), with the tile's own tree behind its clock
pin.

=============================  =========  =========  =========
Clock                          SS (ps)    TT (ps)    FF (ps)
=============================  =========  =========  =========
core_clk, top's registers      352.9      277.3      237.4
ctrl_clk, top's registers      361.7      270.2      218.8
core_clk, tile clock pins      208.5 to   161.0 to   135.6 to
                               215.2      168.0      143.1
core_clk, tile's own tree      150.3      113.5      93.5
=============================  =========  =========  =========

Sign-off's extraction reads the routed top's core tree later than the
layout's own estimate did, more so at FF. The project's clock report gives
the flat spread of core arrival over the tile port registers and the top
registers that face them (``runs/power_recovery.rst``, sections 7 and 8):
23.8 ps at SS and 30.3 ps at FF on run E6, over the plan's bound of 25 ps
at FF (listed in ``signoff/pending``). The chip's budgets for the block's
ports are those of section 2, counted from the mean above.

12 Release 1.4
==============

Release 1.4 lays both levels out again from release 1.3's RTL with spare
cells for metal-only changes (MMTP Block Specification, section 12). The
function, registers, ports, pins, outline, scan chains and clock gates are
those of release 1.3, and both LEFs keep release 1.2's size and pins, so
the chip keeps its floorplan and takes new views of both levels.

The views of release 1.4 are listed below.

================  ======================================================
View              Release 1.4
================  ======================================================
Liberty           new, both levels in both modes at SS, TT and FF
Netlist           new, both forms of section 8, for both levels, with the
                  spare cells (tie cells and unloaded spares) in them
GDS               new, the top holding the new tile
SPEF              new, for both levels
SDC               new stand-alone files of both levels, one for each mode
                  and corner
LEF               new files of both levels, with release 1.2's size and pins
Spare table       new, ``mmtp_tile_spares.csv`` and ``mmtp_spares.csv``:
                  every spare cell with its cell, place, orientation,
                  cluster, region and tie net
================  ======================================================

Each tile holds 20 spare clusters and the top 32, 4,576 spare cells in the
block. They draw no dynamic power on the sustained workload, and their
leakage is part of each level's figure. A spare's inputs are tied low by
its cluster's tie cell and its outputs are open, so the netlists, the
equivalence check and the gate-level simulation see logic that drives
nothing. A later metal-only change keeps every base layer of both levels,
changes M1 to M5 in the tile and M1 to M7 at the top, and holds the core
trunk's wiring.

The clock insertion that the chip balances to changes again. The insertion
delays of release 1.4 are listed below, from the final layouts' clock
figures of run G4, with the tile's own tree behind its clock pin.

=============================  =========  =========  =========
Clock                          SS (ps)    TT (ps)    FF (ps)
=============================  =========  =========  =========
core_clk, top's registers      393.4      306.0      259.8
ctrl_clk, top's registers      397.3      297.5      241.8
core_clk, tile clock pins      213.0 to   164.3 to   138.5 to
                               220.1      168.2      140.7
core_clk, tile's own tree      182.5      138.1      113.8
=============================  =========  =========  =========

The core trunk to the tile clock pins is routed along its plan and held
while the rest of the top is routed, so the tile pins lie within 7.1 ps at
SS and 2.2 ps at FF. The top's own registers spread wider than the bound of
the MMTP Block Specification, section 7.4 (27.2 ps at SS, 26.9 ps at FF),
and the flat spread over the tile port registers and the top registers
that face them is 27.0 ps at SS and 29.0 ps at FF. The four figures are
listed in ``signoff/pending``. The chip's budgets for the block's ports are
those of section 2, counted from the mean above.

13 Release 1.5
==============

Release 1.5 mends three faults of the RTL and lays the top out again. The
tile is release 1.4's, byte for byte. The ports, pins, outline, LEFs of
both levels and the tile's views are those of release 1.4, so the chip
keeps its floorplan and takes new views of the top. The port behaviour that
changes is that of section 3: a transfer that the control port accepts as
a core reset begins is now performed and answered, where before it could
be answered SLVERR. The top's core chains hold six more flip-flops
(section 7).

The views of release 1.5 are listed below.

================  ======================================================
View              Release 1.5
================  ======================================================
Liberty           the tile's of release 1.4, new for the top
Netlist           the tile's of release 1.4, new for the top
GDS               new for the top, holding release 1.4's tile
SPEF              the tile's of release 1.4, new for the top
SDC               new stand-alone files of the top
LEF               release 1.4's files of both levels
Spare table       the tile's of release 1.4, new for the top
================  ======================================================

The insertion delays of release 1.5 are listed below, from the final
layouts' clock figures of run H1, with the tile's own tree behind its clock
pin.

=============================  =========  =========  =========
Clock                          SS (ps)    TT (ps)    FF (ps)
=============================  =========  =========  =========
core_clk, top's registers      381.1      294.9      249.2
ctrl_clk, top's registers      394.5      293.3      236.4
core_clk, tile clock pins      209.2 to   164.2 to   138.9 to
                               213.0      167.2      143.1
core_clk, tile's own tree      182.5      138.1      113.8
=============================  =========  =========  =========

The flat spread over the tile port registers and the top registers that
face them is 23.5 ps at SS and 20.7 ps at FF, within the bound of the MMTP
Block Specification, section 7.4. The top's own registers spread 26.9 ps at
SS and 26.0 ps at FF, over that bound, and both figures stand in
``signoff/pending``. The chip's budgets for the block's ports are those of
section 2, counted from the mean above.
