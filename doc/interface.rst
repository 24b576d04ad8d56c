.. ===========================================================================
.. interface.rst : MMTP ports, registers and access rules
.. ===========================================================================

=====================
Buxton-MMTP Interface
=====================

1 Top ports
===========

Every port of ``mmtp`` is listed below. Clocked ports are sampled or driven
on the rising edge of their clock.

=====================  =====  ======  =========  ==================================
Port                   Dir    Width   Clock      Description
=====================  =====  ======  =========  ==================================
core_clk               in     1                  core clock, 733.8 ps
core_rst_n             in     1       core_clk   synchronous reset, active low
ctrl_clk               in     1                  control clock, 1467.6 ps
ctrl_rst_n             in     1       ctrl_clk   synchronous reset, active low
hit_valid              in     8       core_clk   lane p carries a hit
hit_strip              in     104     core_clk   lane p strip in bits 13p+12 to 13p
hit_bc_strobe          in     1       core_clk   crossing strobe
hit_bc_id              in     12      core_clk   crossing number, bits [3:0] used
seg_valid              out    1       core_clk   seg_word holds a segment
seg_word               out    32      core_clk   segment word
s_axi_awvalid          in     1       ctrl_clk   AXI4-Lite write address
s_axi_awready          out    1       ctrl_clk
s_axi_awaddr           in     16      ctrl_clk   byte address
s_axi_wvalid           in     1       ctrl_clk   AXI4-Lite write data
s_axi_wready           out    1       ctrl_clk
s_axi_wdata            in     32      ctrl_clk
s_axi_wstrb            in     4       ctrl_clk
s_axi_bvalid           out    1       ctrl_clk   AXI4-Lite write response
s_axi_bready           in     1       ctrl_clk
s_axi_bresp            out    2       ctrl_clk
s_axi_arvalid          in     1       ctrl_clk   AXI4-Lite read address
s_axi_arready          out    1       ctrl_clk
s_axi_araddr           in     16      ctrl_clk   byte address
s_axi_rvalid           out    1       ctrl_clk   AXI4-Lite read data
s_axi_rready           in     1       ctrl_clk
s_axi_rdata            out    32      ctrl_clk
s_axi_rresp            out    2       ctrl_clk
scan_en                in     1       both       scan shift enable
scan_in                in     56      both       chain inputs
scan_out               out    56      both       chain outputs
=====================  =====  ======  =========  ==================================

Lane p of the hit ports belongs to plane p. Planes 0 to 3 are horizontal,
planes 4 and 5 are U, and planes 6 and 7 are V. ``seg_valid`` is high for
one cycle per segment word, and ``seg_word`` is 0 when ``seg_valid`` is low.
The segment port has no back-pressure. Scan chains 0 to 47 run through the
tiles (chain c of tile t is chain 3t + c), chains 48 to 54 through the
top's core registers and chain 55 through its control registers.

2 Tile ports
============

The ports of ``mmtp_tile`` are listed below. Every functional input is
registered at the tile and every output comes from a register. ``scan_en``
drives the clock gates and the scan multiplexers directly.

=============  =====  ======  ===================================================
Port           Dir    Width   Description
=============  =====  ======  ===================================================
core_clk       in     1       core clock
core_rst_n     in     1       reset, registered again inside
tile_id        in     4       tile index, tied at the top
bus_valid      in     8       broadcast lane valid
bus_road       in     72      lane p bin in bits 9p+8 to 9p
bus_offset     in     72      lane p offset in bits 9p+8 to 9p, two's complement
bus_close      in     1       the window before this cycle has closed
thr_h          in     3       horizontal threshold
thr_s          in     3       stereo threshold
cand_valid     out    1       candidate slot holds a candidate
cand_road      out    9       global road index
cand_mask      out    8       plane mask
cand_sum_h     out    9       horizontal offset sum, two's complement
cand_sum_u     out    S       U offset sum, two's complement
cand_sum_v     out    S       V offset sum, two's complement
scan_en        in     1       scan shift enable
scan_in        in     3       chain inputs
scan_out       out    3       chain outputs
=============  =====  ======  ===================================================

