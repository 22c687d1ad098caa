Run 022: port budgets read on extracted parasitics in the ECO stage
===================================================================

Run 021 failed sign-off's slack check on the report input (-0.041 ns),
because the ECO stage had chosen the reference register of the port
budgets before it read any parasitics. With the constraints read after the
first extraction (``02d1922``), ``make signoff NUM_CORES=8
SIGNOFF_CORES=8`` ran again in run 021's build folder. The stages from
synthesis to detailed routing kept their results, because the hashes of
their inputs had not changed (``inputs unchanged`` for each), and the ECO
stage, the final stage, the whole sign-off run, the own checks and the views
ran at ``02d1922``. The flow repeats exactly through placement at a fixed
thread count (runs 019 and 020 gave the same databases), and run 021's tree
stage repeated its trial on run 020's placement line for line, so a clean
build of ``02d1922`` is expected to give this result. No clean build of
``02d1922`` was run.

ECO stage
---------

Read against the same register as sign-off, the routed design now showed
the report input's paths as failing, and the stage repaired them.

.. list-table:: ECO rounds, scaled extraction at the slow and fast corners
   :header-rows: 1

   * - round
     - edits
     - changed nets
     - setup
     - hold
   * - routed
     -
     -
     - -0.224 ns on 7 endpoints (run 021: on 3)
     - -0.005 ns on 1
   * - 1 (full)
     - 17 buffers on 16 nets, 4 cells sized up, 65 hold buffers;
       legalization moved cells 89.5 um at most
     - 176
     - -0.063 ns on 5
     - +0.041 ns
   * - 2 (patch)
     - 27 skew buffers on 22 registers (``u_gather.acc_q_2[17]`` and 21
       of ``u_report.report_data``, each with 3 ns or more of slack on its
       outputs), 1 register (``u_gather.hist_wdata[55]``, 194 ps) off a tree
       net
     - 43
     - +0.102 ns
     - +0.021 ns
   * - 3
     - nothing to mend
     -
     -
     -

The full round routed from 29,440 violations to none in five passes, the
patch round from 246 to none in six. The final stage repaired antennas in
three rounds (27 nets, then 1, then 1) and left none. The design area
without fill is 1,878,595 um2. The ECO stage took 1,938 s and the final
stage 541 s. The sign-off run took about an hour, most of it
DRC (3,588 s). Global routing is run 021's, so its congestion map
(``021-congestion.png``) holds for this run; the layout is
``022-make-signoff.png``.

Sign-off
--------

``signoff run signoff/nprach.toml --record``::

  SIGNOFF OPEN nprach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run 022
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.115 ns at the slow corner (``report_ready`` to
       ``u_report.report_data[54]``), TNS 0; hold +0.021 ns at the fast
       corner in both modes (``u_est.rp_data[28]`` to
       ``u_report.report_data[21]``, a register that the patch round
       delayed); removal in shift mode +0.062 ns
   * - clocks
     - pass: no register clock pin over 150 ps at the typical corner (worst
       93.6 ps, on a gatherer entry register); port skew 0.218 ns at most in
       the functional mode (limit 0.5 ns) and 0.258 ns in shift (limit 1.2 ns)
   * - electrical, antenna
     - pass at every corner in both modes, with the constraints' clock-path
       limit of 0.3 ns
   * - drc, lvs
     - pass: no marker on the kit's 862 rules (3,588 s; the command notes
       that it did not check density and read the SRAMs as black boxes); LVS
       clean, 192,134 instances, 86,997 nets and 215 ports compared
   * - ir, power
     - pass: 0.057% on VDD and 0.062% on VSS; 67.14 mW on the workload, of
       which 28.88 mW in the clock network
   * - bench, gatesim, coverage, equiv, rtl
     - pass (coverage 99.7% of lines, 99.0% of branches)
   * - size
     - pass: 64,353 logic cells against sign-off's limit of 96,000
   * - crossings, structure, placement, macros, grid, routing, sdc,
       constrained, exceptions, corners, parasitics, goals
     - pass
   * - mutants
     - open: 25 of 30 (bar 26) and 19 of 20 in control logic, with the same
       five survivors as runs 019 to 021

