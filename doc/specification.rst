.. ===========================================================================
.. specification.rst : MMTP block specification
.. ===========================================================================

===============================
Buxton-MMTP Block Specification
===============================

1 Overview
==========

The MMTP is the Micromegas trigger processor for one small-wheel sector. It
is one partition of the sector trigger ASIC, built on ASAP7. Hits from eight
detector planes are turned into local slopes, accumulated in 400 roads spread
over 16 identical road-finder tiles, merged, fitted through five table SRAMs
and sent to the sector logic as one 32-bit segment word per cycle.

The block runs on two related clocks. The core clock (``core_clk``,
1362.7 MHz, 34 cycles per bunch crossing of 40.079 MHz) carries all the
datapath. The control clock (``ctrl_clk``, half the core rate, rising edges
aligned) carries the AXI4-Lite control port.

The design has two levels. The tile ``mmtp_tile`` is hardened once and placed
16 times as ``u_tile_0`` to ``u_tile_15``. The top ``mmtp`` holds everything
else, the five SRAMs and the tiles. The ports and registers are given in the
MMTP Interface document, and the integration rules in the MMTP Integration
Notes.

1.1 Main figures
----------------

The main figures of the block are listed below.

=============================  ===================================
Figure                         Value
=============================  ===================================
Core clock                     1362.7 MHz (733.8 ps)
Control clock                  681.4 MHz (1467.6 ps)
Hit lanes                      8, one per plane, 13-bit strip
Roads                          16 x ``ROADS_PER_TILE`` (400)
Road width                     ceil(8192 / roads) codes (21)
Throughput                     one hit per lane per cycle
Segments per crossing          at most 4
Latency                        at most 40 core cycles (section 3.7)
Table SRAMs                    5 x 256 x 32, single port
Corners                        SS 0.63 V 100 C (setup), FF (hold)
=============================  ===================================

1.2 Sizing parameter
--------------------

``ROADS_PER_TILE`` in ``mmtp_pkg`` sets the size. It is set to 25, the value
whose tile comes nearest the planned 18,000 placed cells (section 8.1), and
its accepted range is 12 to 26. Every other size follows from it, as shown
below for 25.

===================  ===========================================  =======
Quantity             Rule                                         At 25
===================  ===========================================  =======
TOTAL_ROADS          16 x ROADS_PER_TILE                          400
BIN_WIDTH (W)        ceil(8192 / TOTAL_ROADS)                     21
BIN_HALF (H)         floor(W / 2)                                 10
Road centre c(g)     g x W + H                                    g x 21 + 10
Roads held by tile   ROADS_PER_TILE + 2 guard roads               27
SUM_S_BITS (S)       ceil(log2 W) + 3                             8
===================  ===========================================  =======

2 Data formats
==============

2.1 Slope
---------

A slope is an unsigned 13-bit value with 13 fractional bits (0 to 8191
codes). The bin of a slope s is b = floor(s / W), and its offset is
o = s - c(b), which lies in -H to W - 1 - H (-10 to 10 at 25 roads a tile).

2.2 Broadcast lane
------------------

Each of the eight lanes of the broadcast bus carries the fields below. The
bus is 8 x 19 = 152 bits, plus one close flag (``bus_close``).

=========  =====  ===========================================
Field      Bits   Meaning
=========  =====  ===========================================
valid      1      the lane carries a hit in this cycle
road       9      bin b of the hit
offset     9      o, two's complement
=========  =====  ===========================================

2.3 Candidate
-------------

A tile sends each candidate as the record below. A corrected offset
(section 3.3) lies in -(W + H) to 2W - 1 - H, so a U or V sum of two lies
within 4W and its S bits hold it exactly at every accepted size. A
candidate's horizontal sum holds one offset of its own bin and at most
three others, so it lies within 5W, which 9 bits hold up to W = 51.

=========  =====  ===========================================
Field      Bits   Meaning
=========  =====  ===========================================
valid      1      a candidate is present in this slot
road       9      global road index g
mask       8      plane mask, bit p set when plane p has a hit
sum_h      9      signed sum of horizontal offsets (planes 0 to 3)
sum_u      S      signed sum of U offsets (planes 4 and 5)
sum_v      S      signed sum of V offsets (planes 6 and 7)
=========  =====  ===========================================

2.4 Segment word
----------------

The segment word is packed as follows.

=========  ========  =======================================
Field      Bits      Meaning
=========  ========  =======================================
theta      [31:24]   unsigned, from the theta table
phi        [23:18]   unsigned, from the phi table
defl       [17:13]   signed deflection, from the deflection table
road       [12:4]    global road index g
crossing   [3:0]     low four bits of the crossing number
=========  ========  =======================================

3 Operation
===========

3.1 Crossing windows
--------------------

A crossing window opens on a cycle in which ``hit_bc_strobe`` is taken. That
cycle is slot 0 of the window, and the crossing takes ``hit_bc_id`` of that
cycle as its number. The window holds slots 0 to 33 and closes after slot 33
unless a strobe closes it earlier. The rules for a strobe taken in slot k of
an open window are listed below.

===========  ==================================================================
Slot k       Outcome
===========  ==================================================================
no window    a new window opens
1 to 4       the strobe is ignored and IGNORED_STROBES is counted
5 to 33      the window closes, SHORT_CROSSINGS is counted, a new window opens
===========  ==================================================================

A strobe that arrives at slot 34 of a window (the cycle after slot 33) finds
no window open and simply opens the next one, so a regular train of strobes
every 34 cycles gives back-to-back windows with no gap. A hit belongs to the
window that is open in its cycle, including slot 0 of a new window. A valid
lane in a cycle with no open window is dropped, and DROPPED_HITS counts each
such lane. Every window gives one crossing, also when it holds no hit.

