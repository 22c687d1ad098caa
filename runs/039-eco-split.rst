Run 039: ECO stage with an extraction between its repairs
=========================================================

The ECO stage of ``a75c362`` (``70b2dad`` carries the same code with
comments edited after the run) on release 1.1's routed database (flow run
038, ``5_2_route.odb``), run directly with 4 threads and the router pinned
to 4 threads (``ROUTE_THREADS=4``). The stage took 5,048 s.

Cause
-----

In run 038 the full round ran ``repair_timing -setup`` straight after
``repair_design``. Every net that the slew repair had changed (336 nets, 40
buffers and 53 resized cells) was then timed on wire-load models, which
OpenROAD reports as EST-0027, so the setup repair saw no violation on a
design routed at -0.529 ns, and the round's +0.266 ns came from the
extraction after the whole route.

Fix
---

The full round now repairs slew and capacitance, routes the whole design,
writes and extracts it, and only then repairs setup and hold, whose changes
are routed as in a patch round. Each repair logs the state it starts from
and the cells it inserted, resized and removed, counted from the database.

.. code-block:: text

   eco routed: setup -0.529 ns on 2 endpoints, hold -0.087 ns on 20
   eco round 1 slew repair: 40 cells inserted, 53 resized, 0 removed
   eco round 1 slew repair, after: setup 0.155 ns on 0 endpoints, hold -0.087 ns on 20
   eco round 1 slew repair: 336 nets changed
   eco round 1 setup repair, before: setup 0.196 ns on 0 endpoints, hold -0.075 ns on 19
   eco round 1 setup repair: 0 cells inserted, 0 resized, 0 removed
   eco round 1 hold repair: 87 cells inserted, 0 resized, 0 removed
   eco round 1: 174 nets changed
   eco round 1: setup 0.198 ns on 0 endpoints, hold 0.048 ns on 0
   eco round 2 clock repair: 10 cells inserted, 2 resized, 0 removed
   eco round 2: setup 0.199 ns on 0 endpoints, hold 0.027 ns on 0
   eco round 3: nothing to mend

.. list-table:: ECO stage on run 038's routed database
   :header-rows: 1

   * - figure
     - run 038 (8 threads)
     - run 039 (4 threads)
   * - setup seen by the full round's setup repair
     - +0.155 ns, wire-load models on 336 nets
     - +0.196 ns, extracted
   * - full round, setup / hold
     - +0.266 / +0.039 ns
     - +0.198 / +0.048 ns
   * - patch round 2, setup / hold
     - +0.232 / +0.022 ns
     - +0.199 / +0.027 ns
   * - after the ECO stage, setup / hold
     - +0.230 / +0.050 ns
     - +0.199 / +0.051 ns
   * - router passes, round 1's changed nets
     - whole route
     - 5 (174 nets)
   * - stage time
     - 2,280 s
     - 5,048 s

The setup repair had nothing to mend either way, and the stage ends
0.03 ns lower than run 038, already after the whole route (+0.196 ns
against +0.266 ns, whose route also carried the hold cells). The hold
repair still times a net that the setup repair changed on wire-load
models; here the setup repair changed none. The router ran on 4 threads, so
the default of 8 can route differently, and the final stage and sign-off
were not run on this database.

.. image:: 039-eco.png
   :width: 100%
