Run 020: a clock-path transition limit, and a tree built to it
===============================================================

Run 019 met every sign-off timing check, but the project's clock-slew
script failed: no SDC set a clock-path limit for it to measure. This run
put a limit of 0.3 ns on every clock-path pin into both modes' constraints,
changed the tree stage until the tree met it at the slow corner on run
019's placement, and then ran ``make signoff`` from an empty build folder.

Where the slew was
------------------

With a limit of 0.15 ns on run 019's final database and its extracted
parasitics, 350 clock-path pins were over at the slow corner. The worst
0.373 ns was at the output of a gatherer entry gate
(``u_gather.gen_antenna[1].gen_bin[25].u_gate.u_gate/GCLK``). Two causes
gave almost all of them:

* The tree builder moves each clock gate to its registers and puts the
  root buffer of the gate's subtree on top of it. The gatherer's rows are
  full, so legalization parted the 96 gates from their ``buf_16`` roots by
  120 to 190 um, and a ``slgcp_1`` drove that wire (0.25 to 0.37 ns).
* The gate tap tree of the gatherer was built before the tree builder
  moved the gates. Its group buffers stayed where the gates had been, 300
  to 400 um away, and each drove eight ``buf_16`` pads over that distance
  (0.18 to 0.25 ns).

The transform SRAM's clock buffer hangs 1.2 mm from its tap's driver,
because the wires are cut at 500 um before the SRAM clocks join the tree.
Placement estimates read 0.434 ns there; the routed wire read 0.110 ns. On
run 019 the routed slews were otherwise a median 12% above the placement
estimates (pins over 0.08 ns), and up to 75% above on short gate-to-root
wires in the gatherer.

Trials on run 019's placement
-----------------------------

Each trial ran the tree stage and global routing on run 019's placed
database. Slews are placement estimates at the slow corner.

.. list-table:: Tree stage trials, run 019's placement
   :header-rows: 1

   * - trial
     - worst clock-path slew
     - pins over 0.25 ns
     - setup / hold at global route
     - hold cells from the tree stage
   * - run 019's tree
     - 0.434 ns (SRAM buffer)
     - 17 or more
     - +0.042 / -0.011 ns
     - 980
   * - gate tap tree after the leaves, roots beside their gates
     - 0.434 ns (SRAM buffer)
     - 17
     - +0.055 / +0.018 ns
     - 862
   * - roots as ``buf_8``
     - 0.346 ns (SRAM buffer)
     - 1
     - +0.075 / +0.004 ns
     - 603
   * - clock wires cut again after the SRAM taps
     - 0.242 ns (register block tap tree)
     - 0
     - +0.110 / +0.014 ns
     - not recorded
   * - SRAM taps set again after the cut
     - 0.242 ns
     - 0
     - +0.108 / -0.004 ns
     - not recorded
   * - gates and roots locked during legalization
     - 0.242 ns
     - 0
     - +0.110 / +0.018 ns
     - 491

Moving the roots beside their gates changed nothing until the pair was
locked, because legalization moved both apart again (the debug trial showed
the gate 74 um one way and its root 85 um the other). The worst pins left
are the level-5 buffers of the register block's tap tree and the gatherer's
tap tree, at 0.21 to 0.24 ns. We set the limit at 0.3 ns, about 4% of the
core period, because those pins may read 10 to 20% higher once routed.

The make signoff
----------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran in a clean clone of
``6c01cd1`` with an empty build folder. Synthesis, floorplan and global
placement repeated run 019 exactly (the same database hashes), so the
trials above hold for this run.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 58
   * - floorplan
     - 5
   * - global placement
     - 145
   * - detailed placement
     - 181
   * - clock tree
     - 207
   * - global route
     - 128
   * - detailed route
     - 1,233
   * - ECO
     - 1,881
   * - final
     - 836
   * - sign-off run
     - about 3,400 (DRC 3,379)