``bus_close`` high in a cycle means that the state built up before this
cycle is a finished crossing, and that this cycle's hits start the next
one. The tile presents its best candidate ``TILE_LATENCY`` cycles after the
cycle in which ``bus_close`` is at its pins, and the second in the cycle
after. Both slots are present for every crossing, with ``cand_valid`` low
and every other field 0 where there is no candidate. ``bus_close`` is high
at most once per window, and two closes are at least 5 cycles apart. The
thresholds are taken in the cycle after the close. The offsets on the bus
lie in -H to W - 1 - H (section 2.1 of the specification), and the sums are
exact for them. S is SUM_S_BITS, ceil(log2 W) + 3, which is 8 at 25 roads
a tile (the specification, sections 1.2 and 2.3).

3 Control port
==============

The control port is an AXI4-Lite slave with 32-bit data and a 16-bit byte
address. It holds one access at a time. Write address and write data are
accepted in either order or together. The two low address bits are ignored.

3.1 Responses
-------------

The responses are listed below.

===========================================  ==========  ==================
Case                                         Response    Effect
===========================================  ==========  ==================
register or table access                     OKAY        performed
write with ``s_axi_wstrb`` other than 0xF    SLVERR      none
address not in the map                       DECERR      none, reads 0
===========================================  ==========  ==================

A core reset gives no SLVERR. Every transfer that the port accepts is
performed and answered before the logic behind the port takes the reset
(the specification, section 5.2).

3.2 Order of accesses
---------------------

Accesses are performed one at a time in the order in which the slave
accepts them, so two accesses to one address take effect in that order and
a read after a write returns the written value. When a complete write (its
address and data) and a read are both waiting while the slave is idle, the
write is served first. A read that arrives alone is granted for the next
cycle, and a write that arrives in that cycle waits behind it. A read is
granted only in a cycle without AWVALID or WVALID, so a write address or
data that arrives with a read is taken first, and the read waits until that
write completes. A write whose address or data has been accepted holds off
reads until it completes. A register write takes effect in the core domain
before its response. With A and B the edges of section 4.3, a write of
ALIGN or STEREO is first seen by the hit sampled at A + 3 (B + 1), and a
write of INVZ by the hit sampled at A + 2 (B). Every earlier hit sees the
old value. The hits that see a write of PLANE_OFF are given exactly in
section 4.3. The order between a control access to a table and
the fit's reads is given in section 4.2 of the specification.

A write with a strobe other than 0xF is answered SLVERR at any address. A
write to a read-only register (ID) is answered OKAY and has no effect.

4 Register map
==============

The registers are listed below. All are 32 bits wide. Bits not listed read
0 and ignore writes.

=========================  ======  ======  ================  ==========================================
Address                    Name    Access  Reset             Fields
=========================  ======  ======  ================  ==========================================
0x0000                     ID      RO      0x4D4D5450        [31:0] identifier
0x0004                     THRESH  RW      0x00000033        [2:0] THR_H, [6:4] THR_S, [15:8] PLANE_OFF
0x0010                     IGNSTB  WC      0                 [15:0] IGNORED_STROBES
0x0014                     SHORTX  WC      0                 [15:0] SHORT_CROSSINGS
0x0018                     DROPHT  WC      0                 [15:0] DROPPED_HITS
0x001C                     RANGEH  WC      0                 [15:0] RANGE_DROPS
0x0100 + 0x10 p            ALIGN   RW      0                 [13:0] signed alignment offset
0x0104 + 0x10 p            STEREO  RW      0                 [13:0] signed stereo shift
0x0108 + 0x10 p            INVZ    RW      0x00008000        [15:0] unsigned 1/z, gain INVZ / 2^15
0x1000 + 0x400 t + 4 i     TABLE   RW      kept              entry i of table t
=========================  ======  ======  ================  ==========================================

Plane p runs from 0 to 7. The tables t are 0 RECIP_H, 1 RECIP_P, 2 ATAN_TH,
3 ATAN_PHI and 4 ATAN_DEF, each with entries i from 0 to 255. The table
contents are kept through both resets and are undefined after scan.

4.1 Counters
------------

