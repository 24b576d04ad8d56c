.. ===========================================================================
.. release_1_5.rst : three RTL mends and the top laid out again
.. ===========================================================================

==============================================
Run H1: Three RTL Mends (Release 1.5)
==============================================

1 Summary
=========

Release 1.5 mends three faults of the RTL against the MMTP Block
Specification and lays the top out again. Two are widths that wrap only at
accepted sizes other than 25 roads a tile. The third is a control-port
transfer accepted while the logic behind the port was already in reset,
at every size. Run H1 is ``make all`` at 8 threads from commit 6d9e952,
the RTL mends, and its sign-off runs read the testbench of commit 9bad83f,
which later commits leave unchanged. Its tile is byte-equal to release
1.4's, and both levels signed off with SIGNOFF PASS. The top now meets the flat spread bounds and the own-logic
power bound that release 1.4 missed. Its core skew still misses by 1.9 ps
at SS and 1.0 ps at FF (section 4).

The release run, ``make signoff RELEASE=1`` on a clean clone of commit
54b4051 beside the lock with an empty HOME, rebuilt both levels with final
DEFs byte-equal to H1's and passed every one of its 21 steps in 100
minutes on 2026-12-26 (summary in ``runs/signoff/release_1_5_summary.txt``,
excerpts of both sign-off runs beside it). The clock report read the top's
skew as pending.

2 Faults and mends
==================

