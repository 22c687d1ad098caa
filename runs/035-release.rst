Run 035: closure of the worst paths at their causes, and release 1.0
====================================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of ``6f748c4``
placed beside the locked limits, with an empty build folder. The pending
list and documents of ``84abe57``, which change no flow input, were pulled
into the clone during global placement, so sign-off read them. This run is
the release run of release 1.0. ``make signoff`` returned 0 after 15,008 s
(250 minutes), with the sign-off run, every own check and the views and
their checks.

Run 034 (``fa57788``, same clone layout) was stopped in the placement stage:
its synthesis counted 65,409 logic cells against the ceiling of 64,000,
because every one of the lane's four hop sums had its own pair of prefix
adders. A sample adds to one hop sum only, so ``6f748c4`` gives the four
hop sums one adder each for I and Q, and synthesis counts 63,966.

What changed against run 028
----------------------------

.. list-table:: Changes and their reasons
   :header-rows: 1

   * - change
     - commit
     - reason (run)
   * - four copies of the gatherer's entry select, one per group of bit
       slices
     - ``9d084e7``
     - read -0.782 ns routed before the ECO stage (028)
   * - second register access stage, held with the read data and
       acknowledge registers at (1,091, 440) um
     - ``49fbce9``, ``2844108``, ``127cbe9``
     - decode over 2 mm in one cycle (028, 032, 033)
   * - placement removes global placement's buffers before its repair
     - ``715f728``
     - 4,465 ``buf_1`` in the final design, one on the worst path (028)
   * - one prefix adder module; the lane's delta and hop sums, and the
       update counter, use it
     - ``3a74e2c``, ``6f748c4``, ``fa57788``
     - carry chains of 27 to 28 gates (028, 031, 033)
   * - global route and ECO stages report the closure paths
     - ``b536917``
     - figures for this record
   * - IR feed points on every TopMetal1 strap
     - ``dc7b5b3``
     - the easternmost VSS strap had none (028)

Closure paths
-------------

Worst setup at the slow corner of each group, from
``5_1_grt.closure.rpt`` and ``5_3_eco.closure.rpt`` (global route on its
own estimate, the routed design on extracted parasitics):

.. list-table:: Closure paths (ns)
   :header-rows: 1

   * - group
     - global route, before repair
     - global route, after repair
     - routed, before the ECO stage
   * - gatherer read (``select_i_high_1[14]`` to ``acc_i_2[17]``)
     - +1.186
     - +1.175
     - +0.310
   * - lane delta
     - +3.464
     - +3.452
     - +3.662
   * - lane hop sums (``sum_tag[0]`` to ``sum_q[3][23]``)
     - +0.357
     - +0.390
     - +0.864
   * - register access
     - +4.028
     - +3.966
     - +3.656
   * - register decode and read (``access_addr[4]`` to ``reg_rdata``)
     - +1.065
     - +1.152
     - +0.177
   * - phase loop
     - +2.313
     - +2.313
     - +2.631

The gatherer's read meets by 0.310 ns before the ECO stage (-0.782 ns in
run 028) and gets no useful skew. The decode now spans about 1.1 mm and the
read data about 1.0 mm; the routed read from the configuration registers is
the thinnest of the group at +0.177 ns.

Stages
------

.. list-table:: Run 028 against run 035
   :header-rows: 1

   * - figure
     - run 028
     - run 035
   * - logic cells (sign-off ``size``)
     - 62,506
     - 63,966
   * - starting and placed utilization
     - 52.51%, 57.61%
     - 53.40%, 60.44%
   * - placement, worst path
     - +0.666 ns (gatherer read)
     - +0.189 ns (lane, ``angle_pipe`` to the cosine table)
   * - global route: wirelength, overflow
     - 6,198,710 um, none
     - 6,283,540 um, none (``035-congestion.png``)
   * - global route, setup before and after repair
     - -0.142, +0.005 ns
     - -0.752, -0.066 ns (lane, ``angle_pipe[0][13]`` to ``cos_antenna0[6]``)
   * - routed, before the ECO stage
     - -0.782 ns (gatherer read)
     - -0.616 ns on 13 endpoints (lane, ``prev_q[0][15]`` to
       ``conj_carry[55]``; gatherer, ``sum_i_3[2]`` to ``hist_wdata[47]``,
       -0.599 ns)
   * - ECO rounds
     - -0.336 ns after the full round, useful skew on 2 registers
     - -0.434 ns after the full round, useful skew on 22 registers (39
       clock buffers) to +0.107 ns, hold in round 3
   * - final stage, setup and hold
     - +0.054, +0.052 ns
     - +0.107 (``angle_pipe[0][11]`` to ``cos_antenna1[9]``), +0.051 ns
   * - ``sg13g2_buf_1`` and ``buf_2`` in the final design
     - 4,465 and 557
     - none (``buf_4`` 7,537, ``buf_8`` 3,039, ``buf_16`` 1,246)
   * - SRAM leads at the tree stage, hold cells
     - 0.714 to 0.781 ns, 415 cells (9 at the pin rows)
     - 0.714 to 0.917 ns, 411 cells (13 at the pin rows)
   * - stage times (s)
     - route 1,263, ECO 2,895, final 540
     - synthesis 114, floorplan 9, global placement 240, placement 452,
       tree 480, global route 161, route 1,836, ECO 3,969, final 1,428

