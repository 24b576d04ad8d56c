.. ===========================================================================
.. plane_off.rst : the plane-off ECO on release 1.1's routed top
.. ===========================================================================

======================================
Runs P1 to P4: Plane-Off ECO (1.2)
======================================

1 Summary
=========

Release 1.2 adds PLANE_OFF (MMTP Interface, section 4.3) as a functional
ECO on the routed top of release 1.1. ``make eco`` applies
``eco/plane_off`` to a copy of the sources, synthesizes the patched top
with the frozen script (27,265 cells, the reference of equivalence), and
runs ``flow/eco_plane_off.tcl`` and ``flow/eco_plane_off_final.tcl`` on
``build/mmtp/final/mmtp.odb``. The tile, the outline, the pins and the
top's LEF are unchanged. The figures below are from the layout of commit
dbfb74f (run P2) unless a line names another run.

The ECO adds 91 cells and no start cell moves. The router's own check
gives 0 markers after the ECO's incremental route, and the flow's gates
pass at the final stage with the one pending row of release 1.1 (56
unconstrained chain-head scan inputs in mode func).

2 Cells
=======

The cells added are listed below by kind, with the span of their places in
um. The names start with ``eco_plane_off_`` except the 16 registers, which
keep the patched synthesis netlist's names.

=======================  ======================  =====  ===================  =================
Kind                     Cell                    Count  x                    y
=======================  ======================  =====  ===================  =================
field registers          SDFHx1_ASAP7_75t_R      8      11.6                 51.6 to 60.2
field next state         OA221x2_ASAP7_75t_SL    8      11.6 to 12.9         51.0 to 62.4
field output             INVx2_ASAP7_75t_R       8      11.9 to 12.1         51.3 to 60.8
write enable, hold       BUFx4f, INVx3 (SLVT)    2      11.7 to 12.0         55.6 to 55.9
read terms               AO21x2_ASAP7_75t_SL     8      18.8 to 21.4         125.0 to 132.0
read load                OR5x1, NOR2x2           2      18.6 to 21.3         126.6 to 127.2
repeaters                BUFx4f_ASAP7_75t_R      21     90.1 to 288.7        60.8 to 98.0
relay registers          SDFHx1_ASAP7_75t_R      8      294.2 to 393.5       91.3 to 105.3
plane-off inverters      INVx1_ASAP7_75t_R       8      294.7 to 393.3       91.0 to 105.0
valid gates              OR2x2_ASAP7_75t_R       8      293.7 to 394.0       92.1 to 104.5
clock leaves             BUFx12 (field),         3      14.9, 300.0, 354.7   57.0 to 102.1
                         2 BUFx4f (relays)
hold buffers             BUFx2_ASAP7_75t_R       7      302.8 to 343.9       91.0 to 105.8
=======================  ======================  =====  ===================  =================

The repeaters run from the west strip through the channel between the
first two tile rows to the hub beside the notch, about one every 110 um,
and none stands over a tile. ``doc/images/mmtp_plane_off_cells.png`` marks
the cells on the floorplan, and ``doc/images/mmtp_plane_off_final.png``
shows the routed ECO top. Fill was removed under the new cells only (505
instances of ``FILLER_``) and 47 new fill cells named
``eco_plane_off_fill_*`` took the sites left over. The 16 flops went into
chains 51 to 54, which now hold 828, 834, 830 and 832 flip-flops.

3 Frozen figures
================

Sign-off's frozen check (run P2) compared the final layout with
``build/mmtp/final/mmtp.def`` for ports, pins, pin order, outline,
placement and clock tree. Its figures are listed below.

=================  ======  ==================================
Figure             Value   Goal
=================  ======  ==================================
cells_added        91      80 to 120 (fill is not counted)
cells_removed      0       none set
cells_resized      0       none set
cells_moved        0       0
nets_rerouted      683     at most 700
=================  ======  ==================================

The except list names the ECO's prefix and the 16 registers. An entry for
the removed fill (``FILLER_*``) failed the check as one that matches no
change, because sign-off compares no physical cell:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 132 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

4 Slack
=======

The flow's timing of the ECO stage (extracted, 5% derates) and sign-off's
figures are listed below, in ps, before (release 1.1's layout, run A14 for
sign-off) and after.

============================  ==========  =========  ===================
Figure                        Start       ECO        Source
============================  ==========  =========  ===================
setup SS, func (flow)         +24.5       +11.8      ECO stage report
hold FF, func (flow)          +11.3       +11.5      ECO stage report
hold FF, shift (flow)         +11.3       +11.5      ECO stage report
setup SS (sign-off)           +24.0       +6.5       A14, P2
hold FF (sign-off)            +11.3       +10.8      A14, P2
register bus, core to ctrl    +35.1       +17.6      flat timing, SS,
setup (flat)                                         9c8f637
============================  ==========  =========  ===================

