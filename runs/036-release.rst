Run 036: release run for release 1.1
====================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of ``1e79f81``
placed beside the locked limits and testbench, with an empty build folder.
The pending row of ``727ed9a``, which names the RTL of ``1e79f81`` for the
mutant check and changes no flow input, was pulled into the clone during
global placement, so sign-off read it. ``make signoff`` returned 2 after 11,840 s
(197 minutes): sign-off failed on slack and ``make clock-slew`` failed, and
every other part, the views and their checks among them, ran to its end.

A first start of this run on ``0da675e`` was stopped in placement: CI's
bench run on that commit found line coverage at 86.99%, because the
transform's copy of the table ROM, a function inside each table module,
met only its own twiddle addresses. ``ce486da`` makes the ROM one module
for both tables, and coverage is back at 99.75%.

Sign-off ended in SIGNOFF FAIL: 27 checks passed, the lock among them,
the slack check failed at one endpoint (-0.063 ns), and the mutant check is
open as before. Of the project's own checks, the clock-path transition
check failed at three pins; every other one passed, and each failed on its
spoiled input after the run. Release 1.1 is therefore not made.

What changed against run 035
----------------------------

.. list-table:: Changes and their reasons
   :header-rows: 1

   * - change
     - commit
     - reason (run 035 report)
   * - each gatherer group sum starts at the rounding constant, so the
       history write takes bits 18:3 with no adder; the done index is taken
       on ``rep_advance``; the skid entry follows the tone bus while empty
     - ``8ad0896``
     - ``sum_i_3[2]`` to ``hist_wdata[47]`` -0.599 ns routed before the ECO
       stage (``eco.log``); ``done_index`` -0.100 ns and ``skid_data``
       +0.032 ns after the ECO stage's first round
   * - the lane table registers its ROM read inside the table, in place of
       the last address stage; one ROM module for both tables
     - ``ea8424b``, ``ce486da``
     - the sign-off worst path, ``angle_pipe[0][11]`` to ``cos_antenna1[9]``
       (+0.107 ns, -0.097 ns under the kit's Liberty 0.1.4)
   * - the global-route estimate takes layer values fitted to the
       extraction, the technology LEF's via resistances and the corners'
       capacitance scales (``flow/estimate_rc.tcl``)
     - ``ae58d61``, ``7ef27ee``
     - ``scripts/estimate_compare.tcl`` on run 035: the stock estimate read
       +0.039 ns on the routed netlist against -0.616 ns extracted; the
       fitted values read -0.566 ns
   * - the gatherer's 96 clock gates on a 14 by 7 grid once the tree is
       built
     - ``0da675e``
     - ``scripts/lane_study.sh`` on run 035: the window of the conjugate
       rows went from 0.66 to 0.93 density at the tree stage, where all 96
       gates, their roots and 75 pads were stacked, and 46% of the path's
       wire capacitance was coupling
   * - closure report groups for the lane table, conjugate rows, gatherer
       write and entry
     - ``12316ac``
     - figures for this record
   * - abstract obstruction over the whole outline with the pins cut out,
       ``SYMMETRY X Y``, and a check that fails on release 1.0's abstract
     - ``41bcbc8``
     - release 1.0's LEF (7.5 um unblocked at the east edge, pins under
       the obstruction, no ``SYMMETRY``)

Closure paths
-------------

Worst setup at the slow corner of each group (ns), from
``5_1_grt.closure.rpt`` and ``5_3_eco.closure.rpt``. The route stage's own
sizing on the global routes (three cells resized) took the design from
-0.250 to +0.003 ns before detailed routing; its column is the same global
route timed again by ``scripts/estimate_compare.tcl`` on the routed
netlist, with the fitted values.