Global routing had no overflow (usage 54.2% on Metal2, 48.8% on Metal3,
19.2% on Metal4, 18.4% on Metal5, 6,219,792 um; map
``020-congestion.png``), and the router ended with no violation. The tree
stage added 142 balance pads (run 019: 165) and 491 hold cells (980), 54 of
them at the SRAM pin rows (41). The ECO stage:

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
     - -0.227 ns on 3 endpoints (run 019: -1.066 ns on 14)
     - -0.018 ns on 2
   * - 1 (full)
     - 9 buffers on 7 nets for fanout, 5 cells sized up, 61 hold buffers;
       legalization moved cells 62 um at most
     - 152
     - -0.189 ns on 1
     - +0.039 ns
   * - 2 (patch)
     - 2 skew buffers on ``u_gather.acc_q_2[17]``, 1 register
       (``u_gather.hist_wdata[55]``, 187 ps) off a tree net
     - 5
     - +0.051 ns
     - +0.039 ns
   * - 3
     - nothing to mend
     -
     -
     -

The full round routed from 29,815 violations to none in six passes, the
patch round from 56 to none in four. The final stage repaired antennas in
two rounds (22 nets, then 2, then none). The design area without fill is
1,879,595 um2, 62% of the core with the SRAMs (run 019: 1,895,359 um2).

Register clock arrival by floorplan region at the slow corner, from the
tree stage's report (``4_cts.clock.rpt``):

.. list-table:: Insertion delay and skew by region, slow corner (ns)
   :header-rows: 1

   * - region
     - registers
     - min / mean / max, run 019
     - skew
     - min / mean / max, run 020
     - skew
   * - lane
     - 1,680
     - 1.955 / 2.993 / 3.270
     - 1.316
     - 1.955 / 2.964 / 3.250
     - 1.295
   * - shared units
     - 2,685
     - 2.173 / 2.907 / 3.016
     - 0.843
     - 2.040 / 2.806 / 2.928
     - 0.888
   * - gatherer and report
     - 5,098
     - 2.727 / 3.097 / 3.375
     - 0.648
     - 2.646 / 2.962 / 3.198
     - 0.552
   * - register block (``clk``)
     - 266
     - 2.689 / 2.855 / 2.967
     - 0.278
     - 2.668 / 2.798 / 2.851
     - 0.183
   * - register block (``cfg_clk``)
     - 91
     - 0.519 / 0.531 / 0.567
     - 0.048
     - 0.519 / 0.531 / 0.567
     - 0.048

The SRAM clocks lead their input registers by 0.567 to 0.757 ns at the
slow corner (run 019: 0.556 to 0.759 ns). Two SRAMs lead by less than the
tree stage's 0.6 ns aim, ``gen_hist[3]`` at 0.567 ns and ``u_corr`` at
0.587 ns.

Sign-off
--------

``signoff run signoff/nprach.toml --record``::

  SIGNOFF OPEN nprach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run 020
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.047 ns at the slow corner (``u_gather.acc_q_2[17]``),
       TNS 0; hold +0.037 ns (functional, a scan input of the gatherer) and
       +0.010 ns (shift, removal of ``u_core_reset.u_sync.stage[1]`` from
       ``rst_n``), both at the fast corner
   * - clocks
     - pass: no register clock pin over 150 ps at the typical corner (worst
       87 ps, run 019: 102 ps); port skew 0.217 ns at most (limit 0.5 ns)
   * - electrical, antenna
     - pass at every corner in both modes, now with the constraints'
       clock-path limit of 0.3 ns
   * - drc, lvs
     - pass: no marker on the kit's 862 rules (3,379 s; the command notes
       that it did not check density and read the SRAMs as black boxes); LVS
       clean
   * - ir, power
     - pass: 0.058% on VDD and 0.065% on VSS; 66.98 mW on the workload, of
       which 28.72 mW in the clock network (run 019: 68.18 and 29.88 mW)
   * - bench, gatesim, coverage, equiv, rtl
     - pass (coverage 99.7% of lines, 99.0% of branches)
   * - size
     - pass: 64,353 logic cells against sign-off's limit of 96,000; that is
       353 over the ceiling of twice the planned 32,000
   * - crossings, structure, placement, macros, grid, routing, sdc,
       constrained, exceptions, corners, parasitics, goals
     - pass
   * - mutants
     - open: 25 of 30 (bar 26) and 19 of 20 in control logic, with the same
       five survivors as in run 019. Before this run, the mutant check alone
       with a patience of 16 in place of 4 (``--only mutants``, on
       ``4040cf6``) left the same five undecided

