.. ===========================================================================
.. design_review.rst : MMTP failing cases, fixes and coverage
.. ===========================================================================

=========================
Buxton-MMTP Design Review
=========================

1 Design cases
==============

Each case below is a concrete input, setting or layout under which the first
MMTP design gave a wrong or lost segment, missed a limit or left a figure
undefined. Cases R1 to R10 were found in the first design and cases C1 to
C6 in the design with those fixes applied. Every fix is now part of the MMTP
Block Specification or the MMTP Interface. Cases E1 to E5 come from the
review of the plane-off ECO of release 1.2 and are given in section 7.
Cases P1 to P5 come from the review of release 1.3's power plan and are
given in section 8, and cases S1 to S5 from the review of release 1.4's
plan in section 9.

A High case gives wrong data, misses a limit or leaves a sign-off figure
undefined in normal operation. A Medium
case needs an out-of-range setting, a scan operation or a badly timed reset,
or it costs timing margin.

In the tables, the Spec. column gives the section of the MMTP Block
Specification that holds the fix, or of the MMTP Integration Notes where it
reads Notes. The Covered by column names the testbench run (``+test=NAME``)
or the physical check of section 5. The
numbers use the default size of 24 roads per tile (W = 22).

2 Datapath
==========

The datapath cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 6 14

   * - Case
     - Failing case
     - Sev.
     - Fix
     - Spec.
     - Covered by
   * - R1
     - A crossing whose only track hits all eight planes in slot 0 cannot
       leave before slot 33 has passed. Its segment word then comes more
       than 60 cycles after that hit, against a limit of 40 cycles counted
       from the last hit.
     - High
     - Latency is counted from the crossing's last input slot (slot 33, or
       the cycle before an early strobe) to its last segment word.
     - 3.7
     - ``+test=workload``
   * - R5
     - With strobes every 4 cycles a crossing can give four segments, and
       the fit reads every table in every cycle, so a control access to a
       table never completes. With strobes every 3 cycles the output cannot
       send four words, and with a strobe in every cycle each tile has two
       candidates a cycle for a port that carries one.
     - High
     - A window lasts at least 5 cycles. A strobe in slots 1 to 4 is
       ignored and counted in IGNORED_STROBES.
     - 3.1, 4.1
     - ``+test=window``
   * - R3
     - Tracks in bins 5 and 8 both hit all eight planes. Roads 4 to 9 are
       all candidates with eight hits, the lower index wins every
       comparison and only road 4 survives, which loses the second track.
     - High
     - The rank key is the hit count, then the smaller magnitude of sum_h,
       then the lower road index. The road at each track's centre survives.
     - 3.4
     - ``+test=rank``
   * - C4
     - Track A hits all planes in bin 100 at offset +5 and track B in bin
       102 at -5. A's hits arrive first on planes 0 and 1 and B's on planes
       2 and 3. Road 101 takes both with corrected offsets -17 and +17, has
       eight hits and a sum_h of 0, and removes roads 100 and 102. One false
       segment replaces two tracks.
     - High
     - A road is a candidate only if at least one accepted horizontal hit
       lies in its own bin (the own flag).
     - 3.3, 3.4
     - ``+test=rank``
   * - R2
     - All hits of one track lie in bin 23. Roads 22 and 23 (tile 0) and
       road 24 (tile 1) have eight hits each. The lower index wins, so tile
       0 keeps road 22 and tile 1 keeps road 24. They are not neighbours,
       and the track is sent twice.
     - High
     - First fixed by reporting edge roads to the merge. That fix is
       replaced by the guard roads of C3.
     - 3.4
     - ``+test=boundary``
   * - C3
     - Tile 5 holds roads 120 to 143. Eight-hit tracks in bins 119 and 144
       make roads 120 and 143 candidates with no better neighbour inside the
       tile, and a seven-hit track sits in bin 131. The tile sends roads 120
       and 143 as its best two and the merge drops both as duplicates, so
       three tracks give two segments.
     - High
     - Each tile holds one guard road beyond each end, fed by the same
       broadcast and never sent, and removes edge duplicates before it
       chooses its best two. The lane decode covers the guard roads' bins.
       The edge-road report and the merge's boundary removal are gone. R1 to
       R10 were worked again on this design, and the tile rule is then the
       sector-wide neighbour rule.
     - 1.2, 3.4
     - ``+test=boundary``
   * - R9
     - With THR_H at 0, a track on planes 4, 5 and 6 alone makes a
       candidate with no horizontal hit, and the fit divides by zero. Values
       5 to 7 of the 3-bit fields had no meaning.
     - Medium
     - A candidate needs at least one horizontal, one U and one V hit
       whatever the thresholds. The MMTP Interface (section 4.2) gives the
       outcome of values outside 1 to 4.
     - 3.4
     - ``+test=thresholds``
   * - C1
     - In road 17 (centre 385), horizontal slopes 384, 384 and 383 give a
       sum_h of -4. Truncating -4/3 toward zero gives 384, while the average
       383.67 truncates to 383, and the index sH[12:5] reads 12 instead of
       11. In road 4 (centre 99), U slopes 100 and 101 and V slopes 101 and
       102 average 101, but truncating each pair first gives 100.
     - High
     - Every division rounds toward minus infinity, which truncates each
       average slope once. The U and V averages keep their fractions until
       the stereo mean and difference are formed.
     - 3.6
     - ``+test=fit_rounding``
   * - R6
     - Indexed by the top 8 bits of their operands, the phi and deflection
       tables would be almost unused. The slope difference of a road is at
       most about 65 codes, so its top 8 bits take four values.
     - High
     - Each index window is placed where the operand's range fills the
       table. The operands formed from differences use a low window that
       saturates. The first phi window still reached only 32 of 256 entries
       over the workload, and was narrowed to the range of a track inside
       one road, after which the workload reads 80.
     - 3.6
     - ``+test=tables``, ``+test=workload`` (entries read per table:
       172, 158, 172, 80, 112)

