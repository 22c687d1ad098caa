Run 012: placement judged by global routing
===========================================

Runs 010 and 011 lost 2 to 3 ns between the clock tree and global routing
on detoured nets in the crowded middle of the corridor. This run tries two
placements against the baseline, each on the floorplan of run 011, through
legal placement and repair, and judges them by one global route with ideal
clocks (Metal5 at 85% of its tracks, congestion allowed so that the route
always ends).

.. list-table:: Setup WNS at the slow corner, ideal clocks (ns)
   :header-rows: 1

   * - placement
     - placed
     - global route
     - loss
   * - C: timing-driven, density 0.62 (run 011)
     - +0.458
     - -0.139
     - 0.597
   * - A: timing- and routability-driven, density 0.62
     - +0.751
     - +0.164
     - 0.587
   * - B: timing-driven, density 0.56
     - +0.600
     - +0.077
     - 0.523

The congestion maps of all three still show the middle of the corridor
near full capacity (``012-congestion-routability.png`` is placement A),
because the gatherer sits there in each of them. Placement A ends best at
global routing, so the flow now places with ``-routability_driven`` at the
density of 0.62 (commit of this record). Run 013 takes it through the tree.

The gatherer belongs at the east end of the die in the plan's floorplan.
Earlier runs (002 and 003) tried fences for the units, and placement
diverged, so the units are still placed by connectivity alone. That stays
open.
