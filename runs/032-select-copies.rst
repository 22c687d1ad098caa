Run 032: select copies, two access stages, no placer buffers (trial, to global route)
=====================================================================================

Three changes went in together, each for a path of run 028:

* The gatherer's one-hot entry select is held in four copies, one for each
  group of bit slices (I and Q, low and high bits). In run 028 a select
  register at x = 2,100 um reached its 38 slices between x = 1,000 and
  2,100 um through three ``buf_4`` and a ``buf_1``, and the read path had
  spent 2.68 ns before its first AND-OR gate.
* The register block registers each access twice before the decode.
* The placement stage removes the buffers that global placement's timing
  mode kept (4,922 here) before its own repair buffers those nets again with
  ``buf_4`` and larger.

``make global_route NUM_CORES=8`` in a clean clone of ``715f728``. The
select copies stayed apart in synthesis (``(* keep *)`` on their
``always_ff``) and placement put each copy with its slices:

::

  loc: u_gather.select_i_low_1*   x  996 .. 1542 um, median 1362
  loc: u_gather.select_i_high_1*  x 1031 .. 1478 um, median 1300
  loc: u_gather.select_q_low_1*   x 1619 .. 2135 um, median 1888
  loc: u_gather.select_q_high_1*  x 1764 .. 2175 um, median 1953

.. list-table:: Run 028 against run 032
   :header-rows: 1

   * - figure
     - run 028
     - run 032
   * - starting utilization
     - 52.51%
     - 53.43%
   * - placed utilization
     - 57.61%
     - 60.51%
   * - placement, worst path
     - +0.666 ns (gatherer read)
     - +0.225 ns (``u_seq.update_done`` to ``u_regs.update_count[29]``, 27 cells)
   * - placement, gatherer read (placement estimate, own session)
     - +0.559 ns at the global route database
     - +1.168 ns
   * - global route: wirelength, overflow
     - 6,198,710 um, none
     - 6,277,111 um, none (``032-congestion.png``)
   * - global route, setup before and after repair
     - -0.142 ns, +0.005 ns
     - -0.349 ns, +0.012 ns (lane rotation and sine table paths)
   * - global route, hold after repair
     - +0.034 ns
     - +0.048 ns

The gatherer's read left the worst paths at every stage. Without the
placer's buffers the placed area grew by 2.9 points, because the repair
buffers those nets with ``buf_4`` and larger. The worst path at placement
became the register block's update counter: synthesis had folded the
counter's prefix AND into a ripple chain of 28 gates, and the counter's
bits lay 755 um from the update pulse.

The access stages did not do their job. The placer kept the first stage at
the west edge (median x = 165 um) and the second stage's address bits there
too (median x = 142 um), with the write decode beside them, so the decode
still spanned about 2.1 mm to the configuration registers (median x =
2,285 um). Run 033 holds the second stage.