3 Control, resets and scan
==========================

The cases of the control port, the resets and scan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 6 14

   * - Case
     - Failing case
     - Sev.
     - Fix
     - Spec.
     - Covered by
   * - R4
     - A core reset alone clears the core's copy of the request toggle, and
       the held write is performed again. A control reset alone clears the
       request toggle, and the core performs an access that was never sent.
       An access answered with SLVERR can still write its table entry.
     - High
     - Either reset clears the handshake on both sides, and a request that
       the core has not started is dropped. Chip enable of each SRAM is
       gated by the register bus's reset after the last register. A core
       reset gives no SLVERR (C6).
     - 5.1, 5.2, 6
     - ``+test=resets_core``, ``+test=resets_ctrl``, ``+test=resets_both``
   * - C6
     - A table write is performed at core edge N and the core reset acts at
       N + 1, before the acknowledge returns. The write is answered with
       SLVERR, which was said to have no effect, yet the entry has changed.
     - Medium
     - The register bus, the core registers and the SRAM enables take the
       core reset only after seven low samples in a row, when READY has
       fallen and every accepted access has been performed and
       acknowledged, so a core reset never gives SLVERR.
     - 5.2
     - ``+test=resets_core``
   * - R10
     - Scan shifts all ones with both resets held. The flops that drive
       chip enable, write enable, address and data then all hold 1, and the
       first functional edge writes 0xFFFFFFFF into entry 255 of every
       table.
     - Medium
     - Chip enable is forced low while ``scan_en`` is high and while the
       register bus is in reset. Tables are undefined after scan and must
       be written again.
     - 6
     - ``scan-sim-top`` (tables preloaded, all-ones shift with both
       resets held, functional edges in reset, reload and read-back of all
       1,280 entries over AXI4-Lite) and ``+test=tables`` (scan with and
       without resets, reset, reload and read-back). The netlist run found
       that the first edge after shift can still enable an SRAM, because
       the registered reset is in a chain. The tables survived there only
       because the fit's read blocked the write, so the specification now
       states the limit and keeps the reload rule

