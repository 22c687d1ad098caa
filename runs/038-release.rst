Run 038: release run for release 1.1
====================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``55f4773`` placed beside the locked limits and testbench, with an empty
build folder. While it was in the ECO stage's first round, run 037's
continuation on the same ECO scripts stopped at the end of the shift step
on a command that OpenROAD does not have (``reset_path``). This run was
therefore stopped there, ``99a1692``, whose only flow change is that line of
``flow/eco_shift.tcl`` (it also carries design-plan and run-table text), was pulled into the clone, and ``make signoff`` was
started again. The stages up to detailed routing found their inputs
unchanged and were not run again; the ECO stage and everything after it
ran on ``99a1692``. The databases up to detailed routing are byte for byte
those of run 037, which built them from ``d2b77b0``. The first start ran
from 18:58 to 20:04 (the stages up to detailed routing, 2,294 s, and part
of the ECO stage's first round), and the second ``make
signoff`` ran for 7,039 s (117 minutes: ECO stage 2,280 s, final stage
870 s, sign-off 3,073 s in its DRC, the own checks and views after it) and
returned 0.

Sign-off ended in SIGNOFF OPEN: 28 checks passed, the lock among them, and
the mutant check is open as before, a fault of the command. Every one of
the project's own checks passed, and each failed on its spoiled input.
Release 1.1 is made from this run.

What changed against run 036
----------------------------

.. list-table:: Changes and their reasons
   :header-rows: 1

   * - change
     - commit
     - reason (run 036 report)
   * - a data transition limit of 1.2 ns on every data pin before
       ``repair_design`` at global route and in the ECO stage's full round
     - ``d2b77b0``
     - the gatherer's read, -0.653 ns routed before the ECO stage: its
       ``nand4``, ``nand3``, ``a221oi``, ``a22oi`` and ``o21ai`` cells come
       in one drive only, and a ``nand4_1`` drove 0.123 pF with a 2.2 ns
       transition (``scripts/read_repair_trial.tcl``)
   * - the shift step repairs hold only at chain links, scan ports and
       resets
     - ``d2b77b0``, ``99a1692``
     - its 1.06 ns delay cell on the read into ``acc_q_2[8]`` took setup
       from +0.058 to -0.063 ns (``scripts/shift_hold_trace.tcl``)
   * - patch rounds run to the +0.1 ns setup target, with the figures read
       in ns
     - ``d2b77b0``, ``55f4773``
     - the release's sign-off setup target
   * - a clock-path pin over 0.27 ns at the slow corner gets its driver one
       size up, and a resized gate root gets a ``buf_8`` between its gate
       and it
     - ``d2b77b0``, ``55f4773``
     - ``make clock-slew``: three gatherer tree buffer inputs at 0.311 to
       0.326 ns; run 037: a resized root put its gate's output at 0.302 ns
   * - useful skew not bounded by hold
     - ``8b72b49``
     - trial on run 036's routed database (run 037 record): a bound at the
       input hold slack stopped ``acc_q_2[17]`` at -0.204 ns

Closure paths
-------------

Worst setup at the slow corner of each group (ns), from
``5_1_grt.closure.rpt`` and ``5_3_eco.closure.rpt``. The route stage's
sizing on the global routes (one cell) took the design from -0.029 to
+0.020 ns before detailed routing.

.. list-table:: Closure paths (ns), run 038
   :header-rows: 1

   * - group
     - global route, before repair
     - global route, after repair
     - routed, before the ECO stage
     - after the ECO stage
     - run 036, routed, before the ECO stage
   * - gatherer read
     - -1.502
     - +0.021
     - -0.529 (``select_q_low_1[22]`` to ``acc_q_2[1]``)
     - +0.232 (``select_q_high_1[23]`` to ``acc_q_2[17]``)
     - -0.653
   * - lane hop sums
     - +0.324
     - +0.334
     - +0.595
     - +0.635
     - +0.698
   * - gatherer entry (done index, skid, head)
     - -0.202
     - +0.043
     - +0.485
     - +0.488
     - +0.439
   * - lane conjugate rows
     - +0.456
     - +0.458
     - +0.860
     - +0.885
     - +0.882
   * - register decode and read
     - +0.488
     - +0.921
     - +0.945
     - +1.103
     - +0.578
   * - phase loop
     - +2.156
     - +2.153
     - +2.472
     - +2.470
     - +2.489
   * - lane table
     - +2.135
     - +2.171
     - +2.557
     - +2.501
     - +2.466
   * - lane delta
     - +2.837
     - +2.897
     - +3.040
     - +3.057
     - +2.910
   * - gatherer write (group rounding)
     - +3.616
     - +3.501
     - +3.547
     - +3.517
     - +3.408
   * - register access
     - +3.662
     - +3.677
     - +3.502
     - +3.562
     - +3.604

The gatherer's read is still the routed worst path before the ECO stage, at
-0.529 ns, against the target of a miss under 0.1 ns. Repair at global
route met it on the estimate (+0.021 ns, with 151 buffers and 115 larger
cells for the transition limit), and detailed routing lost 0.55 ns of it
again, on the same kind of nets as in run 036: single-drive ``nand2_1``,
``nand4_1`` and ``nor4_1`` stages on 180 to 400 um of mostly Metal4 and
Metal5 in the corridor's crowded middle
(``038-congestion.png``, x 1,000 to 2,000 um), where the extraction reads
10 to 40% more capacitance than the estimate. The ECO stage's full round,
on extracted parasitics, found 98 data pins over the 1.2 ns limit and put
40 buffers and 53 larger cells on them; routed and extracted again, the
read met by 0.266 ns, and no register needed useful skew.

Estimate against the routed design
----------------------------------

``scripts/estimate_compare.tcl`` with ``flow/estimate_rc.tcl`` on the
routed netlist (``5_2_route.odb``, identical to run 037's, with the ECO
stage's first extraction):

.. list-table:: Worst setup (ns) on run 038's routed netlist
   :header-rows: 1

   * - parasitics
     - worst
     - gatherer read
     - lane hop sums
     - lane conjugate rows
     - register decode
   * - extracted, slow corner with 1.12
     - -0.529
     - -0.529
     - +0.595
     - +0.860
     - +0.945
   * - kit's layer values
     - -0.024
     - +1.181
     - +0.409
     - +0.564
     - +1.646
   * - fitted values (``flow/estimate_rc.tcl``)
     - +0.019
     - +0.154
     - +0.335
     - +0.454
     - +0.922

The fitted estimate misses the read by 0.683 ns on the same netlist, and
the global route stage's own figure after the route stage's sizing
(+0.020 ns) misses the routed worst path by 0.549 ns, against the target of
0.15 ns. The groups come in the same order under the estimate and the
extraction. On the worst path's nets the extraction reads 10 to 40% more
capacitance than the estimate where they run on Metal4 and Metal5 through
the crowded tiles (``_029600_``: 37.9 fF estimated, 52.5 fF extracted;
its ``nand4_1`` stage 1.43 against 1.76 ns), which is coupling the
estimate does not model. On the other groups the fit lies between 0.18 ns
optimistic (register access) and 0.41 ns pessimistic (conjugate rows).

ECO and final stages
--------------------

.. list-table:: ECO stage, run 036 against run 038
   :header-rows: 1

   * - step
     - run 036
     - run 038
   * - routed
     - -0.653 ns, hold -0.015 ns
     - -0.529 ns, hold -0.087 ns
   * - full round
     - -1.055 ns
     - +0.266 ns, hold +0.039 ns; 40 buffers and 53 resized cells for the
       1.2 ns transition limit, 88 hold cells, 511 nets changed
   * - patch round 2
     - -0.295 ns, 21 skew buffers, 6 clock-pin buffers
     - +0.232 ns, hold +0.022 ns; no skew buffer, 7 clock-pin buffers, two
       gate roots to ``buf_16`` with a ``buf_8`` each ahead of them
   * - patch round 3
     - +0.058 ns, 6 skew buffers
     - nothing to mend
   * - shift step
     - 10 cells, two on functional paths, setup to -0.063 ns
     - hold +0.022 to +0.050 ns in shift with 14 cells on chain links, the
       10,201 register ``D`` pins left to the functional rounds
   * - final stage
     - -0.063, +0.050 ns
     - +0.230, +0.050 ns

.. list-table:: Stages, run 036 against run 038
   :header-rows: 1

   * - figure
     - run 036
     - run 038
   * - logic cells (sign-off ``size``)
     - 63,575
     - 63,575
   * - placed and final utilization
     - 60%, 64.7%
     - 60%, 65%
   * - clock tree: pads, hold cells
     - 217 pads, 796 cells
     - 217 pads, 796 cells; SRAM leads 0.700 to 0.759 ns
   * - global route: wirelength, overflow
     - 6,566,587 um, none
     - 6,607,951 um after repair, none
   * - clock buffers for useful skew
     - 27 on 4 registers
     - none
   * - stage times (s)
     - route 1,800, ECO 3,237, final 1,028
     - synthesis 66, floorplan 5, global placement 200, placement 285,
       tree 263, global route 203, route 1,272, ECO 2,280, final 870

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  slack        42 of 42 items passed, 146 s
  PASS  clocks       16 of 16 items passed, 242 s
  PASS  power        4 of 4 items passed, 571 s
  PASS  lvs          12 of 12 items passed, 659 s
  PASS  ir           2 of 2 items passed, 866 s
  OPEN  mutants      1 of 2 items passed, 1003 s
  PASS  drc          3 of 3 items passed, 3073 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN nprach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run 036 against run 038
   :header-rows: 1

   * - figure
     - run 036
     - run 038
   * - setup, slow corner
     - -0.063 ns at 1 of 21,160 endpoints (``select_q_low_1[62]`` to
       ``acc_q_2[8]``)
     - +0.230 ns (``select_q_high_1[23]`` to ``acc_q_2[17]``), TNS 0
   * - hold, fast corner, both modes
     - +0.050 ns
     - +0.050 ns (a chain link between gatherer entries)
   * - removal, fast corner, shift and functional
     - +0.068, +0.153 ns
     - +0.069, +0.159 ns
   * - port skew, ``clk`` and ``cfg_clk`` (functional, slow); shift
     - 0.218, 0.007; 0.354 ns
     - 0.206, 0.007; 0.343 ns
   * - register clock pin slew, typical corner
     - 112.6 ps
     - 103.4 ps
   * - clock skew (sign-off's figure)
     - 1.597 ns
     - 0.778 ns
   * - logic cells
     - 63,575
     - 63,575
   * - IR drop, VDD and VSS
     - 0.07% (0.88 mV), 0.08% (0.91 mV)
     - 0.07% (0.88 mV), 0.08% (0.92 mV)
   * - power on the workload, typical corner
     - 76.26 mW (clock network 34.91 mW)
     - 76.18 mW (clock network 34.80 mW)
   * - DRC
     - clean, 862 rules, 3,234 s
     - clean, 862 rules, 3,073 s
   * - LVS
     - clean, 183,190 instances, 87,935 nets, 215 ports
     - clean, 182,794 instances, 88,093 nets, 215 ports
   * - coverage, lines and branches
     - 99.75% (1,614 of 1,618), 98.93% (829 of 838)
     - the same
   * - mutants
     - 25 of 30, 19 of 20 in control logic
     - 25 of 30, 19 of 20, the same five survivors

Own checks and hand-off views
-----------------------------

Every own check ran on the final database in ``make signoff``, and again
by hand into a separate folder while sign-off ran, with equal figures;
``make checks-bad`` ran by hand on the same database, and ``make
views-check-bad`` on this run's views after ``make signoff``.

.. list-table:: Own checks, run 038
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
     - lane 0 +2.999 ns
     - -3.941 ns
   * - ``clock-slew``
     - none of 18,384 pins over 0.3 ns; worst 0.238 ns slow, 0.194 ns
       typical, 0.176 ns fast, both modes
     - 17,626 pins over a limit of 0.02 ns
   * - ``clock-report``
     - ``clk`` 2.545 to 3.301 ns to registers, 1.859 to 2.107 ns to SRAMs,
       slow corner
     - ``cfg_clk`` reaches no pin, 6 SRAM clock pins have no clock
   * - ``topmetal2``
     - no shape
     - TM2.bR broken in 2 places
   * - ``mutant-proofs``
     - both equivalent
     - not equivalent
   * - ``views-check``
     - 213 ports on their edges; abstract with 0 faults on six layers and
       215 pins; the hand-off set agrees with the final stage on all 48
       figures to the picosecond; models within 39 ps (``clk``) and 61 ps
       (``cfg_clk``) at the slow corner
     - every part fails (``make views-check-bad``)
   * - ``kit-liberty`` (probe)
     - Liberty 0.1.4 met at every corner in both modes: setup +0.156 ns
       slow, hold +0.011 ns fast; with the flow's 0.1.3 it repeats the final
       stage's +0.230 and +0.050 ns
     - not a check

What is open after this run
---------------------------

* The routed design before the ECO stage misses setup by 0.529 ns on the
  gatherer's read (target: met, or missed by under 0.1 ns). The ECO stage's
  full round meets it with the same 1.2 ns transition limit on extracted
  parasitics, and no useful skew is needed.
* The global-route estimate misses that figure by 0.549 ns (0.683 ns on the
  same netlist), where the target is 0.15 ns, because of coupling on the
  read's Metal4 and Metal5 nets in the crowded tiles.
* The mutant check, a fault of the command.
* Review cases T3, T6 and T8, which the locked bench does not reach.
* Hold at the ECO stage's margin of 0.05 ns and no more.