The three faults and their mends are listed below. Each new bench run was
seen to fail on the RTL of commit ccef14d (release 1.4's RTL) and to pass
on commit 6d9e952.

===================  =========================================  ==========================================
Fault                Cause                                      Mend
===================  =========================================  ==========================================
stereo sum wraps     SUM_S_BITS fixed at 8. At 12 roads a tile  SUM_S_BITS = ceil(log2 W) + 3, which
at 12 roads a tile   (W = 43, H = 21) a corrected offset        holds +-4W. It stays 8 at 25 roads a tile.
                     reaches 64, and two sum to 128.
phi index wraps at   (d x r1) >>> 8 cut to 17 bits before the   saturation from a width that d's largest
24 roads a tile      saturation. At W = 22, d reaches 65, and   magnitude at the size, 3W - 1, needs with
and fewer            65 x (2^18 - 1) >>> 8 needs 18 bits.       r1 < 2^18. 17 bits at 25 roads a tile.
transfer accepted    READY takes the core reset three core      The register bus, the core registers and
with the bus in      cycles after its sample, the register bus  the SRAM enables take the reset after
reset                one cycle after it. A transfer accepted    seven low samples, once every accepted
                     one or two cycles after the first low      transfer has been answered, and the slave
                     sample met the bus in reset (SLVERR).      finishes on the acknowledge alone.
===================  =========================================  ==========================================

The bench runs that show each fault are listed below, with their first
error on the old RTL. The size runs are built with
``MMTP_ROADS_PER_TILE`` (``make sizes``), which the old package lacked, so
that define alone was added to a scratch copy of it for these runs.

============================  ===========================================================
Run                           First error on the old RTL
============================  ===========================================================
``phi_width``, 12 roads       word 4401c281 (phi 0), expected 44fdc281 (phi 63)
``stereo_width``, 12 roads    word 641a23c1, expected 64e5c3c1
``stereo_extremes``, 12, 24   phi 0 where 63 is expected (12), phi wrapped (24)
``reset_accept``              write 1c00 accepted at cycle 8459: response 2, expected 0
probe of ``reset_accept``     AXI handshake with the register bus in reset, on a copy of
                              the old RTL probed at ``u_bus.link_up``
============================  ===========================================================

The scoreboard of the reset runs now holds every accepted transfer to its
full answer by core edge S + 7 and to the written effect, and the chip
enable probe follows the register bus's reset. ``reset_accept`` runs inside
``+test=resets_core``, because sign-off takes at most twelve bench runs.

3 Layout (run H1)
=================

At 25 roads a tile the first two mends keep every width, so the tile's
synthesized netlist and routed DEF were compared with those of a checkout
of release 1.4 (fadbcdc) built the same way: both are byte-equal. The tile
signed off with the release bars and its record compared to G4's figures.

The top's netlist holds the six new history registers in ``u_control``,
which the scan stitch spreads over the core chains (830 or 831 flip-flops
a chain). The rest of the top's synthesis shifted a little, and the layout
came out with 186 fewer cells than G4 and 1.77 mW less. The flow's final
stage read +25.5 ps of setup at SS and +12.1 ps of hold at FF.

.. code-block:: text

   gate: flow-mmtp-final-setup-slack-SS                             25.5  PASS
   gate: flow-mmtp-final-hold-slack-FF                              12.1  PASS
   SIGNOFF PASS mmtp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power_mw=116.84 setup_slack_ns=0.02552 hold_slack_ns=0.012058

Sign-off's mutant run of the top leaves survivors 5, 18, 91, 97 and 100.
Survivor 18 is new: the register bus's reset held on the six later port
samples only, which leaves the reset one cycle later, before READY opens.
The probe run catches it (Buxton-MMTP Design Review, section 6).

4 Core clock
============

The clock report of H1 is in ``runs/signoff/clock_report_H1.txt``. The
flat spread now lies within 25 ps at both corners, and its two pending
rows are removed. The
top's skew misses by little. The trim after routing planned 24.2 ps at SS
and 22.9 ps at FF, and two leaves of the merge's gated branches
(``clkbuf_leaf_3_u_merge__01982_``, ``clkbuf_leaf_3_u_merge__01983_``) came
out 5.3 to 5.6 ps later after routing than in the plan. Those two leaves
alone set the latest arrival at both corners.

.. code-block:: text

   planned, without allowance: SS 24.2 (369.9 to 394.2), FF 22.9 (238.9 to 261.8)
   extracted after routing: SS 26.8 (370.2 to 397.0), FF 26.7 (238.9 to 265.6)
   mmtp SS 5811 registers 370.5 381.1 397.4 skew 26.9
   mmtp FF 5811 registers 239.7 249.2 265.7 skew 26.0

No change was made to the trim for this release.

5 Before and after
==================

The figures of release 1.4 (run G4) and run H1 are listed below. Power,
setup, hold and drop are sign-off's, clock figures the clock report's,
cells counted in the final DEFs without fill and taps, hold buffers the
power breakdown's, and SLVT the flow's final reports.

=================================  =====================  =====================
Figure                             G4 (tile / top)        H1 (tile / top)
=================================  =====================  =====================
placed cells                       19,505 / 38,610        19,505 / 38,424
power, TT, workload                3.910 / 118.61 mW      3.910 / 116.84 mW
top's own logic, TT                -- / 27.05 mW          -- / 25.28 mW
setup at SS                        +45.9 / +25.7 ps       +45.9 / +25.5 ps
hold at FF                         +13.1 / +12.0 ps       +13.1 / +12.1 ps
core insertion at SS               182.5 / 393.4 ps       182.5 / 381.1 ps
core skew, SS / FF                 12.1, 8.0 /            12.1, 8.0 /
                                   27.2, 26.9 ps          26.9, 26.0 ps
flat spread, SS / FF               27.0 / 29.0 ps         23.5 / 20.7 ps
hold buffers                       926 / 1,507            926 / 1,370
static drop, worst rail            0.34% / 1.58%          0.34% / 1.41%
SLVT share of cells                11.1% / 23.6%          11.1% / 28.7%
=================================  =====================  =====================

6 What failed or went unchecked
===============================

* The top's core skew misses its 25 ps bound at both corners and stands in
  ``signoff/pending`` with H1's figures.
* The faults were shown by bench runs at 12 and 24 roads a tile only.
  Sizes 13 to 23 and 26 were not simulated. The ranges of the sums and of d
  at every size from 12 to 26 were computed by a short calculation outside
  the bench, not by a run.
* The seven edges after scan in which the register bus's delayed reset can
  still enable an SRAM are covered by the top's scan check for its two fills
  only (no entry changed in 32 edges). No run shows that the gate alone
  blocks a write there.