4 Physical design
=================

The cases of the floorplan, the clocks and the power grid are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 6 14

   * - Case
     - Failing case
     - Sev.
     - Fix
     - Spec.
     - Covered by
   * - R7
     - A top utilization of 62% had no defined area. Over the whole die it
       counts the tiles and reads about 75%, while the top's own cells over
       the area outside the tiles read about 22%.
     - High
     - Top utilization is the top's own cells and SRAMs over the hub and
       the west strip.
     - 8.1
     - Floorplan check
   * - C2
     - The core tree is about 300 ps deep. The segment output keeps
       733.8 - 400 - 22 = 312 ps inside the block, and a budget counted from
       the clock pin loses 300 ps of it to the tree. The budgets hold only
       against the mean register arrival, which is true on the chip only if
       the neighbours' registers see about the same insertion.
     - High
     - Port budgets count from the mean clock arrival at the port
       registers, and the constraints use the same reference. The MMTP
       Integration Notes (section 2) give both clocks' insertion delay at
       each corner as a requirement on the neighbours' clocks.
     - Notes 2
     - Sign-off port budget and clock checks (pass, run A8); insertion
       figures in the Integration Notes (section 2.1)
   * - R8
     - At the register bus the core tree is about 300 ps deep and the
       control tree about 50 ps. Request bits need 110 to 170 ps of hold
       padding at FF, the response loses the same skew from setup, and the
       pins were taken as perfectly aligned.
     - Medium
     - A delay stage at the control tree's root matches its insertion to
       the core tree's at the register-bus registers, and both sides of the
       register bus are placed together. The pins must rise within 20 ps,
       which the constraints add as uncertainty between the clocks.
     - 7, Notes 1
     - Flat timing report: register-bus crossings at +23.1 ps setup (SS)
       and +32.3 ps hold (FF) with the trees 31.0 ps apart at SS, run A8
   * - C5
     - The top's static drop analysis loaded only the SRAMs, while the tiles
       hold about 90% of the cells.
     - High
     - Each tile's power is taken from its own sustained-workload run and
       applied at its supply pins in the top's analysis. The top's check
       fails when a macro has no power figure.
     - 9
     - Sign-off IR-drop check with each tile at its own run's 4.51 mW:
       1.55% on the top's grid, run A8

5 Coverage
==========

The testbench runs are listed below with their stimulus and checks.

==========================  ======================================================
Run                         Stimulus and check
==========================  ======================================================
``+test=workload``          sustained traffic with hits in the last slot, worst
                            latency reported as ``latency_cycles`` (at most 40),
                            entry coverage of each table
``+test=window``            strobe spacings of 1 to 6 and 34 cycles, a doubled
                            and a missing strobe, each with a table access in
                            flight
``+test=rank``              equal tracks 1 to 4 bins apart inside a tile and
                            across a tile boundary, the case of C4
``+test=boundary``          tracks in the first and last bin of every tile, alone
                            and in pairs, the case of C3
``+test=thresholds``        THR_H and THR_S at 0, 1, 4 and 7 with tracks that
                            just meet and just miss them
``+test=fit_rounding``      the cases of C1
``+test=tables``            entry coverage of each table by the reference model
``+test=resets_core``       core reset during traffic and in each cycle of a
                            transfer, an access in the first cycle after it,
                            then the sweep of ``+test=reset_accept``
``+test=resets_ctrl``       the same for the control reset
``+test=resets_both``       the same for both resets together
``+test=reset_accept``      core reset in each of 16 cycles after the start of a
                            stream of register, table and unmapped accesses,
                            each kind leading in turn, without and with the fit
                            reading the tables. No handshake after the last open
                            edge, every accepted transfer answered in full by
                            core edge S + 7, reset values and the entries written
                            from S on read back.
