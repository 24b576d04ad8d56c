.. ===========================================================================
.. road_loop.rst : written by checks/road_loop_report.py, do not edit
.. ===========================================================================

================
Road-Loop Report
================

1 Inputs
========

Each road loop runs from a road's mask and sum registers back to the same
road's, inside one tile instance. Its worst path is taken from the flat
timing of the routed top, with all 16 instances linked to the tile's
netlist. The record was written at commit 54b4051 (clean work tree) on
2026-12-26 05:52 UTC.

The flat timing reports read are listed below.

===================================  ======  ============================================  ==========
Report                               Corner  Parasitics                                    Clocks
===================================  ======  ============================================  ==========
``build/checks/flat_timing_SS.txt``  SS      top and tile extracted, boundary nets joined  propagated
``build/checks/flat_timing_FF.txt``  FF      top and tile extracted, boundary nets joined  propagated
===================================  ======  ============================================  ==========

2 Road loops
============

The worst road-loop path of each instance and corner is listed below. Its
cells include the start and end registers, and the SLVT share is taken over
those cells. Every slack must be above zero.

=============  ======  ========  =====  =====  ========================================  =========================================
Instance       Corner  Slack ps  Cells  SLVT   Start register                            End register
=============  ======  ========  =====  =====  ========================================  =========================================
``u_tile_0``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_1``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_2``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_3``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_4``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_5``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_6``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_7``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_8``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_9``   SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_10``  SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_11``  SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_12``  SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_13``  SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_14``  SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_15``  SS      +50.8     18     50.0%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[8]$_SDFF_PP0_``
``u_tile_0``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_1``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_2``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_3``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_4``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_5``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_6``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_7``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_8``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_9``   FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_10``  FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_11``  FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_12``  FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_13``  FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_14``  FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
``u_tile_15``  FF      +345.4    17     35.3%  ``g_road[23].u_road.mask[1]$_SDFF_PP0_``  ``g_road[23].u_road.sum_h[7]$_SDFF_PP0_``
=============  ======  ========  =====  =====  ========================================  =========================================

The worst loop is that of ``u_tile_0`` at SS, at +50.8 ps.

3 Result
========

PASS: all 32 road loops have over 25 ps of slack at SS and positive slack at FF
