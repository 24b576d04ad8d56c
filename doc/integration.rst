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

The insertion delays of both clocks are listed below.

=====================  =============================  =============================
Corner                 core_clk insertion             ctrl_clk insertion
=====================  =============================  =============================
SS 0.63 V 100 C        pending the clock-tree run     pending the clock-tree run
TT                     pending the clock-tree run     pending the clock-tree run
FF                     pending the clock-tree run     pending the clock-tree run
=====================  =============================  =============================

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
receivers. The first estimate of the outline is about 427 x 222 um with a
notch of 150 x 89 um. The final figures are those of the abstract view.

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

The top's static drop analysis takes the bump positions as its supply
sources, so the chip's VDD and VSS straps must reach the M9 mesh there. The
block's static drop limit is 3% per rail, shared as 1% inside a tile and 2%
for the top's grid. Each SRAM is taken at 2.0 mW. The tiles' power, and so
the block's total, is pending their sustained-workload runs.

6 Scan
======

The block is full scan with 40 chains of at most 1,500 flip-flops each.
Every chain is clocked by one clock only.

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

The views below are produced by the flow. None has been produced yet, and
the Status column names the step that each one waits for.

============  ======================================  ==========================
View          Content                                 Status
============  ======================================  ==========================
GDS           the top with its tiles and SRAMs        pending sign-off
LEF           abstract with the pins of section 4     pending placement and
                                                      routing
Netlist       gate-level top and tile                 pending synthesis and
                                                      routing
Liberty       timing model at SS, TT and FF           pending sign-off timing
SPEF          parasitics of the routed top and tile   pending routing
SDC           one file per mode (func, shift)         pending the constraints
============  ======================================  ==========================
