Run 046: a setup margin for the gatherer's select registers
===========================================================

Trials of the global-route, route and ECO stages on flow run 045's clock
tree database (``4_cts.odb``), run directly with ``openroad`` (global route
and route stage on 4 threads with detailed routing on 8, the ECO stage on
8 with ``ROUTE_THREADS=8``), with the flow of ``09fd2cb`` and one more
group in ``flow/closure_margin.tcl``: the gatherer's 384 select registers
(``u_gather.select_?_*_1*``).

Cause
-----

In run 045 the select stage was sign-off's worst path (``head_data[39]``
to ``select_q_low_1[55]``, +0.128 ns) and the one path that missed with
the kit's cell Liberty 0.1.4 (-0.008 ns at the slow corner). It runs from
the head beat's tag through the stalls to the select registers' load
enable, with seven ``buf_4`` fanout buffers in series along the
gatherer's rows. At global route it read +0.426 ns, so the repair saw
nothing to do there, and it came out at +0.246 ns routed.

Result
------

A margin of 0.30 ns left the select stage at +0.126 ns with the margin at
global route, so the repair did nothing for it; that trial was stopped in
the route stage. With 0.75 ns:

.. list-table:: Setup, slow corner, against run 045 (ns)
   :header-rows: 1

   * - figure
     - run 045
     - run 046 (select margin 0.75 ns)
   * - global-route repair: endpoints repaired, cells changed
     - 16; 12 resized, 2 buffers, 8 pin swaps
     - 66; 13 resized, 22 buffers, 8 pin swaps
   * - global route after repair: design, read, decode, select
     - +0.011, +0.899, +0.380, +0.426 before the repair
     - +0.011, +0.969, +0.473, +0.799
   * - routed, before the ECO stage
     - +0.246 (select stage)
     - +0.267 (``report_ready`` to ``report_data[27]``, an input path);
       read +0.334, decode +0.418, select above +0.27
   * - ECO full round, end
     - +0.140
     - +0.235 (no setup repair needed, 67 hold cells)
   * - ECO stage, end
     - +0.137, hold +0.035
     - +0.236, hold +0.022 (patch rounds: 6 clock buffers for register
       clock pins, 5 hold cells; none for useful skew)

``scripts/kit_liberty.sh`` on the ECO stage's database with the last
round's extraction (the final stage, its antenna repair and fill, and the
extraction of the shift step's changes were not run):

.. code-block:: text

   source    corner   mode     setup_ns     tns_ns   failing    hold_ns     tns_ns   failing
   kit       slow     func        0.117      0.000         0      0.002      0.000         0
   kit       fast     func        2.271      0.000         0     -0.004     -0.004         1
   kit       fast     shift      21.256      0.000         0     -0.043     -0.047         2
   platform  slow     func        0.243      0.000         0      0.057      0.000         0
   platform  fast     func        2.351      0.000         0      0.022      0.000         0
   platform  fast     shift      21.310      0.000         0     -0.006     -0.006         1

Setup with the kit's Liberty now meets by 0.117 ns. Hold does not: the ECO
stage's patch rounds repair hold to a margin of 0.02 ns, and the kit's
tables read hold 0.026 to 0.032 ns worse than the flow's at the fast
corner (run 045: +0.043 against +0.011 ns; here +0.022 against
-0.004 ns). The shift-mode figures are not judged here, since the SPEF
predates the shift step's repair. Run 045 met the kit's hold only because
its patch rounds left +0.043 ns. The patch rounds' hold margin is the
next change: the full round's 0.05 ns in every round.

The select margin is in ``flow/closure_margin.tcl`` from this run on.