``+test=phi_width``         at 12 roads a tile, candidate 40 with d = 65 and every
                            RECIP_H entry 0x0003FFFF, phi index 255 and phi 63
                            (``make sizes``)
``+test=stereo_width``      at 12 roads a tile, candidate 60 with a U sum of
                            +128, segment word 0x64E5C3C1 (``make sizes``)
``+test=stereo_extremes``   at 12 and 24 roads a tile, stereo hits at the far
                            ends of the neighbouring bins and random RECIP_H
                            entries, until the sums and d reach the ends of
                            their ranges (``make sizes``)
==========================  ======================================================

The physical checks are listed below.

========================  =====================================================
Check                     Scope
========================  =====================================================
Floorplan check           top and tile utilization as defined in section 8.1 of
                          the specification, at every placement
Flat timing report        road loops of all 16 instances, register-bus paths
                          and tile boundaries at SS and FF (``make checks``)
Port budget, clock        sign-off checks of the port budgets and the clock
checks                    insertion on the routed top
IR-drop check             sign-off static drop of the top with every tile's
                          power, fed at the bumps
Scan shift simulation     zeros, ones, an alternating and a random pattern
                          through every chain of both routed netlists, then
                          at the top the R10 sequence with the tables
                          (``make checks``)
Probe runs                every bench run with the checks on the gated
                          clocks, the SRAM chip enables and the register bus
                          reset at each handshake (``make probes``)
========================  =====================================================

6 Mutant survivors
==================

Sign-off draws mutants from the RTL and runs the testbench on each. The
survivors of the last runs (the tile's and the top's mutant runs on the
final bench, sign-off's numbering of release 1.5's runs) are listed below,
each with the reason no port or register that the bench reads shows it.
The bench checks the gated clocks and the SRAM chip enables only when it
is built with ``MMTP_PROBES``, because sign-off's design check refuses
references into the design, so sign-off's own mutant runs do not see those
checks. ``make probes`` runs every bench run with them. Each survivor
stays a listed weakness of sign-off's mutant score.

========  ===========  ==============================================================
Level     Mutant       Change and reason
========  ===========  ==============================================================
tile      18           ``offset_above[7]`` of the first stereo lane's decode stuck
                       at 0. The mapper delivers offsets of -10 to 10 only
                       (specification, section 2.1), also with the plane registers
                       at the ends of their ranges, which ``+test=tables`` sets.
                       The corrected offset o + 21 then lies in 11 to 31, so bit 7
                       of the 8-bit field is never 1. An evaluation of the
                       mapper's arithmetic (shift 16, reciprocal 3121) over all
                       8,192 slopes, outside the bench, gave no offset outside
                       -10 to 10, so no test from the top's ports can show this
                       mutant. A test
                       would have to drive the tile's own ports with offsets that
                       section 2.1 rules out. No probe covers it.
top       5            a road clock gate's test enable stuck at 0. It acts only
                       while ``scan_en`` is 1, and a road without a hit or clear
                       reloads its own value, so no register changes in the RTL.
                       The probes catch the missing road clock in the scan part
                       of ``+test=tables``. A check from the ports while
                       ``scan_en`` is 1 would not hold on the laid-out netlist,
                       where ``scan_en`` shifts the chains.
top       18           the port sample of the core reset stuck at 0 in the register
                       bus's reset (``u_control``), which then follows only the six
                       later samples. Seven low samples take the same edges as six
                       in a reset of at least 16 cycles, so the bus enters the
                       reset as before and only leaves it one core cycle later.
                       READY opens no earlier than the third edge after the first
                       high sample, and the first access starts a cycle after
                       that, so no port shows the later release. The probes'
                       check of the bus reset against the last seven port
                       samples fails on it (``+test=resets_core`` built with
                       ``MMTP_PROBES`` on a copy of the RTL with the change).