The worst new setup paths run from the core reset's port register to the
read data registers ``rdata_q[11]`` and ``rdata_q[13]``, which the read
term of bits [15:8] lengthens. The worst new hold ends are the scan inputs
of the relays and of their chain successors, whose new clock leaves sit
beside the port registers' own.

5 Whole run with the release bars
=================================

Run P3 is the whole sign-off of ``signoff/mmtp_plane_off.toml`` with the
release bars (``--release``) on the layout of commit dbfb74f, run from the
work tree at commit 81067de after the tile's run T8 on the same tile GDS.
It gave SIGNOFF PASS: 31 checks passed, antenna, rebuilt and faults not
applicable, and the record check within 2% of ``runs/signoff.csv`` on all
18 figures (console in ``runs/signoff/mmtp_plane_off_P3.txt``). Its
figures equal P2's: setup +6.5 ps at SS (core reset port register to
``rdata_q[13]``), hold +10.8 ps at FF (``u_merge.slot_q[2][37]`` to the scan
input of relay ``out_value[6]``), clock slew 53.6 ps at TT, cells added 91,
moved 0, nets rerouted 683, IR drop 1.61%, 132.25 mW at TT, DRC 0 judged
markers on 235 of 1,175 windows, LVS, equivalence, gate simulation and the
RTL checks passed, and mutants 29 of 30 (all) and 18 of 20 (control), the
survivors 3, 90 and 95 of release 1.1's top.

Run P4 is the same whole run with the release bars inside ``make signoff
RELEASE=1`` on a clean clone of commit 64a1fe5, which built the ECO from
release 1.1's rebuilt top (``runs/release.rst``, section 1). It gave
SIGNOFF PASS with the same figures, and the ECO's DEF and SPEF of that
clone were identical to the work tree's (console in
``runs/signoff/mmtp_plane_off_P4.txt``). The project's checks on the ECO's
top passed in the same run, on this layout: scan shift through all 56
chains, the four-state reset, equivalence with the patched RTL, the
probes, flat timing with the road-loop record (+51.7 ps at SS and
+352.1 ps at FF in all 16 instances), the latency record (35 of 40 cycles,
8.000 hits per cycle), the hand-off views, the LEF equal to release 1.1's,
and the view comparison (no group optimistic by more than 0.4 ps).

6 What failed on the way
========================

* The first netlist joined the field to the register read data where
  synthesis keeps it, and some bits are held only inverted there:
  equivalence with the patched RTL failed at ``s_axi_rdata[12]``. The term
  now goes in at the read data register's input, with the load condition
  built from the read's own registers, and equivalence passes.
* Taking the write data and the control reset from the registers' own
  outputs added long branches to them: the SRAM write data lost 245 ps and
  the SRAM enables 75 ps. Copies driven by buffers nearest the new cells
  are taken instead.
* A plain AO21 read term left the core reset to ``rdata_q[11]`` at -0.8 ps
  at sign-off (flow +10.2 ps); a fast SLVT one gives +6.5 ps.
* Run P1, the first whole sign-off, failed two checks: clock slew of
  60.5 ps at TT at the farthest relay, whose one leaf drove eight relays
  over 100 um, and 647 rerouted nets against a first bound of 300 that
  counted only the nets whose pins change. Two leaves of their own on
  different branches cured the slew (53.6 ps); two large leaves on one
  branch had cost the mapper 14 ps. The bound now allows the router's
  neighbours (683 in P2).

7 Release 1.1 rebuilt
=====================

The ECO adds stages after release 1.1's and changes none of its scripts.
CI's run on a clean clone of commit c70aea6 (empty HOME, 20 minutes) and
the release run on a clean clone of commit 64a1fe5 each rebuilt the top's
DEF and SPEF and the tile's DEF equal to those of run A14 (SHA-256 of
``mmtp.def`` 7609ec17...888, of ``mmtp.spef`` ecfa72ea...597b), and the
ECO's DEF equal to the one of runs P2 and P3.

8 Not checked
=============

* Sign-off's DRC checks a drawn sample of 235 of the top's 1,175 windows
  in each run; no further draw was made on the ECO's layout.
* The ECO ran no automatic setup repair; the read term was sized by hand
  (section 6), and the top keeps +6.5 ps at SS.
* The frozen comparison does not cover the fill removed under the new
  cells (``FILLER_*``), because sign-off compares no physical cell; the
  removal is counted in section 2 only.