.. list-table:: Closure paths (ns), run 036
   :header-rows: 1

   * - group
     - global route, before repair
     - global route, after repair
     - global route, after the route stage's sizing
     - routed, before the ECO stage
     - run 035, routed, before the ECO stage
   * - gatherer read
     - -1.502
     - -0.250
     - +0.003
     - -0.653 (``select_q_high_1[67]`` to ``acc_q_2[17]``)
     - +0.310
   * - lane hop sums
     - +0.324
     - +0.360
     - +0.362
     - +0.698
     - +0.864
   * - register decode and read
     - +0.488
     - +0.482
     - +0.483
     - +0.578
     - +0.177
   * - lane conjugate rows
     - +0.456
     - +0.464
     - +0.459
     - +0.882 (``prev_q[0][19]`` to ``conj_partial[86]``)
     - -0.616
   * - gatherer entry (done index, skid, head)
     - -0.202
     - +0.041
     - not grouped
     - +0.439
     - -0.100 after the full ECO round
   * - phase loop
     - +2.156
     - +2.148
     - +2.139
     - +2.489
     - +2.631
   * - lane table
     - +2.135
     - +2.173
     - +2.172
     - +2.466
     - -0.055
   * - lane delta
     - +2.837
     - +2.849
     - +2.847
     - +2.910
     - +3.662
   * - gatherer write (group rounding)
     - +3.616
     - +3.584
     - +3.363
     - +3.408
     - -0.599
   * - register access
     - +3.662
     - +3.660
     - +3.661
     - +3.604
     - +3.656

Run 035's three worst groups are fixed at their causes. The group
rounding has no adder, the table's ROM and fold are in separate cycles, and
the conjugate rows meet by 0.882 ns routed (-0.616 ns in run 035), with
the gatherer's gates no longer stacked over them. The "whole design"
section of both reports lists the worst path of each path group, the reset
synchronizers first, and not the worst paths overall: the ECO log's lines
give those.

The gatherer's read is now the worst path, at -0.653 ns before the ECO
stage (+0.310 ns in run 035). Its OR tree is built of ``nand4_1`` and
``nor4_1`` cells on nets of 100 to 500 um in the densest part of the
corridor (``036-congestion.png``, x 1,500 to 1,900 um), which this
netlist's placement packs tighter than run 035's did
(``035-congestion.png``). On its worst path the extraction reads 10 to 25%
more capacitance per net than the fitted estimate, mostly coupling, one
``nand4_1`` takes 2.1 ns on 0.116 pF, and no net is detoured: every routed
length is below its guide. The gate grid stands around (1,467, 449) um,
beside the read. A trial of the tree and global route stages on this run's
placement without the grid (``0da675e`` reverted, four threads) read the
read at -0.778 ns before repair and -0.369 ns after it, against -1.502 and
-0.250 ns with the grid, so the grid is not shown to be the read's cause.

The grid does cause the clock-path transition misses below: some gates now
stand farther from their registers, and the wire from a gate's root to its
first tree buffers grew.

Estimate against the routed design
----------------------------------

``scripts/estimate_compare.tcl`` on this run (``5_2_route.odb`` with the
ECO stage's first extraction):

.. list-table:: Worst setup (ns), run 036's routed netlist
   :header-rows: 1

   * - parasitics
     - worst
     - gatherer read
     - lane conjugate rows
     - register decode
   * - extracted, slow corner with 1.12
     - -0.653
     - -0.653
     - +0.882
     - +0.578
   * - kit's layer values (run 035's estimate)
     - 0.000
     - +0.950
     - +0.540
     - +1.133
   * - fitted values (``flow/estimate_rc.tcl``)
     - +0.003
     - +0.003
     - +0.459
     - +0.483

The fitted estimate misses the routed worst path by 0.656 ns, against the
target of 0.15 ns, and puts the gatherer's read first as the extraction
does, but orders the other groups differently (hop sums and conjugate
rows ahead of the decode). Away from the gatherer's read it is now
pessimistic by 0.1 to 0.4 ns. What limits it is coupling: the fit is an
average over the die, and in tiles at 90% of routing usage or more the
extraction reads 10 to 25% more capacitance per micron.

ECO and final stages
--------------------

The ECO stage's full round took the read from -0.653 to -1.055 ns, and the
patch rounds delayed the clocks of four ``acc_q_2`` registers with 27
buffers (21 in round 2, 6 in round 3) and ended at +0.058 ns. The nine
skew buffers of ``acc_q_2[8]`` cut the hold of a path from an entry register
(``gen_bin[9].entry_q[8]``) into it to +0.033 ns, which the patch rounds
leave, since they repair hold to 0.02 ns. The shift step then repaired hold
to 0.05 ns in shift mode, where setup has 17.8 ns to spare, and put a
``dlygate4sd3_1`` (``hold35264``, 1.06 ns) after the read's ``nor4_2``, on
the functional setup path from ``select_q_low_1[62]``. That took the path
from +0.058 to -0.063 ns, which the final stage and sign-off read. The
final stage's antenna repair (13 diodes on ten nets) did not touch it.
Found with ``scripts/shift_hold_trace.tcl``, which takes the shift step's
cells out and times the path again. Before the ECO stage ``acc_q_2[8]``
read -0.199 ns, and the worst endpoint was ``acc_q_2[17]``.

