.. ===========================================================================
.. sizing.rst : roads per tile from the cell count
.. ===========================================================================

========================================
Runs T2 and A3 to A5: Sizing at 25 Roads
========================================

The first placement gave 16,748 cells a tile at 24 roads, 7% under the
planned 18,000. The tile was also synthesized with 80 ps of setup margin
from here on, because synthesis spends all remaining slack on area and an
estimate with wire load left the road loop 24 ps short. Trial synthesis of
the tile with that margin gave the counts below, and placement had added
about 7% to the synthesized count in run T1.

=====  =================  ========================
Roads  Synthesized cells  Placed cells, estimated
=====  =================  ========================
24     15,702             16,850
25     16,719             17,940
26     17,130             18,380
=====  =================  ========================

25 roads come nearest 18,000 placed cells, so ``ROADS_PER_TILE`` was set to
25. Run T2 placed the tile at 17,937 cells and +27.7 ps. The whole block
then holds 16 x 17,937 + 47,854 = 334,846 placed cells (run A5), 5% over
the planned 320,000, and the specification's sizes are given at 25 roads.

Run A3 placed the top at +20.9 ps with the corrected plane relay. Run A4
added the narrower phi window and placed at +34.4 ps. The top's regions
had been sized only upward from the first estimates and read 57.7% at the
floorplan. Run A5 lets them shrink to the target and reads 61.5% at the
floorplan (63.5% of the cells inside the regions after placement, with
1,947 um2 of repeaters and row registers in the channels) and +37.8 ps.

=====================  ==========  ==========  ==========
Figure                 A3          A4          A5
=====================  ==========  ==========  ==========
Die (um)               473 x 247   473 x 247   470 x 245
Floorplan utilization  57.6%       57.7%       61.5%
Placed cells           47,841      47,877      47,854
SLVT share             13.7%       13.3%       15.6%
WNS (ps)               +20.9       +34.4       +37.8
=====================  ==========  ==========  ==========

Not checked in these runs: hold, the FF corner, clock trees and routing.
The placement figures use ideal clocks and the placer's wire estimate.