top       91, 97, 100  a road clock gate's enable (91, 97) or a lane position
                       gate's enable (100) stuck at 1. Without a hit in the
                       road's three bins and without a clear, the road's next
                       state equals its present state, and a position register
                       is gated only while it and its next value are zero, so
                       the extra edges reload the same values and change only
                       power. The tile's own run proves six such changes
                       equivalent. The probes' clock checks catch them.
========  ===========  ==============================================================

7 Release 1.2 review
====================

Release 1.2 adds the field PLANE_OFF (MMTP Interface, section 4.3) as a
functional ECO on the routed top of release 1.1, with the RTL changed by
the patch in ``eco/plane_off`` only. The cases found in the review of that
ECO are listed below. Severity is graded as in section 1. In this table the
Spec. column reads Intf. for a section of the MMTP Interface, and ECO where
the fix lies in the ECO's layout steps and no document holds it. The ECO
bench is the testbench with the patches of ``eco/plane_off`` applied.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 6 14

   * - Case
     - Failing case
     - Sev.
     - Fix
     - Spec.
     - Covered by
   * - E1
     - Fill taken out and put back with the layout tool's own commands
       either rebuilds the fill of the whole top or places new fill in the
       sites that the ECO's cells left free. The frozen comparison then
       counts added cells that carry no ECO name and cannot be listed
       before the run, and the ECO fails its own goals.
     - High
     - Fill is removed one instance at a time, under the new cells'
       footprints only, and the gaps are filled again with cells named with
       the ECO's prefix (``eco_plane_off_``). The goals count fill apart
       from logic. The except list does not name the removed fill
       (``FILLER_``): sign-off compares no physical cell, and such an entry
       fails as one that matches no change.
     - ECO
     - The ECO's sign-off (runs P1 to P4), frozen check
   * - E2
     - On the nearest clock leaf, a new register can land behind another
       register's clock gate and never capture a THRESH write. On an
       ungated leaf, eight more clock pins and their wire delay every sink
       of that leaf by a few ps. Among them are the register-bus crossing
       registers and the port registers, which have 11.3 ps of hold left at
       FF.
     - High
     - The new registers get clock leaf buffers of their own on the
       ungated ``core_clk`` branch. The RTL holds their value with a
       multiplexer, not a gated clock. After the edit the whole top is
       timed and repaired in both modes at SS and FF.
     - ECO
     - The ECO bench's ``+test=plane_off`` run on the ECO's netlist
       (sign-off's gate simulation), with a THRESH write that turns each
       plane off. The ECO's sign-off (runs P1 to P4), slack check.
   * - E3
     - The register bus and the notch lie 320 to 430 um apart. Eight
       single-cycle nets would cross the die with repeaters only in the
       hub, the west strip and the channels, where the architecture gives
       its own transfers across the die a registered stage. The first
       estimate of 40 to 60 cells left out the repeaters and reset gates.
     - High
     - One relay register per bit, placed beside each valid gate, is added
       in the RTL patch, and the interface states the relay's cycle. The
       estimate is 80 to 120 cells, with fill counted apart.
     - 4.3, Intf. 4.3
     - The ECO's sign-off (runs P1 to P4) and the flat timing of the ECO's top
   * - E4
     - One THRESH write that sets a PLANE_OFF bit and lowers a threshold
       ranks the crossings still in the pipeline, built with the plane on,
       at the lowered threshold, because the thresholds act about eleven
       cycles after the ingest.
     - High
     - The two fields are changed in separate writes at least 45 core
       cycles apart, PLANE_OFF first when a plane goes off and the
       threshold first when it comes back.
     - Intf. 4.3
     - The ECO bench's ``+test=plane_off`` run, both orders checked
       against the reference model
   * - E5
     - With the prefix on every new cell, equivalence cannot match the new
       registers with the patched synthesis. Register names without the
       prefix escape every list that selects the ECO's cells by it.
     - High
     - The registers keep the patched synthesis netlist's names
       (``u_control.u_regs.plane_off_q[p]`` and
       ``u_plane_off_relay.out_value[p]``) and are listed by name in the
       except and clock-tree lists. Every other new cell carries the prefix
       ``eco_plane_off_``.
     - ECO
     - The ECO's sign-off (runs P1 to P4), equivalence and frozen checks

8 Release 1.3 review
====================

Release 1.3 lowers the power of both levels on a new layout of the RTL that
holds the plane-off field (MMTP Block Specification, section 11). The
before layout is run B0, that RTL laid out with release 1.2's flow
unchanged. The cases found in the review of the power plan are listed
below. Severity is graded as in section 1. In this table the Spec. column
reads Goals where the fix is a goal of the sign-off configurations
(``signoff/mmtp_tile.toml`` and ``signoff/mmtp.toml``), Flow where it lies in
the layout settings, and Checks for a section of ``checks/README.rst``.
Note that cases P1 to P5 are not the runs P1 to P4 of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 6 14

   * - Case
     - Failing case
     - Sev.
     - Fix
     - Spec.
     - Covered by
   * - P1
     - The block bound of 122.0 mW is about the sum of 16 tiles at
       4.17 mW, the SRAMs as in run B0 and the top's own logic a tenth
       under B0's 29.31 mW. Held at the block alone, it passes a layout
       whose tiles save more than planned while the top's own logic saves
       nothing, or the reverse.
     - High
     - Each level has its own bound. The tile's ``power_mw`` must be at
       most 4.17 mW and the block's at most 122.0 mW, and the top's own
       logic must lie at least 10% under B0's 29.31 mW.
     - Goals, Checks 12
     - Sign-off's power goals at both levels, and the own-logic verdict of
       ``make power-breakdown``
   * - P2
     - Power recovery gives the setup slack above its margin to smaller
       cells and higher Vts. With the top's margin of 20 ps, the tile's
       road loop would end near 20 ps at SS, under its own target of
       25 ps. The loop is judged in flat timing, which can read up to 2 ps
       worse than the tile's view.
     - High
     - The tile's recovery margin is 27 ps, which keeps the loop 2 ps above
       its target for the views. The road-loop record fails a loop of 25 ps
       or less at SS.
     - Flow, Checks 13
     - The road-loop record's floor of 25 ps at SS in all 16 instances,
       and its failure on a report with one loop at +24.0 ps
   * - P3
     - The top's own power is the block's figure less 16 tiles and five
       SRAMs, about 29 of 132 mW. A tenth of it is about 2.9 mW, close to
       a 2% error on the block's figure (2.6 mW), so a split judged
       against the block can neither show the saving nor refute it.
     - High
     - The breakdown takes every instance's figure from sign-off's own
       table and puts each instance in exactly one group. The groups must
       add up to the level's own figure within 2% of that figure, which is
       about 0.6 mW at the top.
     - Checks 12
     - The breakdown's 2% verdicts at both levels, and its failure on the
       tile's table with the hold buffers' rows removed (5.71% short)
   * - P4
     - The tile clock pins are tapped along one spine, fed in the middle of
       a channel. Pins 0, 88 and 176 um from the feed differ by about 28 ps
       of wire, which a delay cell cannot trim at both SS and FF.
     - High
     - A trunk of equal branches reaches every tile pin through the same
       stages and the same wire. Its root cell is chosen so that the tile
       registers meet the top's own registers at SS and FF.
     - 7.1, 8.4
     - The clock report's bound of 25 ps on the flat spread at SS and FF,
       which fails on release 1.2's layouts (39.0 ps at SS). Run D7 missed
       it too (31.9 ps at SS, 28.7 ps at FF), on the merge's gated leaves
       rather than on the tile pins. Run E5, with the tree's clusters
       bounded to 40 um, met it (23.6 / 18.9 ps) but failed the drop;
       release 1.3's run E6 misses it at FF (23.8 / 30.3 ps,
       ``signoff/pending``)
   * - P5
     - Release 1.2's top met setup at SS by +6.5 ps, under the top's floor
       of 20 ps. The ECO's hand-placed read term of THRESH bits [15:8]
       lengthened the core-reset paths to ``rdata_q``. Recovery would have
       no slack to give, and the setup goal would fail before any power
       saving.
     - Medium
     - The field is synthesized with the rest of the RTL, which removes
       the hand-placed term. The setup floor is a sign-off goal of 20 ps
       at both levels, and the top's recovery keeps it.
     - 11, Goals
     - Run B0's sign-off at +30.0 ps at SS, and the setup goal of 20 ps