The fixes at the cause, not yet made: the shift step repairs hold only
where shift mode differs from functional mode (scan inputs, scan ports and
resets), not at register D pins; useful skew on a register stops at its own
hold margin; and the read's long OR-tree nets, whose ``nand4``, ``nand3``,
``a221oi``, ``a22oi`` and ``o21ai`` cells come only in size 1 in this
library, get a data slew limit before global-route repair (a trial with
1.2 ns took the read's estimate from -0.250 to +0.021 ns for 153 buffers,
``scripts/read_repair_trial.tcl``).

.. list-table:: Stages, run 035 against run 036
   :header-rows: 1

   * - figure
     - run 035
     - run 036
   * - logic cells (sign-off ``size``)
     - 63,966
     - 63,575
   * - starting and placed utilization
     - 53.40%, 60.44%
     - 53.36%, 60%
   * - placement, worst path
     - +0.189 ns (lane table)
     - +0.513 ns
   * - clock tree: pads, hold cells
     - 157 pads, 411 cells
     - 217 pads, 796 cells (28 at the SRAM pin rows); SRAM leads 0.700 to
       0.759 ns
   * - global route: wirelength, overflow
     - 6,283,540 um, none
     - 6,566,587 um, none
   * - global route, setup before and after repair
     - -0.752, -0.066 ns (kit's layer values)
     - -1.502, -0.250 ns (fitted values); +0.003 ns after the route stage's
       sizing
   * - routed, before the ECO stage
     - -0.616 ns on 13 endpoints
     - -0.653 ns on 7 endpoints, all the gatherer's read
   * - ECO rounds
     - -0.434 ns after the full round, useful skew on 22 registers (39
       clock buffers) to +0.107 ns
     - -1.055 ns after the full round, useful skew on 4 registers (27
       clock buffers) to +0.058 ns, 6 clock buffers for pin slew
   * - final stage, setup and hold
     - +0.107, +0.051 ns
     - -0.063, +0.050 ns
   * - buffers in the final design
     - ``buf_4`` 7,537, ``buf_8`` 3,039, ``buf_16`` 1,246
     - ``buf_4`` 7,479, ``buf_8`` 2,863, ``buf_16`` 1,522; no ``buf_1`` or
       ``buf_2``
   * - stage times (s)
     - route 1,836, ECO 3,969, final 1,428
     - synthesis 128, floorplan 10, global placement 314, placement 499,
       tree 427, global route 318, route 1,800, ECO 3,237, final 1,028

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 58 s
  FAIL  slack        41 of 42 items passed, 162 s
          fail setup/func/slow_1p08V_125C: -0.062917 ns (at least 0),
          u_gather.select_q_low_1[62]$_DFFE_PP_/Q to u_gather.acc_q_2[8]$_SDFFCE_PP0P_/D;
          1 of 21160 endpoints miss, by 0.06292 ns in all
  PASS  clocks       16 of 16 items passed, 254 s
  PASS  lvs          12 of 12 items passed, 611 s
  PASS  power        4 of 4 items passed, 692 s
  PASS  ir           2 of 2 items passed, 940 s
  OPEN  mutants      1 of 2 items passed, 1053 s
  PASS  drc          3 of 3 items passed, 3234 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL nprach (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run 035 against run 036
   :header-rows: 1

   * - figure
     - run 035
     - run 036
   * - setup, slow corner
     - +0.107 ns (lane, ``angle_pipe[0][11]`` to ``cos_antenna1[9]``)
     - -0.063 ns at 1 of 21,160 endpoints (gatherer read,
       ``select_q_low_1[62]`` to ``acc_q_2[8]``)
   * - hold, fast corner, both modes
     - +0.051 ns
     - +0.050 ns (an SRAM data input of ``gen_hist[2]``)
   * - removal, fast corner, shift and functional
     - +0.061, +0.143 ns
     - +0.068, +0.153 ns
   * - port skew, ``clk`` and ``cfg_clk`` (functional, slow); shift
     - 0.208, 0.007; 0.328 ns
     - 0.218, 0.007; 0.354 ns
   * - register clock pin slew, typical corner
     - 90.7 ps
     - 112.6 ps
   * - logic cells
     - 63,966
     - 63,575
   * - IR drop, VDD and VSS
     - 0.11% (1.30 mV), 0.08% (1.00 mV)
     - 0.07% (0.88 mV), 0.08% (0.91 mV)
   * - power on the workload, typical corner
     - 75.12 mW (clock network 33.84 mW)
     - 76.26 mW (clock network 34.91 mW)
   * - DRC
     - clean, 862 rules, 5,135 s
     - clean, 862 rules, 3,234 s
   * - LVS
     - clean, 185,562 instances, 87,871 nets, 215 ports
     - clean, 183,190 instances, 87,935 nets, 215 ports
   * - coverage, lines and branches
     - 99.75% (1,608 of 1,612), 99.04% (824 of 832)
     - 99.75% (1,614 of 1,618), 98.93% (829 of 838)
   * - mutants
     - 25 of 30, 19 of 20 in control logic
     - 25 of 30, 19 of 20, the same five survivors

Power rose by 1.14 mW, 1.07 mW of it in the clock network: the tree stage
placed 217 balancing pads (157 in run 035) and 796 hold cells (411). A
trial of the tree stage on this run's placement without the gate grid
placed 227 pads, so the pads follow the placement of this netlist, not the
grid. The new uncovered branch is the combinational table's sine negation,
which the transform's twiddle addresses never reach, now that the lane
reads its own staged table.

Own checks and hand-off views
-----------------------------

Every own check ran on the final database, in ``make signoff`` and again by
hand into a separate folder while sign-off ran, with equal figures.

.. list-table:: Own checks, run 036
   :header-rows: 1

   * - check
     - result
     - on its spoiled input
   * - ``scan-sim``
     - 256 bits through each of eight chains (1,444 or 1,445 flops, and 91),
       none wrong
     - chains 2 and 7 wrong, 125 bits each
   * - ``four-state``
     - 1,030 samples, none unknown
     - fails
   * - ``phase-loop``
     - lane 0 +3.025 ns
     - -3.915 ns
   * - ``clock-slew``
     - **fails**: 3 of 18,432 pins over 0.3 ns at the slow corner, worst
       0.326 ns at ``clkbuf_3_4__f_u_gather.gen_antenna[0].gen_bin[28].entry_clk/A``
     - 17,669 pins over a limit of 0.02 ns
   * - ``clock-report``
     - ``clk`` 2.547 to 4.132 ns to registers, 1.861 to 2.106 ns to SRAMs,
       slow corner
     - ``cfg_clk`` reaches no pin, 6 SRAM clock pins have no clock
   * - ``topmetal2``
     - no shape
     - 8 shapes, TM2.bR broken in 2 places
   * - ``mutant-proofs``
     - both equivalent
     - not equivalent
   * - ``views-check``
     - 213 ports, abstract with 0 faults on six layers, hand-off SDC equal on
       all 48 figures, models within 38 ps (``clk``) and 63 ps
       (``cfg_clk``) at the slow corner
     - every part fails (``make views-check-bad``)
   * - ``kit-liberty`` (probe)
     - Liberty 0.1.4: setup -0.128 ns at one endpoint, slow corner,
       functional mode, the gatherer read path that misses sign-off; every
       other corner and mode met; hold +0.016 ns fast
     - not a check

What is open after this run
---------------------------

* Setup at sign-off: -0.063 ns at one endpoint of the gatherer's read.
  The fixes at its cause (above): the shift step's hold repair kept off
  register D pins, useful skew bounded by each register's hold margin, and
  a data slew limit on the read's long OR-tree nets before global-route
  repair.
* The own clock-path transition check: three gatherer clock buffer inputs
  at 0.311 to 0.326 ns against 0.3 ns, from the gate grid, which must keep
  each gate within reach of its registers.
* The global-route estimate misses the routed worst path by 0.656 ns, where
  the target is 0.15 ns, because of coupling in the crowded tiles.
* The ECO stage added 27 clock buffers for useful skew; the target is none.
* Setup of at least +0.1 ns at sign-off and the kit's Liberty 0.1.4 met at
  every corner: not met. The kit's Liberty 0.1.4 reads -0.128 ns at the
  same single endpoint (release 1.0: -0.151 ns at 17 endpoints), with hold
  met (+0.016 ns).