From release 1.2, planes can be switched off by the field PLANE_OFF
(section 4.3). While bit p of the field is 1, every hit on lane p is
removed at the ingest, after the hit port register and before the window
logic and the counters see it. A removed hit is counted in neither
DROPPED_HITS nor RANGE_DROPS and reaches no road, so every window holds
what it would hold had the hit never arrived. The crossing strobe and the
other lanes are not affected. The gate adds no pipeline stage, and latency
(section 3.7) and throughput are unchanged. The hits of a window that is
open while the field changes are given in the MMTP Interface, section 4.3.

3.2 Mapper
----------

For a hit with strip address ``s`` on plane p, the mapper computes the
values below, with ALIGN, STEREO and INVZ taken from plane p's registers.

=============  ======================================================
Step           Rule
=============  ======================================================
position       x = s + ALIGN + STEREO (signed, 16 bits)
product        y = x * INVZ (INVZ unsigned 16 bits, product signed)
slope          s' = floor(y / 2^15)
range          a hit with s' < 0 or s' > 8191 is dropped and counted
                 in RANGE_DROPS
bin, offset    b = floor(s' / W), o = s' - c(b)
=============  ======================================================

INVZ = 0x8000 is a gain of exactly one. The mapper keeps the lane order, and
the hits of one cycle stay together in one cycle down to the tiles.

3.3 Roads
---------

Road g (global index, 0 to TOTAL_ROADS - 1) accepts a hit of bin b when b is
g - 1, g or g + 1, with the corrected offset o + (b - g) x W. Each road holds
the state below, which is cleared at the start of each window.

============  =======================================================
State         Rule
============  =======================================================
mask[p]       set by the first accepted hit of plane p
sum_h         sum of corrected offsets of accepted hits on planes 0 to 3
sum_u         the same for planes 4 and 5
sum_v         the same for planes 6 and 7
own           set when an accepted hit on planes 0 to 3 has b = g
============  =======================================================

A hit on plane p is accepted only while mask[p] is clear, so the first hit
per plane wins. Hits of one cycle on different planes are all accepted. The
next cycle's hits see the mask as updated by this cycle's hits. Hits of the
first cycle of a window are accumulated into the cleared state, so
back-to-back windows lose no hit.

3.4 Candidates and duplicate removal
------------------------------------

With nH = popcount(mask[3:0]) and nS = popcount(mask[7:4]), road g is a
candidate when all of the following hold.

* nH >= THR_H and nS >= THR_S (the threshold register fields).
* mask[3:0], mask[5:4] and mask[7:6] are each non-zero.
* own is set.

The non-zero rule gives every average of the fit a divisor, whatever the
thresholds. The outcome of thresholds outside 1 to 4 is given in the MMTP
Interface, section 4.2.

A plane switched off by PLANE_OFF gives no hit to any road, and the field
changes neither the thresholds nor the rules above. The outcome with planes
switched off is also given in the MMTP Interface, section 4.2.

The own rule keeps a road that lies between two tracks from taking both
their hits and replacing them with a segment where no track passed. A road
without a horizontal hit in its own bin is never a candidate.

The rank key of a candidate is compared in this order.

1. The higher hit count popcount(mask).
2. The smaller magnitude of sum_h (the road whose centre lies closest to the
   track).
3. The lower global road index.

The key is a strict order, because road indices differ. A candidate is
dropped when road g - 1 or road g + 1 is a candidate with a higher key. The
rule is applied over the whole sector, across tile boundaries too. Each tile
therefore holds one guard road beyond each end (global indices
tile x ROADS_PER_TILE - 1 and (tile + 1) x ROADS_PER_TILE), accumulated from
the same broadcast by the same rules. Guard roads are compared but never
sent. Road -1 and road TOTAL_ROADS can never be candidates, since no hit has
their own bin.

3.5 Selection and merge
-----------------------

Each tile sends its best two surviving candidates, best first, in two
consecutive slots. The merge collects the 32 slots of a crossing and keeps
the best four candidates by key, in key order. A crossing gives zero to four
segment words, best first, on consecutive cycles. A third survivor in one
tile is not sent, which is the defined limit of a tile.

3.6 Fit
-------

For a candidate with road g, mask m and sums SH, SU and SV, with nH,
nU = popcount(m[5:4]) and nV = popcount(m[7:6]), the fit computes the
values below. All divisions round toward minus infinity (floor), so each
average slope is the true average truncated toward zero.

=====  =====================================================================
Name   Rule
=====  =====================================================================
sH     c(g) + floor(SH / nH)
sS     c(g) + floor((SU x nV + SV x nU) / (2 x nU x nV))
d      floor((SU x nV - SV x nU) / (nU x nV))
p      sH x sS (26 bits, unsigned)
dd     sS - sH (signed)
=====  =====================================================================

The U and V averages keep their fractions until the stereo mean and the
difference are formed, so each is truncated once. sH and sS are 13-bit
slopes, because each is the floor of an average of slopes in 0 to 8191. The table reads follow.
sat8(x) is x limited to -128 to 127, and "+ 128" turns it into an unsigned
index.

==========  ============================  ===============================
Table       Index                         Use of the 32-bit entry E
==========  ============================  ===============================
RECIP_H     sH[12:5]                      r1 = E[17:0]
RECIP_P     p[25:18]                      r2 = E[17:0]
ATAN_TH     sH[12:5]                      theta = E[31:24]
ATAN_PHI    sat8((d x r1) >>> 8) + 128    phi = E[31:26]
ATAN_DEF    sat8((dd x r2) >>> 15) + 128  defl = E[31:27]
==========  ============================  ===============================

The contents are computed by the reference model, each value rounded half to
even to an integer and written as a 32-bit word. With i the table index and
rhe() the rounding, they are listed below.

==========  ===============================================================
Table       Entry
==========  ===============================================================
RECIP_H     rhe(2^20 / (32 i + 16))
RECIP_P     rhe(2^17 / (1 + (i + 0.5) / 256))
ATAN_TH     rhe(atan((32 i + 16) / 8192) x 2^32 / (pi / 4))
ATAN_PHI    rhe((atan((i - 127.5) / 2^12) / atan(2^-5) + 1) x 2^31)
ATAN_DEF    rhe(atan((i - 127.5) / 2^15) x 2^39), two's complement
==========  ===============================================================

Every entry fits its word (ATAN_DEF as a two's complement value), so none
is limited. The phi window covers a magnitude of d / sH up to 2^-5, the range
of a track inside one road away from the lowest slopes, and saturates
beyond it. The hardware uses only the bits named in the first table, so
any contents give a defined word.

3.7 Latency
-----------

The last input slot of a crossing is slot 33 of its window, or the cycle
before the strobe that closes it early. Latency is counted from the core
cycle of the last input slot at the ports to the cycle in which the last
segment word of that crossing is at the output ports, and must be at most
40 cycles. A window cannot be emitted before it has closed, so a crossing
whose hits come early in the window waits for the window end.

The pipeline depths are listed below.

============================  ======  =======
Unit                          Level   Cycles
============================  ======  =======
Ingest                        top     1
Mapper                        top     5
Broadcast                     top     2
Road finder, rank, select     tile    TILE_LATENCY + 1
Merge                         top     5
Merge to fit transfer         top     2
Fit                           top     9
Output                        top     1 + 3
============================  ======  =======

The measured figure is the testbench's ``latency_cycles``.

4 Control
=========

4.1 Register bus
----------------

The AXI4-Lite slave runs on ``ctrl_clk`` and holds one access at a time. It
passes the access to the core domain over a request and acknowledge
handshake. Because the two clocks are related, every path between them is
timed in one core period, with no synchronizer. The core side performs
register accesses at once and table accesses in the first cycle in which
the fit does not use that SRAM. The fit reads a table at most four times in
a window of at least five cycles, so a table access waits at most four core
cycles.

4.2 Table access
----------------

A control write of a table entry takes effect in the SRAM before its write
response. A control read returns the entry as held at the cycle of the read.
The fit and the control port never use one SRAM in the same cycle. The fit
has priority. A table written while traffic flows can give either the old or
the new entry to the segments of the crossings that are in the fit at that
time.

4.3 Plane-off field
-------------------

From release 1.2 (the ECO build of section 11), bits [15:8] of THRESH hold
the field PLANE_OFF, with bit p for plane p. The field is read and written
with the thresholds. Release 1.1 (commit 3beadd0) reads these bits as 0
and ignores writes to them.

The field registers (``u_control.u_regs.plane_off_q``) sit with the other
core registers at the register bus, in the west strip. The valid gates of
the ingest sit at the notch, 320 to 430 um away in Manhattan distance.
Each bit therefore reaches its lane's gate through one relay register
(``u_plane_off_relay``) placed beside the gate, in the same way as the
plane registers reach the mapper through ``u_plane_relay``. The relay adds
one core cycle between the write in the core and the first hits that see
it. The cycle counts of a write and the order of writes for firmware are
given in the MMTP Interface, section 4.3.

5 Resets
========

5.1 Domains
-----------

Each clock has its own synchronous, active-low reset. ``core_rst_n`` is
sampled on ``core_clk`` and ``ctrl_rst_n`` on ``ctrl_clk``, first into a
register at the port. The registered core reset is registered again in each
region of the top and at each tile input, so the reset net is an ordinary
timed path.

The effects of each reset are listed below.

==================================  =============  =============
Item                                core_rst_n     ctrl_rst_n
==================================  =============  =============
Windows, roads, pipelines           cleared        kept running
Counters and core registers         reset values   kept
Table contents                      kept           kept
AXI slave state                     see 5.2        cleared
Register bus handshake              cleared        cleared
==================================  =============  =============

Segments of crossings that closed before the reset can still leave at the
first two core edges that sample ``core_rst_n`` low, and a crossing may then
give only its first segments. No segment leaves after those two edges.

PLANE_OFF is a core register. The core reset clears it with the
thresholds, which turns every plane on, and a control reset alone keeps
it. The field's relay registers (section 4.3) have no reset. They
take the cleared field one core cycle after it, within the minimum length
of section 5.3.

5.2 Transfers around a reset
----------------------------

Hits and strobes are taken only at a core edge at which ``core_rst_n`` is
sampled high. The control port accepts a transfer at a ``ctrl_clk`` edge
only if ``ctrl_rst_n`` was sampled high at the previous ``ctrl_clk`` edge
and ``core_rst_n`` was sampled high at the core edge three core cycles
before this edge. The READY outputs cannot follow a later sample of the
core reset, because it would reach the pins after their 735 ps output
budget.

The logic behind the port, which is the core side of the register bus, the
core registers and the SRAM chip enables, takes the core reset only once
``core_rst_n`` has been sampled low at seven core edges in a row, and leaves
it at the first high sample. With S the core edge at which ``core_rst_n`` is
first sampled low, the last ``ctrl_clk`` edge that can accept a transfer is
S + 2, or S + 1 where S + 2 is not a ``ctrl_clk`` edge. The register bus is
in reset from edge S + 7, and the core registers take their reset values
from edge S + 8. Every transfer accepted up to that last edge is performed
and answered by edge S + 7 as it would be without the reset, so the core
reset never gives SLVERR. A register that such a write sets then takes its
reset value with the others, and a table entry keeps the written value. A
master that sets VALID in the first cycle after a reset ends is served then
or later. An access to THRESH, PLANE_OFF included, is handled as one to any
other register. BVALID and RVALID are low while the control reset is
asserted.

A control reset clears the slave and both sides of the handshake. A request
that the core has not started is dropped, and one that it has started is
finished in the core without a response. Neither reset can replay an old
request or start one that was never sent.

5.3 Minimum lengths
-------------------

The minimum lengths below clear every pipeline stage, the reset
distribution and the handshake on both sides.

==============  ======================  ======================================
Reset           Minimum length          Reason
==============  ======================  ======================================
core_rst_n      16 core_clk cycles      3 stages of distribution, 8 of the
                                        longest valid pipeline, the
                                        plane-off relay, margin
ctrl_rst_n      8 ctrl_clk cycles       2 stages of distribution and the
                                        handshake, margin
==============  ======================  ======================================

The plane-off relay of release 1.2 is taken from the margin, and both
lengths are those of release 1.1. The two resets can be asserted and
released in any order and at any time.

6 Memories
==========

The five tables are single-port 256 x 32 SRAMs of the kit,
``fakeram7_256x32``, each behind the wrapper ``mmtp_sram_256x32``. Chip
enable is forced low while ``scan_en`` is high and while the register bus
is in reset (section 5.2), gated after the last register so that no edge in
shift or in that reset can write. The registers that delay the core reset
for the bus are in the scan chains, so for the first seven edges after
``scan_en`` falls they can still hold shifted values, and those edges can
enable an SRAM even with the core reset held at the port. Table contents
are therefore undefined after any scan operation and must be written
again. Read data goes straight into a register, because
clock-to-output is 218 ps at the typical-only view plus its 10% derate.

7 Clocks
========

The two clocks and their sinks are listed below.

===========  ===========  ================================================
Clock        Period       Sinks
===========  ===========  ================================================
core_clk     733.8 ps     tiles, SRAMs, ingest, mapper, merge, fit, core
                          side of the register bus and register banks
ctrl_clk     1467.6 ps    AXI4-Lite slave, control side of the register bus
both, shift  10 ns        scan chains, one clock per chain
===========  ===========  ================================================

The chip divides ``ctrl_clk`` from ``core_clk`` with rising edges aligned.
The two clock pins must rise within 20 ps of each other, which the
constraints add as uncertainty between the clocks on top of 22 ps (setup)
and 8 ps (hold).

7.1 Core clock at the top
-------------------------

The core clock enters at its pin on the notch's west edge, near the inner
corner. It drives two parts of the top: a trunk to the 16 tile clock pins,
and a tree to the top's own registers and the SRAMs. Each tile has its own
tree behind its clock pin (section 7.2). Every buffer of the core trees,
at the top and in the tile, is an SLVT cell of the kit.

The trunk is built by script before the tree builder runs, and its cells
are fixed. The tile clock pins stand in five columns. Each column holds one
pair of facing pins in bus channel B, and columns 0 to 2 hold a second pair
in channel A. A column node sits midway between the two channels and feeds
the pins of its column by vertical stubs of equal length. The tree builder
puts a buffer at the end of each stub, beside the pair of pins that it
drives, and every such stub buffer is then made a BUFx8. The column nodes
are joined in pairs, level by level, and each parent is placed midway
between its two children. Where a level has an odd node, its parent is
placed half the pair spacing towards the other nodes, so that every branch
of one level has the same length. A node with two children takes a
BUFx16f. A node with one child, and a column node with two pins, takes a
BUFx8, whose half drive for half the load keeps the delay of a full node.
A root buffer beside the ``core_clk`` pin drives the top node. Every tile
pin is then reached through the same number of stages, with the same drive
for its load and the same length of wire at each level. The places of the
nodes are given in section 8.4.

The tree builder then builds the tree of the top's own registers from the
same pin, with BUFx8, BUFx12f and BUFx16f buffers (root BUFx12f) and a skew
bound of 20 ps. It balances these registers against the tile pins behind
the trunk, and it counts behind each tile pin the tile's own insertion from
the tile's timing view. Smaller buffers gave a tree of 14 levels, after
which setup repair left 33.2% of the top's cells in SLVT, against the limit
of 32%.

The SRAM clock pins are kept off the tree builder, which would give them a
tree of their own, clocked well ahead of the registers that take their read
data. Once the register tree is built, each SRAM gets a leaf buffer of its
own. It is driven from the input of the nearest register leaf buffer that
is not behind a clock gate, and sized so that the SRAM meets that leaf's
registers at SS and FF.

Last, the trunk's nets are routed on their own along the plan, on M6 and
M7 under a rule of double spacing, and extracted by sign-off's extractor.
The cell of the trunk's root is chosen from BUFx2 to BUFx16f on that
extraction. The choice is the cell that gives the least spread of arrival
at the worse of SS and FF over the tile registers (each tile's clock pin
plus its own tree) and the top registers that face the tiles. A root whose
slew at the top node passes 55 ps at SS is left out.

The trunk's wiring is held while the other nets are routed, so that every
run lays the same trunk. Routing blockages on the tracks beside each held
wire keep the other nets at the rule's spacing, and they are taken out
once the route is done. The routed top still loads the trunk by about
30% over its own extraction, so the root is chosen once more on the
extraction of the routed top, among the cells that fit at its place. A
new root whose pins moved has its input and output nets routed again.

7.2 Tile tree
-------------

Each tile's tree is built by the tree builder from the tile's ``core_clk``
pin, with every clock gate of the tile on it. Each gate is first moved to
the centroid of its registers. The tree uses small buffers (BUFx4 and
BUFx8, root BUFx12f) and leaf clusters of up to 40 registers within
30 um. Its skew bound of 15 ps leaves 5 ps of the tile's 20 ps to routing.
Release 1.3 also offered BUFx6f. With the spare clusters in place the
builder took it for nearly every leaf, and the tile's clock drew 0.40 mW
more, so release 1.4 leaves it out.

In trial builds this tree gave 158 to 178 ps of insertion at SS, against
247 ps in release 1.2, with about 10 to 13 ps of skew. On the sustained
workload its buffers drew 1.00 mW, against 1.11 mW for the tree of release
1.2 and 1.27 mW for a tree of larger buffers (BUFx8 to BUFx16f).

7.3 Control tree
----------------

The control tree is far shallower than the core tree. A chain of BUFx2
delay cells at its root brings its insertion to the core tree's at the
register-bus registers, at both SS and FF. The chain mixes RVT and SLVT
cells, because their delays scale differently from SS to FF. It is sized
after the trunk's root is chosen, so that it matches the core tree as
built. Both sides of the register bus are placed together at the north end
of the west strip.

7.4 Bounds
----------

The trees must meet the bounds below. Insertion is the mean clock arrival
at the level's own register clock pins, midway between early and late, and
skew is the latest arrival less the earliest. The spread is taken in flat
timing of the routed top, over the tiles' port registers and the top
registers that launch into a tile input or capture a tile output.

======================================  ==========  ==========
Figure                                  Corners     Bound
======================================  ==========  ==========
core insertion, top's own registers     SS          400 ps
core insertion, tile's own tree         SS          210 ps
core skew at the tile's registers       SS, FF      20 ps
core skew at the top's registers        SS, FF      25 ps
spread of core arrival, flat            SS, FF      25 ps
======================================  ==========  ==========

7.5 Clock gates
---------------

Every clock gate is the kit's ICG behind ``mmtp_clock_gate``, with its test
enable on ``scan_en``.

The tile's clock gates are listed below. Every gate passes the clock while
``scan_en`` is 1.

=============  ======================  ========================================
Gate           Count                   Enable
=============  ======================  ========================================
lane position  8, one per lane         a hit of the lane in the tile's
                                       positions, or a position bit set
road state     ROADS_PER_TILE + 2      a hit in the road's three bins, a close
                                       or the tile's reset
road shadow    ROADS_PER_TILE + 2      a close
rank stage     5                       a close 1 to 5 cycles earlier
=============  ======================  ========================================

A lane's position register is one-hot while the lane's hit lies in the
tile's range and zero otherwise. Its clock is held only while the register
and its next value are both zero, when a load would not change it.

The top's clock gates are listed below. The core registers
(``u_control.u_regs``) gate the plane and threshold registers, which change
only on a register-bus write or in reset. The merge (``u_merge``) gates each
tile's slot (``slot_q``) and its stage 2 copy (``first_q``), and the stage 3
leads (``g_lead[k].lead``) and trails (``g_trail[k].trail``). The event counters, the merge's
rank bits and its output queue are clocked in every cycle.

=============  ======================  ========================================
Gate           Count                   Enable
=============  ======================  ========================================
ALIGN          8, one per plane        a write of the plane's ALIGN, or the
                                       register bank's reset
STEREO         8, one per plane        a write of the plane's STEREO, or the
                                       register bank's reset
INVZ           8, one per plane        a write of the plane's INVZ, or the
                                       register bank's reset
THRESH         1                       a write of THRESH, or the register
                                       bank's reset
merge slot     16, one per tile        a bit set in the tile's candidate
                                       input or in the slot
merge copy     16, one per tile        a bit set in the slot or in the copy
merge lead     4, one per place        a bit set in any copy or in the lead
merge trail    3, one per place        a bit set in any slot or in the trail
=============  ======================  ========================================

Each enable in the core registers is the load condition that the registers
(``align_q``, ``stereo_q``, ``invz_q``, and ``thr_h_q``, ``thr_s_q`` and
``plane_off_q`` for THRESH) had without the gates, so they change in the
same cycles. The reset is part of the enable because it is synchronous.

A tile's candidate is zero except in the two output cycles after a crossing
closes. The merge's slot and copy clocks are held only while the register
and its next value are both zero, so the register holds the value that a
load would give in every cycle. A lead is the OR of the copies that its
place picks, and a trail that of the slots, so each is zero while every
copy, or every slot, is zero. Their clocks are held only then and while
the register is zero.

8 Floorplan
===========

Data enters at the notch in the south-east, spreads to every tile, returns
to the merge near the notch and leaves on the west edge. The floorplan
follows that flow. The outline is an L, with the notch cut from the
south-east corner at 35% of the width and 40% of the height. The front-end
link receivers sit in the notch.

The top's logic lies in two regions. The hub is an L-shaped band along the
notch's two inner edges, with the ingest, the mapper, the broadcast root at
the inner corner and the merge. The west strip runs the full height of the
west edge, with the control logic at its north end beside the AXI pins, the
five SRAMs in one column (pins facing east), the fit beside them and the
segment registers at the west pins.

The 16 tiles sit in four rows. Rows 1 and 2 hold three tiles each, between
the west strip and the hub's vertical arm. Rows 3 and 4 hold five tiles
each, across the full width above the hub's horizontal arm. Rows are
mirrored in pairs, so every tile's pin edge faces one of two bus channels
(A between rows 1 and 2, B between rows 3 and 4). Channels between tiles
are 8 um wide, at most 12 um, and carry only the top's wiring, repeaters,
clock buffers and the broadcast's row registers (section 8.2).

8.1 Sizes
---------

The sizes are derived from synthesis as tile area = tile cell area / 0.70
and top regions = (top cell area + SRAM area) / 0.62, with the scan flops
swapped in, and the outline then follows from the tile rows and the notch
ratios. The first estimate and the sizes derived from the synthesis at 25
roads a tile (runs T2 and A5 of the run table) are listed below.

==============  ==================================  ====================================
Quantity        First estimate                      From synthesis, 25 roads
==============  ==================================  ====================================
Tile            18,000 cells, 3,470 um2 at 70%,     16,719 cells (17,937 placed),
                about 73 x 47.5 um                  2,751 um2, core 77.8 x 50.8 um,
                                                    die 79.9 x 52.9 um
Top own logic   30,000 cells and five SRAMs,        27,211 cells (47,854 placed with
                9,400 um2 at 62%                    taps and repeaters), 4,451 um2 and
                                                    1,756 um2 of SRAM, regions 10,096 um2
Outline         about 427 x 222 um,                 469.8 x 245.2 um,
                notch 150 x 89 um                   notch 164.2 x 97.7 um
Hub             arms 13 um and 22 um                arms 12.4 um and 21.1 um
West strip      22 um wide                          21.1 um wide
==============  ==================================  ====================================

The planned size of the block was therefore about 335,000 placed cells,
17,900 in each tile, in place of the first estimate of 320,000. The routed
layouts hold more, because the clock trees and the timing and hold repairs
add cells after placement, and the planned size is corrected to them. The
routed layouts of release 1.1 (runs T6 and A13 of the run table) are
listed below, placed cells without fill, decap or tap cells, and
logic cells as sign-off counts them (buffers and ties aside).

===========================  ===========================================
Quantity                     Routed, 25 roads
===========================  ===========================================
Tile                         20,081 placed cells, 16,893 logic cells
Top own logic                37,448 placed cells, 27,112 logic cells
Whole block                  358,744 placed cells (16 x 20,081 +
                             37,448), 297,400 logic cells
===========================  ===========================================

Release 1.2 adds 91 cells to the top's own logic by its ECO (run P4), so
the top holds 37,539 placed cells and the whole block 358,835.

Top utilization is the top's own cells and SRAMs over the hub and west strip
alone. The target of 62% holds for the scan netlist at the floorplan. After
placement the figure counts the cells that lie inside the two regions, and
the repeaters and row registers in the channels are reported apart. Tile
utilization is the tile's cells over its core, with a target of 70% at the
floorplan.

8.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the registers on
that port's paths, at each corner. The top's budgets are listed below.

===================  ==================  =========  ======================
Ports                Budget              Clock      Driver and load
===================  ==================  =========  ======================
hit_*                290 ps input        core_clk   BUFx2, 4 fF
seg_*                400 ps output       core_clk   BUFx2, 4 fF
s_axi_*              735 ps in and out   ctrl_clk   BUFx2, 4 fF
===================  ==================  =========  ======================


Every tile input and output is registered at the tile. The broadcast's last
register stage sits in the bus channel of each tile row, at most about
190 um of repeated M6 or M7 wire from the farthest tile pin of its row. The
candidates return to the merge's input registers in the hub, at most about
330 um from the farthest tile. Allowing 0.5 ps/um of repeated wire and
100 ps of buffering gives at most 265 ps, and the tile budgets below leave
the tile's own registers more than half the period.

================  ===============  =========================================
Tile ports        Budget           Derivation
================  ===============  =========================================
inputs            330 ps input     45% of the period for the top's wire
outputs           330 ps output    45% of the period for the top's wire
================  ===============  =========================================

8.3 Outline at RTL freeze
-------------------------

The outline at RTL freeze (section 11) is listed below, from the routed
layouts of runs T3 and A8.

===========================  ===========================================
Quantity                     Value
===========================  ===========================================
Top bounding box             469.8 x 245.16 um (115,176 um2)
Notch, south-east            164.16 x 97.74 um
Top die area                 99,131 um2
Tile                         79.92 x 52.92 um (4,229 um2), core
                             77.76 x 50.76 um
===========================  ===========================================

The tile's floorplan holds its core at this outline (1,440 sites by 188
rows) and stops if a netlist no longer fits it. The netlist with three scan
chains (section 10) fills it to 70.1% at the floorplan, where the two-chain
netlist had filled 70.0%. Sized from the netlist alone, the core would have
grown by four sites, past the outline at freeze.

8.4 Core clock trunk
--------------------

The nodes of the core trunk (section 7.1) stand in the gap between tile
rows 2 and 3, at y about 122.4 um. That line lies midway between the tile
clock pins of channel A (y about 61.0 um) and those of channel B (y about
183.9 um), so a vertical stub of 61.5 um reaches each pair. The five
columns lie 88.1 um apart, and each column node stands at the x of its
column's pins. The branches of levels 1, 2 and 3 are 44.1, 88.1 and
44.1 um long. The root stands about 3 um west of the ``core_clk`` pin, at
(302.5, 95.7) um. The trunk is routed on M6 and M7, which pass over the
tiles.

The nodes are listed below, with x as the script places them before the
cells are legalized to the rows.

=======================  ==================  ========  ====================================
Instance                 Cell                x (um)    Drives
=======================  ==================  ========  ====================================
``core_trunk_column_0``  BUFx16f             69.3      ``u_tile_0``, 3, 6 and 11
``core_trunk_column_1``  BUFx16f             157.5     ``u_tile_1``, 4, 7 and 12
``core_trunk_column_2``  BUFx16f             245.6     ``u_tile_2``, 5, 8 and 13
``core_trunk_column_3``  BUFx8               333.7     ``u_tile_9`` and 14
``core_trunk_column_4``  BUFx8               421.8     ``u_tile_10`` and 15
``core_trunk_1_0``       BUFx16f             113.4     columns 0 and 1
``core_trunk_1_1``       BUFx16f             289.6     columns 2 and 3
``core_trunk_1_2``       BUFx8               377.8     column 4
``core_trunk_2_0``       BUFx16f             201.5     ``core_trunk_1_0`` and ``1_1``
``core_trunk_2_1``       BUFx8               289.6     ``core_trunk_1_2``
``core_trunk_3_0``       BUFx16f             245.6     ``core_trunk_2_0`` and ``2_1``
``core_trunk_root``      BUFx2 to BUFx16f    302.5     ``core_trunk_3_0``
=======================  ==================  ========  ====================================

9 Layers and power
==================

Tiles route on M1 to M5 and have their supply pins on M5. The top routes
signals to M7 and uses M8 and M9 for the power mesh, fed at bump positions
given as power sources. The top's straps are M5 and M6 on a 5.4 um pitch,
M7 on 10.8 um, and M8 and M9 at 1.8 um wide on 12.5 um. Each channel
between tile columns carries one more M5 pair, midway between two pairs of
the pitch and nearest the channel's middle, so that no row in a channel is
fed from one end only. The bumps of each
rail stand on a 50 um grid, rows of the two rails alternating 25 um apart. The static drop limit of 3% per rail is shared as
1% inside a tile and 2% for the top's grid, because the drops add. Each SRAM
is taken at 2.0 mW, and each tile at the power of its own sustained-workload
run.

10 Test
=======

The design is full scan with synchronous resets and gated clocks. Chains
are stitched by location, three in each tile and eight in the top (seven on
``core_clk``, one on ``ctrl_clk``), never mix the two clocks, and hold
at most 1,500 flip-flops, which the floorplan check enforces. A tile holds
3,196 flip-flops, so its chains hold 1,065 or 1,066. Tile t's chain c is
top chain 3t + c, so chains 0 to 47 run through the tiles, chains 48 to 54
through the top's 5,811 core flip-flops (830 or 831 a chain) and chain 55
through the 90 control flip-flops. Shift runs at 100 MHz in mode ``shift`` with ``scan_en`` held at
1. In mode ``func`` ``scan_en`` is held at 0.

11 RTL freeze and releases
==========================

The RTL is frozen as it stands at commit 519a6ea, the last change to
``rtl/``. The freeze is declared after the first routed layouts of both
levels passed the whole sign-off run (runs T3 and A8) and the project's
flat timing, scan shift, four-state and equivalence checks on them. These
runs called for no RTL change: every timing check closes with positive
slack, including the core reset's path from its port register to the
control logic at the north end of the west strip. From the freeze on, an RTL change needs a reason from a report, a
review case or a failing test, named in its commit message. The outline at
freeze is given in section 8.3.

Release 1.1 made one change after the freeze, at commit 83f9409: each
tile has three scan chains in place of two (``TILE_CHAINS``), because the
floorplan check's chain report of run T3 gave two chains of 1,598
flip-flops against the 1,500 planned. The change adds scan ports and alters
no function.

Release 1.2 (commit 64a1fe5) changed the RTL only by a patch, which added
the PLANE_OFF field, its relay and the gate at the ingest (section 4.3).
The build applied the patch to a copy of the sources, so ``rtl/`` stayed as
it was in release 1.1, and the patched top was built as a functional ECO on
the routed top of release 1.1. The tile was not changed. The patch, the
ECO's stage scripts, its picture and its sign-off configuration are not
part of release 1.3. Releases 1.1 and 1.2 are rebuilt from a checkout of
commit 64a1fe5 with ``make signoff RELEASE=1``.

Release 1.3 is a new layout of both levels. The plane-off field, its relay
and the ingest's gate are part of ``rtl/`` from commit 4b71113, with the
testbench and the reference model, and they are synthesized with the rest
of the design. They are release 1.2's patches as they were, so the
function and the cycle counts of sections 3.1, 4.3 and 5 do not change.

Release 1.3 also gates the clocks of registers that hold their value in
nearly every cycle, which the power breakdown of run B0 listed as ungated.
Run B0 is the RTL of commit 4b71113 laid out with release 1.2's flow
unchanged. Among the new gates are 25 on the top's plane and threshold
registers in ``u_control.u_regs`` and eight on the tile's lane position
registers. Each gate passes the clock in every cycle in which a load would
change its register, so every register holds the same value in every
cycle as without the gate. The gates and their enables are listed in
section 7.5.

Release 1.4 lays both levels out again from release 1.3's RTL, with spare
cells in every tile and in the top's hub and west strip (section 12), so
that a later functional change can be made in metal and vias alone. The
RTL, the function, the outline, the pins, the regions, the tile count and
size, the port budgets, the modes, the scan chains and the clock gates are
those of release 1.3, and both LEFs keep release 1.2's size and pins.

Release 1.5 mends three faults against this specification and lays out the
top again. SUM_S_BITS follows W (section 1.2), where it was 8 at every size
and a stereo sum of +128 wrapped at 12 roads a tile. The fit saturates the
phi index from a width that the largest magnitude of d at the size needs, where a cut
to 17 bits wrapped with RECIP_H entries near 2^18 at 24 roads a tile and
fewer. The register bus, the core registers and the SRAM enables take the
core reset after seven low samples (section 5.2), where before a transfer
accepted one or two core cycles after the first low sample met them in
reset and was answered SLVERR. At 25 roads a tile the first two mends keep
every width as it was, so the tile's synthesized netlist and its routed
layout equal those of release 1.4.

12 Spare cells
==============

12.1 Cluster
------------

Spare cells stand in clusters, each in one row. Every cluster holds the
cells below, all RVT, because a spare only leaks until an ECO uses it. The
drives are whole, because the flow keeps the fractional drives out of the
design for their crowded pin access, and a spare must be reachable in metal
alone. The flip-flop is the scan twin of the design's DFFHQNx1, so that an
ECO can also put it into a chain in metal.

==============  =====  ==========  ==========================================
Cell            Count  Width (um)  Use in an ECO
==============  =====  ==========  ==========================================
TIELOx1         1      0.162       holds every spare input low
NAND2x1         2      0.324       any two-input function with the inverters
NOR2x1          2      0.324       any two-input function with the inverters
INVx2           2      0.216       polarity, a small buffer
AOI22x1         1      0.540       a 2:1 select with an inverter
OAI22x1         1      0.540       a 2:1 select with an inverter
XOR2x2          1      0.594       compare, parity
BUFx4f          1      0.432       a longer ECO net
SDFHx1          2      1.350       a new register bit, scannable
==============  =====  ==========  ==========================================

A cluster is thus twelve spares and the tie cell, 13 cells in 6.70 um of
row (1.81 um2). The tie cell's net holds the 29 spare inputs (D, SI, SE and
CLK of each flip-flop among them), and no spare output is connected. The
tie cell and the spare gates are dont_touch, so that no repair sizes,
removes or buffers them. The spare flip-flops are not, because the tree
builder stops on a dont_touch flip-flop. Their clock pin is on the tie net,
so they are no sink of any clock tree. Every spare cell is fixed.

