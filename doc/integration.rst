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
are given in section 6.

============  ===========  ======================================
Pin           Period       Source
============  ===========  ======================================
core_clk      733.8 ps     the chip's clock generator
ctrl_clk      1467.6 ps    core_clk divided by two
============  ===========  ======================================

2 Port timing
=============

2.1 Clock insertion
-------------------

Every port budget counts from the mean clock arrival at the block's port
registers, not from its clock pins. A register of the chip that drives or
receives one of these ports must therefore see its clock edge at the same
time as the port registers, that is, the insertion delay below after the
edge at this block's pin. Any difference between the two arrivals is taken
from the port budget.

The insertion delays of both clocks are listed below: the mean arrival at
the block's registers after the edge at its clock pin, midway between early
and late, from the final layout's clock report (run A8 of the runs record,
layout of commit ba35419). The port registers lie within the spread given of
that mean; the limit on the spread is 5% of the period or 30 ps, whichever
is larger (36.7 ps for core_clk, 73.4 ps for ctrl_clk).

=====================  =============================  =============================
Corner                 core_clk insertion (spread)    ctrl_clk insertion (spread)
=====================  =============================  =============================
SS 0.63 V 100 C        512.2 ps (14.8 ps)             550.4 ps (1.4 ps)
TT                     361.0 ps (14.6 ps)             376.3 ps (1.3 ps)
FF                     274.4 ps (14.6 ps)             275.5 ps (1.3 ps)
=====================  =============================  =============================

The control tree carries a chain of 18 delay cells at its root. At the
register-bus registers the core tree's arrival is 31.0 ps earlier than the
control tree's at SS and 6.4 ps later at FF. The register-bus crossing paths
absorb that difference: in the flat timing report of the same layout their
worst slacks are +23.1 ps (setup, control to core) and +32.3 ps (hold, core
to control, at FF).

2.2 Port budgets
----------------

The budgets below are the part of the period that the chip may use outside
the block. Each port is driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF,
and the minimum external delay of every port is 0 ps. The part left inside
the block is the period less the budget and 22 ps of setup uncertainty.

=====================================  ==========  ==========  ===========  =========
Ports                                  Clock       Direction   Budget       Inside
=====================================  ==========  ==========  ===========  =========
hit_valid, hit_strip, hit_bc_strobe,   core_clk    input       290 ps       422 ps
hit_bc_id
seg_valid, seg_word                    core_clk    output      400 ps       312 ps
s_axi_*                                ctrl_clk    input       735 ps       711 ps
s_axi_*                                ctrl_clk    output      735 ps       711 ps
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
receivers. At RTL freeze the outline is 469.8 x 245.16 um with a notch of
164.16 x 97.74 um, 99,131 um2 of die (the MMTP Block Specification, section
8.3). The first estimate was about 427 x 222 um with a notch of 150 x 89 um.

The pin sides are listed below.

=========================================  ====================================
Pins                                       Edge
=========================================  ====================================
hit_valid, hit_strip, hit_bc_strobe,       the notch's two inner edges, facing
hit_bc_id                                  the receivers
core_clk, core_rst_n                       the notch's inner corner
seg_valid, seg_word                        west edge
s_axi_*, ctrl_clk, ctrl_rst_n              north edge
scan_en, scan_in, scan_out                 west edge, south of the segment pins
=========================================  ====================================

5 Layers and power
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
the drop is to be checked again. The block's static drop limit is 3% per
rail, shared as 1% inside a tile and 2% for the top's grid. Each SRAM is
taken at 2.0 mW.

The measured figures of the sustained workload (run A8 of the runs record,
at TT) are listed below.

===========================  ============================================
Figure                       Value
===========================  ============================================
Block power                  130.0 mW, of which 101.1 mW in the macros
                             (16 tiles at 4.51 mW, the rest in the SRAMs)
Tile power                   4.51 mW each
Static drop, top grid        1.55% (10.8 mV), both rails within 2%
Static drop, tile            0.26% (1.8 mV), against 1%
===========================  ============================================

6 Scan
======

The block is full scan with 40 chains. Every chain is clocked by one clock
only. Each tile chain holds 1,598 flip-flops, the top's core chains 827
each and the control chain 90.

==========  ==========  =====================================================
Chains      Clock       Location
==========  ==========  =====================================================
0 to 31     core_clk    tiles, chain c of tile t is chain 2t + c
32 to 38    core_clk    the top's core registers
39          ctrl_clk    the top's control registers
==========  ==========  =====================================================

The modes are listed below.

==========  ==========  =====================================================
Mode        scan_en     Clocks
==========  ==========  =====================================================
func        0           core_clk and ctrl_clk at their periods (section 1)
shift       1           core_clk and ctrl_clk at 10 ns
==========  ==========  =====================================================

SRAM chip enable is held low during shift, so scan cannot write the tables,
but their contents are undefined after any scan operation. After scan, the
chip must apply both resets for their minimum lengths and write all 1,280
table entries again before traffic.

7 Hand-off views
================

The views below are produced by ``make all`` in ``build/``. None is
committed.

============  ======================================  ==========================
View          Content                                 Status
============  ======================================  ==========================
GDS           the top with its tiles; the SRAMs are   produced
              empty cells, the kit has no layout
DEF           routed top and tile                     produced
Netlist       gate-level top and tile, routed         produced
SPEF          parasitics of the routed top and tile   produced
Tile LEF      abstract of the routed tile             produced
Tile Liberty  timing model at SS, TT and FF, each     produced
              written in a session of its own
SDC           one file per mode (func, shift)         in ``constraints/``
Top LEF and   abstract and timing model of the top    not produced yet
Liberty
============  ======================================  ==========================
