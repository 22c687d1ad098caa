Run 044: setup margins for the gatherer's read and the register decode
======================================================================

Two trials of the global-route and route stages, and of the ECO stage, on
flow run 042's clock tree database (``4_cts.odb``), run directly with
``openroad`` (global route on 4 threads, detailed routing on 8 and 6
threads, the ECO stage on 6 with ``ROUTE_THREADS=6``), with the flow of
``09fd2cb`` in the trial copies: ``flow/closure_margin.tcl`` sets a setup
uncertainty on the capture registers' clock pins of two groups for the
global-route stage's setup and hold repairs and the route stage's sizing,
and takes it off before any figure is reported. Trial A asked 0.90 ns more
on the gatherer's read and 0.30 ns more on the register decode, trial B
1.20 and 0.45 ns; B's sizes are those of ``09fd2cb``.

Cause
-----

In run 042 the read met by 0.724 ns after the global-route repair and
missed by 0.126 ns routed, and the register decode fell from +0.256 to
+0.114 ns. ``scripts/estimate_compare.tcl`` on run 042's routed database
(its own guides, the flow's fitted layer values) still read the read at
+0.406 ns against -0.126 ns extracted. Net by net along the worst read
path, the extraction finds 20 to 45% more capacitance on the long Metal4
and Metal5 nets through the crowded middle of the corridor (for example
56.6 against 80.9 fF on 287 um, 155.3 against 191.2 fF on 796 um), and
the stages that drive them lose 0.1 to 0.2 ns each. The rest of the miss
(+0.724 against +0.406 ns on the estimate) comes from the antenna repair,
which rerouted 2,780 nets after the repair had timed them. The repair saw
no violation on either group, so it did nothing for them.

Result
------

.. list-table:: Setup, slow corner, against run 042 (ns)
   :header-rows: 1

   * - figure
     - run 042
     - trial A (0.90 / 0.30)
     - trial B (1.20 / 0.45)
   * - global route, before repair
     - -1.154
     - -1.154
     - -1.154
   * - read and decode after the slew repair, as timed / with the margins
     - +0.762 / none, +0.317 / none
     - +0.762 / -0.138, +0.317 / +0.017
     - +0.762 / -0.438, +0.317 / -0.133
   * - cells changed by the setup repair
     - 2 buffers, 1 pin swap
     - 3 resized, 2 buffers, 1 pin swap
     - 12 resized, 2 buffers, 8 pin swaps
   * - global route after repair: design, read, decode
     - +0.011, +0.724, +0.256
     - +0.009, +0.289, +0.273
     - +0.011, +0.899, +0.380
   * - routed, before the ECO stage: design, read, decode
     - -0.126, -0.126, +0.114
     - +0.124, +0.184, +0.124
     - +0.246, +0.544, +0.685
   * - ECO full round: after the slew repair and its routing
     - -0.005
     - not run (stopped)
     - +0.150 (gatherer select, ``head_data[39]`` to
       ``select_q_low_1[55]``); read +0.638, decode +0.502
   * - ECO full round, end
     - +0.018
     - not run
     - +0.140 (no setup repair needed, 56 hold cells)
   * - ECO stage, end (patch rounds)
     - +0.145 with 2 clock buffers for useful skew
     - not run
     - +0.144 (``head_data[39]`` to ``select_q_low_1[55]``), hold
       +0.035 ns; round 2 added 9 clock buffers for register clock pins
       over 150 ps and none for useful skew, round 3 had nothing to mend

Trial A met its margins with three resized cells, but the global route
after the repair put the read back to +0.289 ns: the read's global routes
move by half a nanosecond from one global route to the next. Trial B's
larger margins held through that, and its routed design meets by
0.246 ns before the ECO stage, with the gatherer's select stage
(``head_data[39]`` to ``select_q_high_1[36]``) as the worst path, the read
at +0.544 ns and the decode at +0.685 ns. The ECO stage's setup repair then
has nothing to mend, the full round ends at +0.140 ns and the stage at
+0.144 ns, above the +0.1 ns target, with no clock buffer for useful skew.
The worst path is now the gatherer's select stage, from the entry head's
``head_data[39]`` to the select registers, which no margin covers. Trial A's ECO stage was
stopped once trial B's routed figures were in.

The release run of ``09fd2cb`` (run 045, 8 threads) reproduced trial B's
global route and routed figures to the picosecond.

.. image:: 044-margins.png
   :width: 100%

Trial B after detailed routing. Its global-route congestion map is
``044-congestion.png``.