The ECO stage's useful skew went to the lane's conjugate product rows
(``conj_partial[54]`` and ``[55]``, ``conj_carry[55]`` and ``[56]``, -0.434
to -0.213 ns after the full round) and the gatherer's group rounding
(``hist_wdata[46]`` and ``[47]``), its done index and skid buffer. The
rounding is ``(sum + 4) >> 3``, a plain 19-bit addition that synthesis maps
as a carry chain, and the conjugate rows ran 0.07 ns at global route but
lost 0.6 ns to detailed routing. Neither is fixed at its cause: with 63,966
of 64,000 logic cells the RTL has no room for another prefix adder.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  slack        42 of 42 items passed, 218 s
  PASS  clocks       16 of 16 items passed, 406 s
  PASS  lvs          12 of 12 items passed, 1194 s
  PASS  ir           2 of 2 items passed, 1336 s
  OPEN  mutants      1 of 2 items passed, 1609 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  drc          3 of 3 items passed, 5135 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN nprach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared for the first time (run 028's clone had no locked
limits beside it) and passed, with the outline's ``die_area_um2`` goal at
3,107,251 um2.

.. list-table:: Sign-off figures, run 028 against run 035
   :header-rows: 1

   * - figure
     - run 028
     - run 035
   * - setup, slow corner
     - +0.054 ns (gatherer read)
     - +0.107 ns (lane, ``angle_pipe[0][11]`` to ``cos_antenna1[9]``)
   * - hold, fast corner, both modes
     - +0.052 ns
     - +0.051 ns (gatherer entry scan path)
   * - removal, fast corner, shift and functional
     - +0.060, +0.213 ns
     - +0.061, +0.143 ns
   * - port skew, ``clk`` and ``cfg_clk`` (functional, slow); shift
     - 0.126, 0.007; 0.265 ns
     - 0.208, 0.007; 0.328 ns
   * - register clock pin slew, typical corner
     - 96.0 ps
     - 90.7 ps
   * - logic cells
     - 62,506
     - 63,966
   * - IR drop, VDD and VSS
     - 0.066%, 0.069%
     - 0.11% (1.30 mV), 0.08% (1.00 mV), with the 12 added VSS feed points
   * - power on the workload
     - 68.26 mW
     - 75.12 mW
   * - DRC
     - clean, 862 rules, 3,915 s
     - clean, 862 rules, 5,135 s
   * - LVS
     - clean, 190,101 instances, 85,184 nets, 215 ports
     - clean, 185,562 instances, 87,871 nets, 215 ports
   * - coverage, lines and branches
     - 99.75% (1,599 of 1,603), 99.03% (820 of 828)
     - 99.75% (1,608 of 1,612), 99.04% (824 of 832)
   * - mutants
     - 25 of 30, 19 of 20 in control logic
     - 25 of 30, 19 of 20, the same survivors

Power rose by 6.9 mW and the IR drop with it. The placement stage's
repair put about 5,000 more ``buf_4`` where global placement's 5,022
``buf_1`` and ``buf_2`` had been, and the select copies and the useful-skew
clock buffers add clock load. Both figures are far inside their limits.

Own checks and hand-off
-----------------------

Every own check passed (``make -k checks`` in the run):

* scan shift through all eight chains (seven of 1,442 or 1,443 flops and one
  of 91), 256 bits each, none wrong;
* four-state: 1,030 samples, none unknown;
* phase-generator loop, lane 0 (the only lane): +2.991 ns
  (``freq_q[2]`` to ``phase_q[16]``);
* clock-path transition: none of 18,337 pins over 0.3 ns, worst 0.225 ns
  slow, 0.174 ns typical, 0.149 ns fast, in both modes;
* clock report (no derates): ``clk`` reaches the registers at 2.272 to
  3.398 ns at the slow corner (skew 1.126 ns, the latest on the useful-skew
  registers) and the SRAMs at 1.542 to 1.727 ns; ``cfg_clk`` 0.442 to
  0.454 ns;
* no shape on TopMetal2; mutant proofs equivalent.

``make views views-check`` wrote the set and found all 213 ports on their
edges. The hand-off SDC, timed alone in a fresh OpenSTA session, agrees with
the final stage to the picosecond on all 48 figures of both modes at the
slow and fast corners (worst setup, hold and each port group).

The kit's cell Liberty 0.1.4 (``make kit-liberty``, after the run) reads
-0.151 ns of setup at 17 endpoints at the slow corner in functional mode
(gatherer rounding, lane cosine table and conjugate rows, gatherer done
index and skid buffer) and +0.023 ns of hold at the fast corner.

After the run, ``make -k checks-bad`` on its database showed every own
check failing on its spoiled input (four-state 1,737 of 1,749 samples
unknown, phase loop -3.949 ns, 17,506 clock-path pins over a 0.02 ns limit,
the lost clock and SRAM clocks reported, 8 TopMetal2 shapes and two TM2.bR
places, a mutant proof not equivalent), except that the scan check's
spoiling script never ended. It walked chain 2 from each flop's output
through any buffer, and on this layout it followed a functional buffer tree
round the same net. It now searches breadth first through buffers and
delay cells and ends with an error where a chain stops (``62252d0``), and
``make scan-sim-bad`` then reads chains 2 and 7 wrong by 125 and 129 bits.
The floorplan check, run by hand on the placed database and its spoiled
copy, passes on the first and reports seven faults on the second, the
access register at the west edge among them. ``make check-floorplan-bad
NUM_CORES=4`` in the run's clone was stopped, because the stage hash
includes the thread count and it began to rebuild synthesis and the
floorplan. It rewrote ``1_synth.v`` and ``2_floorplan.odb`` in the build
folder after sign-off and the views had read them, and left the placed and
later databases as the run wrote them.

Still open: the mutant check (a fault of the command), the routed worst
paths met with useful skew, the kit Liberty's setup, and the size margin of
34 cells.
