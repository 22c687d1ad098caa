Run 040: clock tree stage with pads behind the gates
===================================================

Trials of the clock tree stage and global route on release 1.1's placed
database (flow run 038, ``3_place.odb``), 4 threads, with the tree-stage
changes of ``a7c8c5b`` on the RTL of release 1.1. The aim was the clock
network's balancing power, which release 1.1 spends every cycle (Power, in
the design plan).

Cause
-----

Run 038 balanced every group's mean arrival to the latest group, the lane's
gate at 3.038 ns, with 217 ``buf_16`` pads. 126 of them stood ahead of the
clock pins of the gatherer's entry gates, so they toggled every cycle
although each entry gate is open about 0.1% of the time, and 12 more stood
ahead of the transform's and estimator's gates. The tree builder also put
961 dummy loads (``clkload*``) on the leaf nets. On the workload, pads took
5.14 mW and dummy loads 2.94 mW of run 038's 35.69 mW clock network (OpenSTA
at the typical corner on placement parasitics, with the gate enables set to
the workload's duty).

Fix
---

* A gate's pads go between its output and its root buffer, in ``buf_8``
  (0.104 ns a pad at the slow corner against 0.108 ns for ``buf_16``; a
  ``buf_4`` step of 0.130 ns is too coarse for the 0.05 ns tolerance). Pads
  ahead of free taps stay ``buf_16``, since SRAM clocks hang on those nets.
* Each pad round reads the group's own mean arrival. Read at the pin ahead
  of the pads, run 038's history tap ended 0.13 ns early.
* An SRAM whose input registers are behind a gate (the transform memory)
  lost every tap net in its 0.70 to 0.85 ns window once the transform's
  pads moved behind the gate, so such an SRAM clock takes ``buf_8`` pads of
  its own at the tap net's driver (lead 0.755 ns with 5 pads).
* The tree is built with ``-dont_use_dummy_load``. Without them no group's
  arrival spread moved by more than 0.022 ns at either corner, and the tree
  stage needed 12 fewer hold cells.

Results
-------

.. list-table:: Run 038's tree stage against the trial (slow corner unless noted)
   :header-rows: 1

   * - figure
     - run 038
     - run 040
   * - pads
     - 217 ``buf_16`` ahead of gates and taps
     - 81 ``buf_16`` ahead, 140 ``buf_8`` behind gates, 5 SRAM feed pads
   * - dummy loads
     - 961
     - 0
   * - hold cells, tree stage and shift repair
     - 796 + 37
     - 814 + 58
   * - group mean arrivals
     - 2.969 to 3.108 ns
     - 3.038 to 3.106 ns
   * - worst clock-path pin
     - 0.224 ns
     - 0.240 ns
   * - tree stage setup / hold (fast)
     - +0.350 / +0.042 ns
     - +0.286 / +0.050 ns
   * - global route after repair, setup / TNS / hold
     - -0.029 / -0.079 / -0.083 ns
     - -0.155 / -0.551 / -0.017 ns
   * - clock network power (estimate)
     - 35.69 mW
     - 28.20 mW
   * - pads / dummy loads (estimate)
     - 5.14 / 2.94 mW
     - 2.23 / 0 mW

The 140 pads behind gates take 0.08 mW in all. The global route's worst path
(-0.155 ns, ``gen_return[0]`` into the lane's ``rot_partial``) lost the
0.09 ns that run 038's early history tap had given it. Detailed routing and
later stages were not run. The power figures are OpenSTA estimates on
placement parasitics with only the gate duties set, good for comparing
trees and not sign-off's figures.

.. image:: 040-tree.png
   :width: 100%
