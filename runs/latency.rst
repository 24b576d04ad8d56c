.. ===========================================================================
.. latency.rst : written by checks/latency_report.py, do not edit
.. ===========================================================================

==============
Latency Report
==============

1 Runs
======

Every run of the top's bench was simulated from RTL, with the design's files
and the bench's own, at commit 54b4051 (clean work tree) on 2026-12-26 06:04
UTC. Latency is the bench's count of core cycles from a crossing's last hit
at the input ports to its last segment word at the output ports, and must be
at most 40 cycles in every run.

The worst latency of each run is listed below.

================  ============  ========  =====  ======
Run               Worst cycles  Crossing  Bench  Result
================  ============  ========  =====  ======
``workload``      35            1689      pass   pass
``boundary``      35            1695      pass   pass
``rank``          35            1691      pass   pass
``picks``         35            1689      pass   pass
``window``        35            1691      pass   pass
``thresholds``    35            1731      pass   pass
``fit_rounding``  35            1697      pass   pass
``tables``        35            1691      pass   pass
``resets_core``   35            1695      pass   pass
``resets_ctrl``   35            1692      pass   pass
``resets_both``   35            1695      pass   pass
``plane_off``     35            1730      pass   pass
================  ============  ========  =====  ======

2 Latency
=========

The worst latency is 35 cycles, set by crossing 1689 in run ``workload``,
against the limit of 40 cycles.

3 Throughput
============

The sustained run (``workload``) counts the hits taken in the cycles while
its crossings are sent. The block must take one hit a lane in every cycle,
which is 8 hits per cycle over the 8 lanes.

=====  ======  ==============  ========
Hits   Cycles  Hits per cycle  Required
=====  ======  ==============  ========
21760  2720    8.000           8.000
=====  ======  ==============  ========

4 Result
========

PASS: 12 runs, worst latency 35 of 40 cycles, 8 hits per cycle sustained