The four counters (access WC) count up by one for each event and stop at
0xFFFF. DROPPED_HITS counts each dropped lane, so it can rise by up to 8 in
one cycle, and stops at 0xFFFF. A read leaves a counter unchanged, and a write of any data clears
it. Events are registered before
they are counted, so the event that is lost to a clearing write is the one
that arrives in the core cycle before the write is performed. The core reset clears
them.

4.2 Thresholds
--------------

THR_H and THR_S hold any value written. Values outside 1 to 4 are not
refused. Every candidate needs at least one horizontal, one U and one V
hit, so THR_H of 0 acts as 1 and THR_S of 0 or 1 acts as 2. Values 5 to 7
can never be met, so no road is a candidate while such a value is set.

PLANE_OFF (section 4.3) changes neither the thresholds nor the rule above.
A plane that is switched off gives no hits, so every candidate still needs
a horizontal, a U and a V hit from the planes that are on, and with both U
planes or both V planes off no road is a candidate. With one horizontal
plane off, a track can still reach THR_H of 3 on the other three horizontal
planes. With one stereo plane off, THR_S of 3 needs all three remaining
stereo planes.

4.3 Plane-off field
-------------------

PLANE_OFF switches detector planes off, bit p for plane p and so for lane p
of the hit ports. While bit p is 1, the hits of lane p are removed at the
ingest (the specification, section 3.1). A removed hit is counted in
neither DROPPED_HITS nor RANGE_DROPS. The field exists from release 1.2.
Release 1.1 reads bits [15:8] of THRESH as 0 and ignores writes to them,
and ID is the same in both releases.

The field is written together with the thresholds and reaches the ingest
through one relay register (the specification, section 4.3). ``ctrl_clk``
is ``core_clk`` divided by two with rising edges aligned, so every
``ctrl_clk`` edge is also a ``core_clk`` edge. A write is accepted at the
``ctrl_clk`` edge A at which the later of its AW and W handshakes
completes, and BVALID is set at the ``ctrl_clk`` edge B, one control cycle
later. The core edges of a THRESH write are listed below. A hit belongs to
the core edge at which the hit port registers sample it.

==========================================  ==============  ==============
Event                                       From A          From B
==========================================  ==============  ==============
THR_H, THR_S and PLANE_OFF take the write   A + 1           B - 1
last hits that see the old PLANE_OFF        A + 1           B - 1
first hits that see the new PLANE_OFF       A + 2           B
BVALID set                                  A + 2           B
==========================================  ==============  ==============

The first port cycle that sees a write is therefore the cycle whose edge
sets BVALID. The thresholds take the write one core cycle earlier. A
crossing whose last input slot is at edge A - 7 or later is ranked with the
written thresholds. An earlier crossing is ranked with the old ones.

A crossing window that is open while PLANE_OFF changes can hold hits of
that plane from before the change and none after it, when the plane is
turned off. When the plane is turned on, the window can hold none from
before the change and hits after it.

The settings recommended with one plane off are listed below. The other
threshold keeps its value.

==================  ==========  ===================================================
Planes off          Setting     Reason
==================  ==========  ===================================================
one horizontal      THR_H = 2   one more horizontal hit may be missing, where 3
                                needs every remaining horizontal plane
one stereo          THR_S = 2   3 needs all three remaining stereo planes
==================  ==========  ===================================================

A single THRESH write that sets a PLANE_OFF bit and lowers a threshold
would rank the crossings still in the pipeline, which were built with the
plane on, at the lowered threshold, because the thresholds act about
eleven cycles after the ingest. Firmware must therefore change the two
fields in separate writes, in the order below. Each write carries both
fields, and firmware reads THRESH, changes one field and writes it back. The wait of 45 core cycles
(33.0 ns) is one crossing of 34 cycles and the 11 cycles up to the rank
stage, counted from the response of the first write.

#. To turn plane p off, write THRESH with bit p of PLANE_OFF set and the
   thresholds unchanged. At least 45 core cycles after that write's
   response, write the lowered threshold.
#. To turn plane p back on, write the raised threshold with PLANE_OFF
   unchanged. At least 45 core cycles after that write's response, write
   THRESH with bit p of PLANE_OFF clear.
