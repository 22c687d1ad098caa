Run 043: ECO stage with sizing in place of useful skew
=====================================================

The ECO stage on flow run 042's routed database (``5_2_route.odb``), run
directly with 4 threads and ``ROUTE_THREADS=4``, with two lines of
``flow/eco.tcl`` changed from ``a75c362`` in a trial clone (not committed
to the flow): the full round's setup repair and every patch round's setup
repair call ``repair_timing -setup -setup_margin 0.1``, to the stage's
+0.1 ns target, and the patch rounds no longer delay clocks for useful
skew.

Cause
-----

Run 042's ECO stage met +0.1 ns only with two clock buffers for useful
skew, on the gatherer's read (``acc_q_2[5]``, +0.018 ns after the full
round) and the register decode (``reg_rdata[26]``, +0.078 ns). Release 1.2
must keep release 1.1's sign-off setup of +0.1 ns with no such buffer.

Result
------

.. code-block:: text

   eco round 1 setup repair, before: setup -0.005 ns on 1 endpoints
   eco round 1 setup repair: 0 cells inserted, 2 resized, 0 removed
   eco round 1 setup repair, after: setup 0.234 ns on 0 endpoints
   eco round 1 hold repair: 59 cells inserted, 0 resized, 0 removed
   eco round 1: setup 0.011 ns on 0 endpoints, hold 0.050 ns on 0
   eco round 2 clock repair, after: setup 0.181 ns on 0 endpoints
   eco round 2: setup -0.004 ns on 1 endpoints, hold 0.030 ns on 0
   eco round 3 clock repair, after: setup 0.182 ns on 0 endpoints
   eco round 3: setup -0.004 ns on 1 endpoints, hold 0.030 ns on 0
   eco round 4 clock repair, after: setup 0.171 ns on 0 endpoints
   eco round 4: setup -0.004 ns on 1 endpoints, hold 0.030 ns on 0

With the margin the full round's setup repair took the read from -0.005 to
+0.234 ns with two resized cells, and after its hold cells and the routing
of the 125 changed nets the extraction read +0.011 ns. Each patch round
then swapped pins on the read's last gates into ``acc_q_2[5]``, which the
resizer estimated at +0.17 to +0.18 ns, and each time the extraction of
the routed change read -0.004 ns. The resizer times the nets that it has
just changed on wire-load models, and on the read's long nets in the
crowded middle of the corridor that estimate is 0.18 ns optimistic, the
same fault that run 039 took out of the full round. Sizing in the patch
rounds therefore does not converge here, and the flow keeps run 042's
patch rounds. The read needs margin before the ECO stage, not in it: it
misses by 0.126 ns routed and meets by 0.724 ns at global route, where the
estimate is even more optimistic for it than for the design as a whole.

.. list-table:: ECO stage on run 042's routed database
   :header-rows: 1

   * - figure
     - run 042 (useful skew, 8 threads)
     - run 043 (sizing to +0.1 ns, 4 threads)
   * - full round's setup repair, before / after
     - -0.005 / +0.076 ns (1 resize)
     - -0.005 / +0.234 ns (2 resizes)
   * - full round, end
     - +0.018 ns
     - +0.011 ns
   * - patch rounds
     - +0.145 ns after round 2 with 2 useful-skew buffers
     - -0.004 ns after rounds 2, 3 and 4
   * - clock buffers for useful skew
     - 2
     - 0

The final stage and sign-off were not run on this database.

.. image:: 043-eco.png
   :width: 100%