Own checks and views
--------------------

``make signoff`` then ran the project's own checks on the final layout,
each to its end. Scan shift passed through all eight chains (256 bits
each, none wrong), and the four-state simulation found none of 1,015
samples of ``tone_ready``, ``report_valid`` and ``cfg_ack`` unknown after
the resets. The phase-generator loop of lane 0, the only lane, has
+2.876 ns on the routed database at the slow corner::

  lane 0 slack 2.876 ns  gen_lane[0].u_lane.freq_q[16]$_DFF_P_/Q -> gen_lane[0].u_lane.phase_q[23]$_DFF_P_/D

The clock-slew script read every clock-path pin in both modes at every
corner::

  clock_slew: nprach_func slow: 17303 clock-path pins, worst 0.226 ns at clkbuf_0_u_gather.gen_antenna[1].gen_bin[25].entry_clk/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)
  clock_slew: nprach_func typical: 17303 clock-path pins, worst 0.152 ns at clkbuf_2_3_0_u_gather.gen_antenna[0].gen_bin[5].entry_clk/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)
  clock_slew: nprach_func fast: 17303 clock-path pins, worst 0.127 ns at clkbuf_5_2_0_clk_tap_gather_net/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)

The shift mode read the same figures. The TopMetal2 check found no shape
on TopMetal2. ``make views`` wrote the hand-off views, with each
Liberty model in a session of its own, and ``views-check`` found all 213
ports on their edges. The sign-off figures went to ``runs/signoff.csv``.
``make signoff`` ended without error: sign-off's OPEN verdict exits with 0,
and every own check passed. The design is still not signed off.

``make -k checks-bad`` on the same build then saw each own check fail on
its spoiled input, as it should: the scan shift with 133 and 119 wrong bits
on the two spoiled chains, the four-state simulation with 1,737 of 1,749
samples unknown, the phase-generator loop at -4.064 ns under a whole
period of extra setup uncertainty, the clock-slew check against a 20 ps
limit (16,571 pins over at the slow corner), and the TopMetal2 check on eight
drawn shapes.

Before and after
----------------

.. list-table:: Sign-off figures, runs 020 and 022
   :header-rows: 1

   * - figure
     - run 020
     - run 022
   * - setup, slow corner
     - +0.047 ns (TNS 0)
     - +0.115 ns (TNS 0)
   * - hold, worst corner
     - +0.010 ns (fast, shift-mode removal)
     - +0.021 ns (fast, both modes)
   * - SRAM clock leads, slow corner
     - 0.567 to 0.757 ns
     - 0.725 to 0.863 ns
   * - hold cells at the SRAM pin rows
     - 54
     - 12
   * - worst clock-path slew, slow corner (own script)
     - 0.208 ns
     - 0.226 ns
   * - power on the workload
     - 66.98 mW
     - 67.14 mW
   * - design area without fill
     - 1,879,595 um2
     - 1,878,595 um2

Weaknesses
----------

* Hold is met by 21 ps on a report register whose clock the patch round
  delayed for setup; the patch round repairs hold with a margin of 0.02 ns.
* The final stage's own timing figures (``6_final.timing.rpt``) still read
  the constraints before the parasitics, do not scale the capacitance and
  come from an extraction without the cut resistances that the ECO stage
  sets, so they differ from sign-off's (+0.245 ns there against
  +0.115 ns). Only sign-off's figures are quoted.
* ``gen_hist[3]``'s SRAM clock leads by 0.863 ns, just over the window,
  because its neighbouring net gives 0.655 ns.
* The clock-path limit of 0.3 ns is still not repaired by any stage: the
  tree is built to it, and the clock-slew script reports a pin that goes
  over.
