Run 042: first release run for release 1.2
==========================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``a75c362`` placed beside the locked limits and testbench, with an empty
build folder, in one uninterrupted run from 00:32 to 03:05 (2 h 33 min; synthesis to detailed routing 2,153 s, ECO stage
2,719 s, final stage 464 s, sign-off with DRC in 3,039 s, own checks and
views after it) (make returned 0). The commit holds release 1.2's load-enable gating (30 new gates over
2,957 registers), the clock tree stage of runs 040 and 041 (pads behind
gates, no dummy loads, gate taps by region with the entries' own) and the
ECO stage of run 039 (an extraction between the slew and setup repairs).

Sign-off ended in SIGNOFF OPEN: 28 checks passed, the lock among them, and
the mutant check is open as a fault of the command (25 of 30, the pending
list's row); frozen, rebuilt, levels, faults and record do not apply, and
the record wrote ``runs/signoff.csv``. Equivalence, the bench on the RTL
and on the routed netlist (gate simulation, 24 of 24) and every electrical,
layout and power check passed. ``make signoff`` then ran every own check
(scan shift with 0 wrong bits on all 8 chains, four-state, phase loop,
clock slew, clock report, TopMetal2, mutant proofs) and the views with
their checks (213 ports, abstract with 0 faults on six layers, both modes'
hand-off SDC with 0 figures out of tolerance, models with 0 arcs out of
tolerance), and all passed. ``make kit-liberty checks-bad`` run by hand on
this run's final database met at every corner, and each own check failed
on its spoiled input.

Power
-----

Every power target of release 1.2 is met. Sign-off's own figure on the
workload is 49.36 mW (release 1.1: 76.18 mW), and ``make
power-breakdown`` on the final database reads:

.. list-table:: Power by part, run 038 against run 042, typical corner (mW)
   :header-rows: 1

   * - part
     - workload, 038
     - workload, 042
     - idle, 038
     - idle, 042
   * - trunk
     - 0.651
     - 0.646
     - 0.651
     - 0.646
   * - region taps and their trees
     - 17.522
     - 4.906
     - 17.522
     - 4.906
   * - gate taps
     - 0.911
     - 1.322
     - 0.911
     - 1.322
   * - balancing pads ahead of taps and gates
     - 5.198
     - 2.340
     - 5.198
     - 2.340
   * - pads behind gates (228)
     - none
     - 0.033
     - none
     - 0.000
   * - clock gates (99 and 129)
     - 0.215
     - 0.282
     - 0.210
     - 0.270
   * - trees under the gates
     - 4.371
     - 7.758
     - 0.000
     - 0.000
   * - dummy loads
     - 2.885
     - none
     - 2.362
     - none
   * - SRAM clock buffers and pads, ``cfg_clk`` tree
     - 0.310
     - 0.332
     - 0.310
     - 0.332
   * - clock nets on register and SRAM clock pins
     - 3.310
     - 1.896
     - 2.616
     - 0.724
   * - **clock network**
     - **35.372**
     - **19.514**
     - **29.779**
     - **10.540**
   * - registers on the free clock
     - 22.212
     - 6.418
     - 24.630
     - 6.791
   * - registers under a gate
     - 8.615
     - 13.107
     - 0.000
     - 0.003
   * - register outputs, data logic, hold cells
     - 7.380
     - 7.413
     - 0.004
     - 0.004
   * - SRAMs
     - 3.421
     - 3.421
     - 0.000
     - 0.000
   * - leakage
     - 0.023
     - 0.022
     - 0.022
     - 0.022
   * - **total**
     - **77.022**
     - **49.895**
     - **54.434**
     - **17.359**

The free taps serve 1,180 registers in place of 4,132, so their trees fell
from 17.5 to 4.9 mW, and the free registers from 22.2 to 6.4 mW on the
workload. The gatherer's pipeline gate is open whenever a beat is in
flight, and the workload's beats come close together, so its tree
(3.1 mW) and registers (3.6 mW more under gates) run for much of the
workload. At idle every new gate is closed, and the block draws 17.36 mW,
32% of release 1.1's 54.43 mW. In the field (a repetition of 1,920 beats
and one update every 5.333 ms) the average is 18.06 mW (54.92 mW).

Timing
------

.. list-table:: Setup at each stage, slow corner, against run 038
   :header-rows: 1

   * - stage
     - run 038
     - run 042
   * - global route, before repair
     - -1.502 ns (gatherer read)
     - -1.154 ns (gatherer read, ``select_q_high_1[24]`` to
       ``acc_q_2[11]``)
   * - global route, after repair
     - -0.026 ns, read +0.021 ns
     - +0.011 ns (transform ``done[8]`` to its twiddle register), read
       +0.724 ns
   * - routed, before the ECO stage
     - -0.529 ns (gatherer read)
     - -0.126 ns on 2 endpoints (gatherer read, ``acc_q_2[10]``);
       conjugate rows +0.362, register decode +0.114 ns
   * - ECO full round, after the slew repair, routed and extracted
     - not measured
     - -0.005 ns (read); register decode +0.076 ns
   * - ECO full round, end
     - +0.266 ns
     - +0.018 ns (1 resize by the setup repair, 59 hold cells)
   * - ECO patch round 2
     - +0.232 ns
     - +0.145 ns, with 2 clock buffers for useful skew
       (``acc_q_2[5]``, ``reg_rdata[26]``)
   * - sign-off
     - +0.230 ns, no useful skew
     - +0.123 ns (``select_q_low_1[38]`` to ``acc_q_2[5]``), TNS 0
   * - hold at sign-off, fast corner
     - +0.050 ns
     - +0.050 ns in both modes

The estimate's miss from global route (+0.011 ns) to the routed design
before the ECO stage (-0.126 ns) is 0.137 ns, within the target of
0.15 ns (0.549 ns in run 038). The routed design misses setup by
0.126 ns before the ECO stage, where the target is a miss under 0.1 ns
(0.529 ns in run 038). The gated RTL took 559 fewer pads out of the
crowded middle of the corridor than the first pass of run 041, and the
design's routing use fell from 33.16% to 32.32%, so the read's nets
detoured less.

The register decode fell from +0.945 ns (run 038, routed before the ECO
stage) to +0.114 ns. Its registers keep their placement midway between the
west core edge and the correlation memory, but ``reg_rdata`` is now a plain
register under its gate: the exact enable took out the hold multiplexer
that sat beside each register, so the read multiplexer's last ``nor2_1``
drives the long wire to ``reg_rdata[26]`` itself, with 0.97 ns of
transition at the D pin and 0.556 ns of setup at the slow corner (sign-off
path, ``access_addr[6]`` to ``reg_rdata[26]``).

The full round's setup repair saw the read at -0.005 ns on extracted
parasitics and mended it with one resize (+0.076 ns, now limited by the
register decode), but the hold cells and the routing of the changed nets
took the read to +0.018 ns, and the first patch round then added two
clock buffers for useful skew to reach the +0.1 ns target. Release 1.2
must keep release 1.1's sign-off setup of at least +0.1 ns with no
useful-skew buffer, so this run makes no release (run 043 tries the ECO
stage without useful skew on this run's routed database).

.. list-table:: Other figures, run 038 against run 042
   :header-rows: 1

   * - figure
     - run 038
     - run 042
   * - kit cell Liberty 0.1.4, setup slow / hold fast
     - +0.156 / +0.011 ns
     - +0.055 / +0.018 ns, met at every corner in both modes
   * - worst clock-path pin, slow corner
     - 0.238 ns
     - 0.231 ns, 16,870 pins, 0 over 0.3 ns
   * - register clock-pin slew, typical
     - 103.4 ps
     - 106.2 ps
   * - clock arrival at registers, slow: min / mean / max
     - 2.545 / 2.883 / 3.301 ns
     - 2.344 / 2.718 / 3.143 ns
   * - SRAM clock arrival, slow: min / max
     - 1.859 / 2.107 ns
     - 1.793 / 1.987 ns
   * - port skew (sign-off)
     - 0.343 ns (shift)
     - 0.352 ns
   * - phase-generator loop, lane 0
     - +2.999 ns
     - +2.902 ns
   * - IR drop, VDD / VSS
     - 0.07% (0.88 mV) / 0.08% (0.92 mV)
     - 0.06% (0.74 mV) / 0.08% (0.92 mV)
   * - logic cells (sign-off)
     - 63,575
     - 61,388
   * - placed cells, design area
     - not read, 1,971,473 um2
     - 84,563, 1,942,283 um2
   * - coverage, lines / branches
     - 99.75% / 98.93%
     - 99.75% / 98.91%
   * - update cycles
     - 15,914
     - 15,914
   * - mutants
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20 (survivors in the design plan)
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3,039 s)


.. image:: 042-release.png
   :width: 100%

.. image:: 042-congestion.png
   :width: 100%
