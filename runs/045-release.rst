Run 045: second release run for release 1.2
============================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``09fd2cb`` placed beside the locked limits and testbench, with an empty
build folder, in one uninterrupted run from 04:26 to 07:12 (2 h 46 min;
synthesis to detailed routing 2,226 s, ECO stage 2,945 s, final stage
832 s, sign-off from 06:05 to 06:57 with DRC in 3,040 s, own checks and
views after it) (make returned 0). The commit holds everything of run 042 (release
1.2's load-enable gating, the clock tree stage with pads behind gates and
no dummy loads, the ECO stage's extraction between its repairs) and the
setup margins of run 044 for the global-route repairs on the gatherer's
read and the register decode.

Sign-off ended in SIGNOFF OPEN: 28 checks passed, the lock among them, and
the mutant check is open as a fault of the command (25 of 30 and 19 of 20
in control logic, the same draw and survivors as run 042, the pending
list's row); frozen, rebuilt, levels, faults and record do not apply, and
the record wrote ``runs/signoff.csv``. Equivalence, the bench on the RTL
(12 of 12 runs) and on the routed netlist (gate simulation, 24 of 24) and
every electrical, layout and power check passed. ``make signoff`` then ran
every own check (scan shift with 0 wrong bits on all 8 chains, four-state,
phase loop, clock slew, clock report, TopMetal2, mutant proofs) and the
views with their checks (213 ports, abstract with 0 faults on six layers,
both modes' hand-off SDC with 0 figures out of tolerance, models with 0
arcs out of tolerance), and all passed. ``make -k kit-liberty
checks-bad`` and ``make views-check-bad``, run by hand in the clone on this run's final database and views (returned 0),
showed each own check failing on its spoiled input, the new guard of the
closure margins among them (``make closure-margin-bad``: margins on the
registers' Q pins moved no slack and stopped the script). The kit Liberty
probe met at every corner but one (below).

Power
-----

Every power target of release 1.2 is met. Sign-off's own figure on the
workload is 49.37 mW with 19.25 mW in the clock network (release 1.1:
76.18 and 34.80 mW; targets 64.75 and 26.10 mW). ``make power-breakdown``
on the final database (``POWER_OUT`` outside the clone, 4 threads) reads:

.. list-table:: Power by part, run 038 against run 045, typical corner (mW)
   :header-rows: 1

   * - part
     - workload, 038
     - workload, 045
     - idle, 038
     - idle, 045
   * - trunk
     - 0.651
     - 0.647
     - 0.651
     - 0.647
   * - region taps and their trees
     - 17.522
     - 4.908
     - 17.522
     - 4.908
   * - gate taps
     - 0.911
     - 1.318
     - 0.911
     - 1.318
   * - balancing pads ahead of taps and gates
     - 5.198
     - 2.338
     - 5.198
     - 2.338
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
     - 7.766
     - 0.000
     - 0.000
   * - dummy loads
     - 2.885
     - none
     - 2.362
     - none
   * - SRAM clock buffers and pads, ``cfg_clk`` tree
     - 0.310
     - 0.331
     - 0.310
     - 0.331
   * - clock nets on register and SRAM clock pins
     - 3.310
     - 1.896
     - 2.616
     - 0.724
   * - **clock network**
     - **35.372**
     - **19.518**
     - **29.779**
     - **10.534**
   * - registers on the free clock
     - 22.212
     - 6.417
     - 24.630
     - 6.791
   * - registers under a gate
     - 8.615
     - 13.107
     - 0.000
     - 0.003
   * - register outputs, data logic, hold cells
     - 7.380
     - 7.415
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
     - **49.900**
     - **54.434**
     - **17.353**

Every part is within 0.01 mW of run 042's: the margins resized 21 data
cells and swapped pins on 8 more, and touched no clock part. At idle the block draws
17.35 mW, 32% of release 1.1's 54.43 mW (target: at most half). In the
field, with a repetition of 1,920 beats and one update every 5.333 ms, the
average is 18.05 mW (release 1.1: 54.92 mW):

.. code-block:: text

   E_gather = 1920 x E_beat = 0.687 uJ
   E_update = (68628.9 - 23866.3 - 8276.6) nJ / 12 = 3.041 uJ
   P_field = 17.353 + 0.129 + 0.570 = 18.052 mW

The arithmetic is that of the design plan's Power section, with the beat
energy from the beats run at two rates (0.358 nJ). Taken against the idle
run, the beat energy comes out at -0.100 nJ, since the beats run holds
other flop states than the idle one (an open item of the power document),
and the average at 18.053 mW. ``make power-compare`` puts runs 038, 042
and 045 side by side by unit.

Timing
------

.. list-table:: Setup at each stage, slow corner, against runs 038 and 042
   :header-rows: 1

   * - stage
     - run 038 (1.1)
     - run 042
     - run 045
   * - global route, before repair
     - -1.502 ns (gatherer read)
     - -1.154 ns (gatherer read)
     - -1.154 ns (gatherer read, ``select_q_high_1[24]`` to
       ``acc_q_2[11]``)
   * - global route, after repair
     - -0.026 ns, read +0.021 ns
     - +0.011 ns, read +0.724 ns, decode +0.256 ns
     - +0.011 ns (lane, ``gen_return[0]`` stage 0 to ``rot_carry[25]``),
       read +0.899 ns, decode +0.380 ns
   * - routed, before the ECO stage
     - -0.529 ns (gatherer read)
     - -0.126 ns (gatherer read, ``acc_q_2[10]``)
     - +0.246 ns (gatherer select, ``head_data[39]`` to
       ``select_q_high_1[36]``); read +0.544 ns, decode +0.685 ns
   * - ECO full round, after the slew repair, routed and extracted
     - not measured
     - -0.005 ns
     - +0.150 ns (``head_data[39]`` to ``select_q_low_1[55]``); the setup
       repair had nothing to mend
   * - ECO full round, end
     - +0.266 ns
     - +0.018 ns
     - +0.140 ns (56 hold cells)
   * - ECO stage, end
     - +0.232 ns
     - +0.145 ns with 2 clock buffers for useful skew
     - +0.137 ns; round 2 added 9 clock buffers for register clock pins
       over 150 ps, none for useful skew; round 3 had nothing to mend
   * - sign-off
     - +0.230 ns, no useful skew
     - +0.123 ns with 2 useful-skew buffers
     - +0.128 ns (``head_data[39]`` to ``select_q_low_1[55]``), TNS 0, no
       clock buffer for useful skew
   * - hold at sign-off, fast corner
     - +0.050 ns
     - +0.050 ns in both modes
     - +0.043 ns in both modes (``u_xform.u_mem.rdata[2]`` to a gatherer
       entry register, ``gen_bin[44].entry_q[13]``)

The routed design meets before the ECO stage, by 0.246 ns (run 042: a miss
of 0.126 ns, release 1.1: 0.529 ns, target a miss under 0.1 ns). The
global-route estimate (+0.011 ns, on lane paths) now reads the design
0.235 ns worse than the routed design, against the target of 0.15 ns
(run 042: 0.137 ns optimistic, release 1.1: 0.549 ns optimistic). The
margins leave the read and the decode with room, and the estimate's worst
paths are the lane's, which route better than estimated. By group, the
estimate still reads the read 0.355 ns optimistic (+0.899 against
+0.544 ns) and the decode 0.305 ns pessimistic (+0.380 against +0.685 ns).

The ECO stage's setup repair had nothing to mend, and the stage reached
+0.137 ns without a clock buffer for useful skew. The worst path is now the
gatherer's select stage: the head beat's tag (``head_data[39]``) decides
through the stalls whether the beat is consumed, and that is the load
enable of the 384 select registers along the gatherer's rows.

Kit Liberty and the release
---------------------------

``make kit-liberty``, run by hand on this run's final database, times it
with the kit's cell Liberty 0.1.4 and the flow's 0.1.3 at every corner in
both modes. With 0.1.3 it repeats the final stage (+0.128 ns setup,
+0.043 ns hold). With 0.1.4 it meets everywhere but at the slow corner in
functional mode, where the select stage reads -0.008 ns on one endpoint
(TNS -0.008 ns); hold is +0.011 ns at the fast corner. The path is long:
after the head register and the stall logic, seven ``buf_4`` fanout
buffers in series carry the load enable along the gatherer's rows to a
``nand2_2`` that takes 0.62 ns, and the kit's tables make each stage 1 to
3% slower, 0.136 ns of slack in all. In run 042 the same probe read
+0.055 ns, since that path was not the worst there.

Release 1.2 must meet the probe at every corner in both modes, as release
1.1 did, so run 045 makes no release either. The next step is a margin on
the select registers in ``flow/closure_margin.tcl``, so that the
global-route repair gives that enable a proper tree; the release run then
starts again from a clean clone of the fixed commit.

.. list-table:: Other figures, runs 038, 042 and 045
   :header-rows: 1

   * - figure
     - run 038
     - run 042
     - run 045
   * - kit cell Liberty 0.1.4, setup slow / hold fast
     - +0.156 / +0.011 ns
     - +0.055 / +0.018 ns
     - **-0.008** / +0.011 ns: setup missed at the slow corner in
       functional mode on one endpoint (``head_data[39]`` to
       ``select_q_low_1[55]``); every other corner and mode meets
   * - worst clock-path pin, slow corner
     - 0.238 ns
     - 0.231 ns, 16,870 pins
     - 0.217 ns, 16,850 pins, 0 over 0.3 ns (0.185 typical, 0.169 fast)
   * - register clock-pin slew, typical
     - 103.4 ps
     - 106.2 ps
     - 110.9 ps (a gatherer entry register)
   * - clock arrival at registers, slow: min / mean / max
     - 2.545 / 2.883 / 3.301 ns
     - 2.344 / 2.718 / 3.143 ns
     - 2.361 / 2.731 / 3.050 ns
   * - SRAM clock arrival, slow: min / max
     - 1.859 / 2.107 ns
     - 1.793 / 1.987 ns
     - 1.823 / 2.013 ns
   * - port skew (sign-off), shift
     - 0.343 ns
     - 0.352 ns
     - 0.347 ns
   * - phase-generator loop, lane 0 (the only lane)
     - +2.999 ns
     - +2.902 ns
     - +2.928 ns (``freq_q[1]`` to ``phase_q[17]``)
   * - IR drop, VDD / VSS
     - 0.07% (0.88 mV) / 0.08% (0.92 mV)
     - 0.06% (0.74 mV) / 0.08% (0.92 mV)
     - 0.06% (0.77 mV) / 0.08% (0.92 mV)
   * - logic cells (sign-off)
     - 63,575
     - 61,388
     - 61,388
   * - placed cells, design area
     - not read, 1,971,473 um2
     - 84,563, 1,942,283 um2
     - 84,550, 1,942,054 um2
   * - coverage, lines / branches
     - 99.75% / 98.93%
     - 99.75% / 98.91%
     - 99.75% / 98.91%
   * - update cycles
     - 15,914
     - 15,914
     - 15,914
   * - mutants
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20 (survivors in the design plan)
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3,039 s)
     - clean (DRC 3,040 s; LVS 180,301 instances, 84,891 nets, 215 ports)

.. image:: 045-release.png
   :width: 100%

.. image:: 045-congestion.png
   :width: 100%