Instances are named ``spare_<cluster>_<cell>_<n>`` (for example
``spare_r2c3_nand2_1``), with the tie cell ``spare_<cluster>_tie_0`` and
its net ``spare_<cluster>_low``. Clusters are named ``r<row>c<column>`` in
the tile and ``hub<nn>`` or ``west<nn>`` at the top.

12.2 Grid
---------

The tile's core (77.76 x 50.76 um) is cut into a grid of 5 columns by 4
rows, and a cluster stands at the centre of each grid cell (15.55 x
12.69 um), so every point of the core lies within about 10 um of a
cluster. The top's clusters serve its own logic. Each box of the hub and
the west strip gets the fewest grid points that leave no row of the box
more than 14.8 um from a point, and a point that falls inside an SRAM's
halo moves east of the SRAM column. Where that move leaves the west ends of
the rows between two SRAMs out of reach, the box gains grid rows until every
row is within 14.8 um. The bus channels hold no spares, because they are
kept for wiring, repeaters, clock buffers and row registers (section 8).

Clusters are placed by ``flow/spares.tcl`` after the timing-driven global
placement and before the first legalization, at the free span of sites
nearest each grid point, and fixed. The legalization then moves only the
cells under a cluster. The counts are listed below.

===========  ==============================  ========  ===========
Level        Clusters                        Cells     Area
===========  ==============================  ========  ===========
mmtp_tile    20 (r0c0 to r3c4)               260       36 um2
mmtp         32 (hub00 to hub12, west00      416       58 um2
             to west18)
