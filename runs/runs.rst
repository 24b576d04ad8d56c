.. ===========================================================================
.. runs.rst : table of the runs that decided something
.. ===========================================================================

================
Buxton-MMTP Runs
================

1 Table
=======

Each run is named by level and number, and its record follows the table.
Setup figures are at SS with ideal clocks, 5% derates and 22 ps
uncertainty, unless the stage says otherwise. Hold, overflow and router
figures are given from the first routed stage on. Area is the placed cell
area without taps and fill. Sign-off rows give sign-off's own figures on
the routed layout (extracted parasitics, setup at SS, hold at FF, cells
without fill, decap or tap cells), and DRC is its count of judged markers.
Run A7 was a power and IR run alone on an intermediate grid, built from
the work tree after commit d34f13f with the grid changes of ba35419 but M7
straps still on a 21.6 um pitch; no commit holds that grid. In run A9 the
DRC column gives the 17 markers of sign-off's routing check (rt), its only
failed check. Release rows are sign-off's whole runs with the release bars
inside ``make signoff RELEASE=1``. Rows of level ECO are the top of
release 1.2, the plane-off ECO on the routed top of release 1.1; their
cells include the tiles' macros as release 1.1's top rows do. T8 is the
tile's whole run again on the same layout, because make had streamed its
GDS anew. P1 is the ECO's first whole run, which failed its clock slew and
its bound on rerouted nets; P2 is a run of placement, frozen, slack,
power, clocks, IR and goals on the layout that mends both; P3 is the
whole run with the release bars on that layout, which passed (console in
``runs/signoff/mmtp_plane_off_P3.txt``). T9, A15 and P4 are the whole
runs with the release bars inside ``make signoff RELEASE=1`` for release
1.2, on a clean clone. Run A12 failed
two checks only: its levels check found the tile's GDS rewritten since the
tile's last run, and its record check found 112 excepted endpoints against
64 (the tiles' scan inputs, new in the views) and the power without the
tiles. T6 and A13 are whole runs with ``--record`` on the same layouts.
Rows B0, C1 to C7 and D2 to D6 are release 1.3's before layout and
candidates (record in ``runs/power_recovery.rst``). C1's top failed only its
hold goal (6.1 ps at FF against 10 ps), and C7's top its setup and hold
goals. From D2 on, the flow extracts as sign-off does. The tile of D2 is
that of D3 to D6 cell for cell. D2's top failed the IR drop check (2.048%
on VDD) on an outline that had grown, D3's and D4's tops failed only the
goals' two pending rows, which the next commit removed, and D5's top failed
the rtl check (memories made of the merge's gated arrays) and the levels
check (tile GDS streamed again after the tile's run). D6 was not signed
off (41.4% SLVT cells at the top). D7's layouts are release 1.3's; its
top's first run failed only the levels check, because the tile's run
predated the last RTL change, and both levels were run again with
``--record``. The cells of D3 and D4 were not kept. Rows E1 to E4 are
the flow's final reports of the top (router markers 0), built to bring the
top's core skew within its bound on sign-off's extraction (record in
``runs/power_recovery.rst``, section 8); none was signed off. Their tile is
D7's. Rows L1 and L3 are the flow's final reports of the top with the
core skew trimmed after routing (record "Core Skew Trimmed After Routing",
section 4). L1 was built from the work tree before the trim was committed,
L2 was stopped after the eco stage, and none was signed off. Their tile is
E6's. Rows F1 and F4 are likewise the flow's final reports of the top
with the routed and held core trunk (record in ``runs/core_trunk.rst``).
F1's tile is E6's, and F4's is built with the spare-cell clusters.
Rows G1 to G4 are release 1.4's runs of both levels with the spare
clusters (record in ``runs/release_1_4.rst``). G1's tile failed its power
goal (4.201 mW) and G2's top its electrical and levels checks; G3 was
stopped in its recover stage. G4's rows are sign-off's runs with
``--record``, both SIGNOFF PASS.
Rows H1 are release 1.5's layout of the three RTL mends (record in
``runs/release_1_5.rst``). The tile's row is its whole run with the release
bars and the record compared, the top's its whole run with ``--record``,
both SIGNOFF PASS.
C3 to C6 were judged by the flow's reports. The sign-off folders of C1 and C2 were not
kept, so their area is not given.

======  ======  ========  ===========  ========  ========  =====  ========  ======  =========  ============
Run     Level   Commit    Stage        WNS ps    TNS ps    Hold   Overflow  DRC     Cells      Area um2
======  ======  ========  ===========  ========  ========  =====  ========  ======  =========  ============
T1      tile    8d10d91   place        +23.2     0         --     --        --      16,748     2,686.8
A1      top     8d10d91   place        0.0       0         --     --        --      46,767     6,294.9
A2      top     2fd9328   place        void      void      --     --        --      46,544     6,396.3
T2      tile    e809c13   place        +27.7     0         --     --        --      17,937     2,837.8
A3      top     e809c13   place        +20.9     0         --     --        --      47,841     6,654.9
A4      top     519a6ea   place        +34.4     0         --     --        --      47,877     6,571.2
A5      top     2f5db27   place        +37.8     0         --     --        --      47,854     6,607.2
T3      tile    3845518   sign-off     +28.6     0         +11.8  0         0       19,696     3,034.1
A6      top     3845518   sign-off     +16.3     0         +9.6   0         19,158  38,207     5,404.0
A7      top     (trial)   IR only      --        --        --     --        --      --         --
A8      top     ba35419   sign-off     +24.5     0         +9.6   0         0       38,516     5,487.5
T4      tile    718e453   sign-off     +47.2     0         +13.9  0         0       20,081     3,068.8
A9      top     718e453   sign-off     +23.8     0         +7.8   0         17 rt   37,863     5,470.9
A10     top     5d747a4   sign-off     +25.5     0         +10.3  0         0       37,341     5,411.2
T5      tile    a7bd891   release      +47.2     0         +13.9  0         0       20,081     3,068.8
A11     top     a7bd891   release      +25.5     0         +10.3  0         0       37,341     5,411.2
A12     top     7c842cd   sign-off     +24.0     0         +11.3  0         0       37,448     5,421.6
T6      tile    7c842cd   sign-off     +47.2     0         +13.9  0         0       20,081     3,068.8
A13     top     7c842cd   sign-off     +24.0     0         +11.3  0         0       37,448     5,421.6
T7      tile    3beadd0   release      +47.2     0         +13.9  0         0       20,081     3,068.8
A14     top     3beadd0   release      +24.0     0         +11.3  0         0       37,448     5,421.6
T8      tile    9c8f637   sign-off     +47.2     0         +13.9  0         0       20,081     3,068.8
P1      ECO     9c8f637   sign-off     +6.7      0         +9.6   0         0       37,546     5,436.0
P2      ECO     dbfb74f   sign-off     +6.5      0         +10.8  0         --      37,539     5,435.5
P3      ECO     81067de   release      +6.5      0         +10.8  0         0       37,539     5,435.5
T9      tile    64a1fe5   release      +47.2     0         +13.9  0         0       20,081     3,068.8
A15     top     64a1fe5   release      +24.0     0         +11.3  0         0       37,448     5,421.6
P4      ECO     64a1fe5   release      +6.5      0         +10.8  0         0       37,539     5,435.5
B0      tile    4b71113   sign-off     +47.2     0         +13.9  0         0       20,081     3,068.8
B0      top     4b71113   sign-off     +30.0     0         +10.8  0         0       38,659     5,579.5
C1      tile    479e961   sign-off     +53.6     0         +12.7  0         0       19,470     --
C1      top     68ad0de   sign-off     +26.1     0         +6.1   0         0       36,909     --
C2      tile    5ad5e9c   sign-off     +43.7     0         +11.9  0         0       18,872     3,000.8
C7      tile    e206b7c   sign-off     +43.7     0         +11.9  0         0       18,872     3,000.8
C7      top     e206b7c   sign-off     +18.1     0         +5.0   0         0       38,062     5,523.2
D2      tile    c841a4f   sign-off     +58.1     0         +13.7  0         0       19,281     3,022.0
D2      top     c841a4f   sign-off     +25.6     0         +15.8  0         0       38,354     5,631.8
D3      top     c872053   sign-off     +25.3     0         +15.5  0         0       --         5,697.1
D4      top     a7c5e1f   sign-off     +26.3     0         +10.7  0         0       --         5,664.7
D5      top     f60903e   sign-off     +29.2     0         +12.0  0         0       38,206     5,563.7
D7      tile    4c4a996   sign-off     +58.1     0         +13.7  0         0       19,281     3,022.0
D7      top     4c4a996   sign-off     +32.2     0         +12.1  0         0       38,550     5,592.3
E1      top     80bc6b6   final        +21.1     0         +12.0  0         0       38,438     5,561.8
E2      top     35f36ef   final        +26.3     0         +12.1  0         0       38,095     5,522.3
E3      top     08fb513   final        +23.4     0         +12.1  0         0       38,372     5,537.2
E4      top     4531fc8   final        +26.0     0         +12.1  0         0       38,017     5,515.0
L1      top     (trial)   final        +31.5     0         +12.0  0         0       38,208     5,564.5
L3      top     872597e   final        +29.3     0         +12.1  0         0       38,242     5,567.4
F1      top     df65863   final        +22.4     0         +12.1  0         0       38,152     5,524.5
F4      top     60c0836   final        +23.3     0         +12.1  0         0       39,305     5,624.8
G1      tile    7e31bf8   sign-off     +47.5     0         +12.0  0         0       19,454     3,066.7
G1      top     7e31bf8   final        +21.7     0         +12.1  0         0       38,521     5,626.6
G2      tile    936e741   sign-off     +46.0     0         +13.1  0         0       19,506     3,049.1
G2      top     65bba7d   sign-off     +26.4     0         +12.1  0         0       37,910     5,550.7
G4      tile    c30c57e   sign-off     +45.9     0         +13.1  0         0       19,505     3,049.0
G4      top     c30c57e   sign-off     +25.7     0         +12.0  0         0       38,610     5,684.2
H1      tile    6d9e952   sign-off     +45.9     0         +13.1  0         0       19,505     3,049.0
H1      top     6d9e952   sign-off     +25.5     0         +12.1  0         0       38,424     5,581.9
======  ======  ========  ===========  ========  ========  =====  ========  ======  =========  ============

2 Records
=========

The records of the runs are in this folder, one file each.

================================  ==============================================
Record                            Runs
================================  ==============================================
first_placement.rst               T1, A1
plane_relay.rst                   A2
sizing.rst                        T2, A3, A4, A5
routed_signoff.rst                T3, A6, A7, A8
closure.rst                       T4, A9, A10
release.rst                       T5, A11, T7, A14, T9, A15, P4, DRC coverage
boundary_timing.rst               A12, T6, A13, view accuracy
plane_off.rst                     T8, P1, P2, P3, the plane-off ECO
power_recovery.rst                B0, C1 to C7, D1 to D7, E1 to E5, release 1.3
skew_trim.rst                     L1 to L3, core skew trimmed after routing
core_trunk.rst                    F1 to F4
trial_eco.rst                     trial metal-only change on the spare clusters
release_1_4.rst                   G1 to G4, release 1.4
release_1_5.rst                   H1, release 1.5
road_loop.rst                     road-loop record (generated)
latency.rst                       latency record (generated)
road_loop_plane_off.rst           road-loop record of release 1.2 (generated)
latency_plane_off.rst             latency record of release 1.2 (generated)
================================  ==============================================

