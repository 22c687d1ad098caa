Run 031: no small buffers from global placement (trial, to global route)
========================================================================

Run 028's worst path started on a ``sg13g2_buf_1`` that global placement's
timing mode had inserted and kept, driving five loads for 1.06 ns. Of the
5,233 buffers that global placement kept in run 028, 4,502 were ``buf_1``,
and 4,465 of them were still in the final database: the placement stage
bars ``buf_1`` and ``buf_2`` only for its own repair. This trial
(``b53aa9f``, ``make global_route NUM_CORES=7`` in a clean clone) barred
both sizes before global placement as well. Global placement then kept
4,879 ``buf_4`` and 36 ``buf_8`` instead.

.. list-table:: Run 028 against run 031
   :header-rows: 1

   * - figure
     - run 028
     - run 031
   * - placed utilization
     - 57.61%
     - 58.61%
   * - placement, worst path
     - +0.666 ns (gatherer read into ``acc_i_2[11]``)
     - +0.275 ns (``u_regs.update_count``, registers 1,346 um apart)
   * - placement, worst path into ``acc_i_2[11]``
     - +0.666 ns
     - +2.085 ns
   * - placement, worst path of the lane
     - +0.827 ns
     - +0.350 ns (``product_i[0][1]`` to ``delta_i[18]``, 859 um apart)
   * - lane product registers, median x
     - 2,043 um (delta registers 2,311 um)
     - 1,516 um (delta registers 2,301 um)
   * - clock tree stage, setup at the slow corner
     - +0.185 ns
     - +0.113 ns
   * - global route: wirelength, overflow
     - 6,198,710 um, none
     - 6,213,837 um, none (``031-buffer-bar-congestion.png``)
   * - global route, setup before and after repair
     - -0.142 ns, +0.005 ns
     - -0.424 ns, -0.068 ns (``product_q[0][19]`` to ``delta_q[18]``
       -0.318 ns before repair)

The bar did what it was for: the gatherer's read left the list of worst
paths. But the placement moved as a whole. The lane's product registers
went about 800 um west of its delta registers, and the path between them,
one cycle of adders, became the worst at global route; the register file's
update counter spread over 1.3 mm. Judged at global route the run is worse
than run 028, so the change was reverted (``a67584a``). The lane's product
to delta path is one 20-bit addition, mapped as a carry chain of about 27
gates, and it is also the worst path under the kit's newer Liberty on run
028 (``make kit-liberty``). The bar is worth taking again once that adder is
a parallel-prefix adder like those of ``b9c40cd``.
