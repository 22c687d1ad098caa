Run 014: first make signoff, stopped before detailed routing
============================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran in a clean clone of
``be3c656`` with an empty build folder. The stages up to the clock tree
repeated runs 012 and 013 exactly (placement A with the trunk), as the flow
is deterministic at a fixed thread count:

.. list-table:: Run 014 by stage
   :header-rows: 1

   * - stage
     - time (s)
     - slow setup WNS (ns)
     - hold WNS (ns)
   * - synthesis
     - 60
     -
     -
   * - floorplan
     - 5
     -
     -
   * - global placement
     - 119
     -
     -
   * - placement
     - 188
     - +0.708 (ideal clocks)
     -
   * - clock tree and shift repair
     - 228
     - +0.377
     - +0.032 (fast)
   * - global route, before repair
     - 363 for the stage
     - -0.106
     - -0.051
   * - global route, after repair
     -
     - +0.009
     - -0.110

Antenna repair then inserted 79 jumpers on 71 nets and 132 diodes. The
stage followed it with a full global route of its own, and the route stage
read the result at -3.678 ns::

  route: setup -3.678 ns at global route, floor -0.500 ns
  Error: route.tcl, 29 route: setup misses by more than 0.5 ns at global route

The detours of runs 010 and 011 were back. ``repair_antennas`` already
reroutes every net it touches, so the second route only rolled the dice
again on the crowded middle of the corridor. The stage now ends after the
antenna repair's own routing (``07f0dde``), and run 015 is the next
``make signoff``. A global route with ``-critical_nets_percentage 10`` was
tried on the same tree and came out identical (-0.106 ns, 6.64 m of wire).

No picture of this run was kept: run 015 started from an empty build folder
in the same clone.