9 Release 1.4 review
====================

Release 1.4 lays both levels out again with spare cells for metal-only
changes (MMTP Block Specification, section 12), and tries the two core
clock bounds that release 1.3 left open once more. The cases found in the
review of its plan are listed below, graded as in section 1. The Spec.
column reads Checks for a section of ``checks/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 6 14

   * - Case
     - Failing case
     - Sev.
     - Fix
     - Spec.
     - Covered by
   * - S1
     - The trunk was routed first and called held, but the router moves
       clock trunks even when their wires are marked fixed, as it did from
       E5 to E6. A root chosen after routing swaps a cell with other pin
       places and reroutes the very net that detoured, and a trial that
       checks only cell places would not see a moved trunk.
     - High
     - The trunk is routed alone, extracted with sign-off's extractor,
       and its root chosen on that extraction at SS and FF. It is routed
       again if the root's pins moved, and held as special wiring while
       the rest is routed. The trial compares the trunk's wiring before
       and after.
     - 7.1, 8.4
     - The route stage's comparison of the held wiring (20 trunk nets
       identical in run G4), the clock report's trunk section, and the
       trial's comparison at the top
   * - S2
     - Seven of thirteen spares were fractional drives, which the flow
       keeps out for pin access. An ECO that needs the AOI22 between fixed
       neighbours can meet a pin with no access point, while a trial of
       one gate passes on an inverter.
     - High
     - Whole drives (NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2), 6.70 um
       a cluster, and a trial that wires every spare type of one cluster
       at each level, judged by sign-off's frozen check with base_layers
       kept.
     - 12.1, 12.4
     - ``make trial`` at both levels (``runs/trial_eco.rst``)
   * - S3
     - DFFHQNx1 has no scan pins, so a spare made into a register bit
       could never join a chain in metal. A scan check that skips
       ``spare_*`` by name still passes on it.
     - High
     - Spare flip-flops are SDFHx1 with D, SI, SE and CLK tied low. The
       scan check exempts a flip-flop by its structure alone, so a spare
       put to use fails until it is chained.
     - 12.3
     - The scan check's item ``scan: every flop chained``, seen to fail on
       a loaded spare flip-flop (``make spare-check-faults``)
   * - S4
     - E6's skew at SS runs from the merge's slots (341.6 ps) to the plane
       relay and register banks (367.6 ps), the top's own registers, which
       the trunk does not reach. The leaf step of E1 to E4 moved the
       latest leaves 3 to 4 ps later in each round of routing.
     - Medium
     - A lever after the final route at those two ends, judged on
       sign-off's extraction, and not the leaf step of E1 to E4.
     - 7.1
     - The clock report's skew bound at the top: met on release 1.3's
       tree (run L3, 22.7 / 22.0 ps), missed on runs G4 (27.2 / 26.9 ps)
       and H1 (26.9 / 26.0 ps, ``signoff/pending``)
   * - S5
     - 16 x 280 + 420 is 4,900 cells, not 3,780, and 0.4% of the top's
       regions counted clusters in the bus channels.
     - Low
     - No spares in the channels. The counts are taken from the layouts:
       12 spares and a tie cell a cluster (the plan's table, whose 6.70 um
       and 29 tied pins count twelve spares), 260 a tile, 416 at the top,
       4,576 in the block. Utilization with spares is given at placement.
     - 12.2
     - The spare check and the placement check of both levels
