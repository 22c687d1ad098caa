Run 013: the clock trunk against the tree builder
=================================================

This run builds two trees on the routability-driven placement of run 012
(placement A) and takes both to global routing. One is the tree builder's
own (the tree of runs 006 to 011). The other is the plan's trunk,
``flow/clock_trunk.tcl``: ``sg13g2_buf_16`` stages 450 um apart on the
corridor's centre line from the ``clk`` port, one tap for each region at
the centroid of its units' clock pins, the single clock gates of the lane,
estimator and transform straight off the trunk, the gatherer's 96 gates on
a tap of their own with a tree of at most eight loads a buffer, and the
tree builder's leaves below the taps and gates. Buffers ahead of the early
taps and gates then bring every group's mean arrival within 0.05 ns of the
latest (130 of them here). Both trees keep the SRAM taps, the clock-wire cut
at 500 um and the gate enable buffers of run 009.

A 450 um stage gave 0.42 ns/mm of trunk delay at the slow corner with
0.10 ns of slew, against 0.49 ns/mm at 300 um and 0.15 ns of slew at 600 um.

The trunk's regions differ from the plan's sketch, because placement puts
the units by connectivity (run 012). Its taps are ``ports`` (register port
and core reset), ``history`` (memory wrappers and return stages),
``gather`` (gatherer and register block), ``lane`` (lane, sequencer,
correlation memory) and ``report`` (transform, estimator, peak detector,
report FIFO). Every ungated register joins the nearest tap.

Global routing capacity
-----------------------

The first global route of both trees, at 35% of Metal2 and 50% of Metal3,
read -3.098 ns (tree builder) and -4.543 ns (trunk) before repair, the same
detours as in runs 010 and 011. Routed again with more of the two layers:

.. list-table:: Global route of the tree builder's tree, before repair
   :header-rows: 1

   * - Metal2, Metal3 capacity kept
     - wire (m)
     - setup WNS (ns)
     - hold WNS (ns)
   * - 35%, 50%
     - 7.06
     - -3.098
     - -0.570
   * - 50%, 60%
     - 6.58
     - -0.409
     - -0.058
   * - 65%, 70%
     - 6.47
     - -0.481
     - -0.039

The flow keeps 50% and 60%.

Result
------

.. list-table:: Trunk against the tree builder, slow corner unless marked
   :header-rows: 1

   * - figure
     - tree builder
     - trunk
   * - setup after the tree, before repair (ns)
     - +0.005
     - +0.469
   * - setup after repair (ns)
     - +0.050
     - +0.377
   * - hold after repair, fast corner (ns)
     - -0.005
     - +0.032
   * - hold cells (at the SRAM pin rows)
     - 1,148 (20)
     - 1,058 (22)
   * - shift-mode hold cells
     - 49
     - 87
   * - global route before repair, setup (ns)
     - -0.409
     - -0.106
   * - global route wire (m)
     - 6.58
     - 6.64

.. list-table:: Register clock arrival by region with the trunk (ns)
   :header-rows: 1

   * - region
     - registers
     - slow min
     - slow mean
     - slow max
     - fast mean
   * - register block
     - 266
     - 2.666
     - 2.828
     - 2.921
     - 1.434
   * - lane
     - 1,680
     - 1.989
     - 2.958
     - 3.225
     - 1.564
   * - shared units
     - 2,685
     - 2.136
     - 2.851
     - 2.945
     - 1.523
   * - gatherer and report
     - 5,098
     - 2.631
     - 3.021
     - 3.278
     - 1.634

The regions here follow the plan's floorplan names, with each unit in the
region the plan gives it. Their minimum includes the SRAM clock pins, which
lead by design. The SRAMs led their input registers by 0.60 to 0.73 ns.

The trunk wins at every step, so the flow now builds it (``2d6517d``). A
first try of the trunk on the placement of run 008 had been 0.29 ns behind
the tree builder after repair (-0.355 ns against -0.066 ns). That try had
neither the gate enable buffers nor the wire cut, and its worst path ran
inside the lane's own gated tree. With both, on the placement of run 010,
the trunk was ahead after repair (+0.335 ns against +0.240 ns).

The picture (``013-clock-trunk.png``) is the trunk's database after the tree
stage.