Own checks and views
--------------------

``make signoff`` then ran the project's own checks on the final layout,
each to its end. Scan shift passed through all eight chains (256 bits
each, none wrong), and the four-state simulation found none of 1,015
samples of the control outputs unknown after the resets. The
phase-generator loop of lane 0 has +2.820 ns on the routed database at the
slow corner (``freq_q[0]`` to ``phase_q[17]``). The clock-slew script read
every clock-path pin in both modes at every corner::

  clock_slew: nprach_func slow: 17254 clock-path pins, worst 0.208 ns at clkbuf_0_u_gather.gen_antenna[1].gen_bin[25].entry_clk/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)
  clock_slew: nprach_func typical: 17254 clock-path pins, worst 0.156 ns at clkbuf_5_2_0_clk_tap_gather_net/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)
  clock_slew: nprach_func fast: 17254 clock-path pins, worst 0.130 ns at clkbuf_5_2_0_clk_tap_gather_net/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)

The shift mode read the same figures. Before the ECO stage, on the routed
database, the worst was 0.220 ns at the same pin. The TopMetal2 check found
no shape on TopMetal2. ``make views`` wrote the hand-off views, with each
Liberty model in a session of its own, and ``views-check`` found all 213
ports on their edges. The sign-off figures went to ``runs/signoff.csv``.
``make signoff`` ended with status 0: sign-off's OPEN verdict exits with 0,
and every own check passed. The design is still not signed off.

``make -k checks-bad``, run afterwards on the same build, saw the scan,
four-state, clock-slew and TopMetal2 checks fail on their spoiled inputs
(the clock-slew check with 16,520 pins over a 20 ps limit at the slow
corner). The phase-loop check did not: its spoiled constraints added 1.5 ns
of setup uncertainty, and the loop keeps 2.8 ns of slack (it did in run 019
as well), so the spoiled case passed. It now sets an uncertainty of a whole
``clk`` period, and on this run's database the check reads -4.120 ns there
and fails, as it should.

Before and after
----------------

.. list-table:: Sign-off figures, runs 019 and 020
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - setup, slow corner
     - +0.042 ns (TNS 0)
     - +0.047 ns (TNS 0)
   * - hold, worst corner
     - +0.003 ns (fast, shift mode)
     - +0.010 ns (fast, shift mode)
   * - worst clock-path slew, slow corner (own script)
     - 0.373 ns, no limit set
     - 0.208 ns against 0.3 ns
   * - power on the workload
     - 68.18 mW
     - 66.98 mW
   * - design area without fill
     - 1,895,359 um2
     - 1,879,595 um2
   * - hold cells from the tree stage
     - 980
     - 491

Weaknesses
----------

* Setup is met by 47 ps, again only with useful skew on one accumulator
  register of the gatherer.
* Removal in shift mode at the fast corner is met by 10 ps, from
  ``rst_n`` to the core reset synchronizer; the ECO stage times the
  functional constraints only.
* The clock-path limit was chosen after the trials, against the worst
  pins that the tree stage leaves (0.21 to 0.24 ns in the register block's
  and the gatherer's tap trees on placement estimates). The tree stage does
  not repair a tree pin that goes over it, and neither does the ECO stage,
  which moves only register clock pins.
* Two SRAM clocks still lead by less than 0.6 ns.
