Run 047: the ECO stage's patch rounds at the full round's hold margin
=====================================================================

The ECO stage on flow run 046's routed database (``5_2_route.odb``, with
the select margin of ``d0cab30``), run directly with ``openroad`` on 12
threads and ``ROUTE_THREADS=12``, with one line of ``flow/eco.tcl``
changed in a trial copy (not committed): every round's hold repair uses
the full round's margin of 0.05 ns, where the patch rounds use 0.02 ns.

Cause
-----

In run 046 the kit's cell Liberty 0.1.4 met setup by 0.117 ns but read
hold at -0.004 ns at the fast corner, since the patch rounds had left hold
at +0.022 ns and the kit's tables read hold 0.026 to 0.032 ns worse than
the flow's.

Result
------

The full round matched run 046 (+0.235 ns, hold +0.049 ns). Round 2 added
6 clock buffers for register clock pins and 4 hold cells, and its routing
put hold at -0.006 ns on 3 endpoints; round 3 added 9 hold cells and ended
at +0.236 ns setup and +0.050 ns hold; round 4 had nothing to mend. No
clock buffer was added for useful skew. ``scripts/kit_liberty.sh`` on the
ECO stage's database with round 3's extraction (the final stage and the
extraction of the shift step's changes were not run):

.. code-block:: text

   source    corner   mode     setup_ns     tns_ns   failing    hold_ns     tns_ns   failing
   kit       slow     func        0.118      0.000         0     -0.000     -0.000         1
   kit       typical  func        1.506      0.000         0      0.018      0.000         0
   kit       fast     func        2.271      0.000         0      0.014      0.000         0
   platform  slow     func        0.243      0.000         0      0.055      0.000         0
   platform  fast     func        2.351      0.000         0      0.050      0.000         0

The fast corner's hold now meets with the kit's Liberty (+0.014 ns), but
one endpoint reads -0.000 ns at the slow corner, where the kit's tables
read hold 0.055 ns worse than the flow's on that path; the shift-mode
figures are not judged, since the SPEF predates the shift step's repair.
The change therefore stays out of the flow: the kit's hold needs a margin
at every corner, not only at the fast one that the ECO stage repairs, and
that path is the next item to read.