block        16 x 20 + 32 = 352              4,576     637 um2
===========  ==============================  ========  ===========

The utilization at the floorplan, 70.1% in the tile and 62.1% in the top's
regions, does not include the spares, which come after it. With the spares
in place the placed tile reads 73.4%, and the cells inside the top's
regions 59.7% of them (release 1.3: 72.4% and 59.3%), as the placement
check counts them.

12.3 Checks
-----------

``checks/spare_check.tcl`` reads the placed and the routed layout of each
level (``make check``, ``make check-final``). It fails when a cluster
misses a cell or holds a wrong master, stands more than 2 um off its grid
point or outside its region, has a spare input off its own tie net or a
spare output with a load, and at the top when any row point of the hub or
the west strip lies more than 15 um from a cluster. The scan check of the
floorplan check passes a scan flip-flop that no chain reaches only where
its structure makes it a spare: the spare flip-flop's master, no output
loaded, and every input, the clock too, on a net that only a tie-low cell
drives. A spare that an ECO puts to use therefore fails the scan check
until it is chained. ``make spare-check-faults`` shows both checks failing
on faulty copies of the routed layouts.

12.4 Use in an ECO
------------------

A metal-only ECO keeps every cell and fill cell in place and changes wires
and vias alone: M1 to M5 in the tile and M1 to M7 at the top. It takes a
spare off its tie net by rewiring its inputs, connects its output, and
routes only the nets it touched, with the core clock trunk held. The table
of every spare of each routed level (instance, cell, place, orientation,
cluster, region and tie net) is a hand-off view (``mmtp_tile_spares.csv``,
``mmtp_spares.csv``). A spare flip-flop put to use must also be chained and
its clock taken from a leaf of the core tree. Spares are RVT, so a change
on a path with less than about 30 ps of setup slack at SS needs a faster
route or another spare, which the ECO's plan must check.

A trial of such a change is kept as ``make trial``: every spare type of
one cluster at each level (r3c2 in the tile, hub04 at the top) is wired to
nearby function nets on a copy of the routed layout and routed in metal
alone with the core clock's held nets. On release 1.4's layouts it passes
sign-off's frozen check with base_layers kept at both levels, and the held
wiring is unchanged (record "Trial Metal-Only Change on the Spare
Clusters").
