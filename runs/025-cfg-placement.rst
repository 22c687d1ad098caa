Run 025: cfg_clk registers held at the west edge
================================================

Run 024 failed sign-off's port skew on ``cfg_clk`` (0.678 ns against
0.6 ns) because global placement had pulled six held request registers up to
1.8 mm east. Global placement now moves any ``cfg_clk`` register that lies
more than 200 um from the west edge back beside the easternmost of the
others, and the floorplan check fails on one that stays out.

The run is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``e7064bf`` with an empty build folder. Its first attempt moved the six
registers onto the 200 um line itself, where legal placement put all six
just past it, and the floorplan check stopped the run after placement::

  global_place: 6 cfg_clk registers moved back to 200.0 um from the west edge
  FAIL  6 cfg_clk registers lie beyond 200 um of the west edge

``f70df47`` moves them beside the others instead, and the run went on in the
same folder from global placement, with synthesis and the floorplan of the
first attempt::

  global_place: 6 cfg_clk registers moved back to 162.003 um from the west edge
  pass  0 cfg_clk registers lie beyond 200 um of the west edge

The netlist is run 024's. The ``cfg_clk`` tree is back at the west edge,
and the rest of the layout is close to run 024's:

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 024
     - run 025
   * - ``cfg_clk`` arrival, slow corner (min / mean / max)
     - 1.059 / 1.119 / 1.786 ns
     - 0.451 / 0.456 / 0.460 ns
   * - ``cfg_clk`` port skew, slow corner (sign-off, limit 0.6 ns)
     - 0.678 ns, fails
     - 0.009 ns
   * - routed setup, before the ECO stage
     - -0.319 ns on 2 endpoints
     - -0.184 ns on 3 endpoints
   * - useful-skew buffers of the ECO stage
     - 3 on 2 registers
     - 24 on 23 registers
   * - sign-off setup, slow corner
     - +0.105 ns
     - +0.090 ns
   * - sign-off hold, fast corner, functional mode
     - +0.026 ns
     - +0.042 ns
   * - removal in shift mode, fast corner
     - +0.006 ns
     - +0.009 ns
   * - design area without fill
     - 1,869,015 um2
     - 1,868,188 um2

Global routing had no overflow (``025-congestion.png``)::

  Metal2          315517        168658           53.45%             0 /  0 /  0
  Metal3          492978        238409           48.36%             0 /  0 /  0
  Metal4          540683        105513           19.51%             0 /  0 /  0
  Metal5          739904        135924           18.37%             0 /  0 /  0
  Total          2089082        648504           31.04%             0 /  0 /  0

Placed utilization is 57.64% of the core, SRAMs included, from 52.54% at
the start.

Clock tree
----------

The SRAM clocks lead their input registers at the slow corner as follows,
all within the tree stage's window, with 536 hold cells, 11 of them at the
SRAM pin rows::

  gen_hist[0].u_hist.u_sram      44 registers  mean 2.721  tap clk_pad_48_net    A_CLK 1.879  lead 0.843
  gen_hist[1].u_hist.u_sram      44 registers  mean 2.732  tap clk_pad_29_net    A_CLK 1.892  lead 0.840
  gen_hist[2].u_hist.u_sram      44 registers  mean 2.740  tap clk_pad_49_net    A_CLK 2.004  lead 0.736
  gen_hist[3].u_hist.u_sram      44 registers  mean 2.732  tap clk_pad_29_net    A_CLK 1.898  lead 0.833
  u_corr.u_sram                  58 registers  mean 2.910  tap clk_pad_10_net    A_CLK 2.166  lead 0.744
  u_xform.u_mem.u_sram           56 registers  mean 2.937  tap clk_trunk_6_net   A_CLK 2.184  lead 0.753

.. list-table:: Insertion delay and skew by region (ns)
   :header-rows: 1

   * - region
     - registers
     - slow min / mean / max
     - slow skew
     - fast min / mean / max
     - fast skew
   * - lane
     - 1,656
     - 1.866 / 2.884 / 2.990
     - 1.124
     - 0.901 / 1.486 / 1.615
     - 0.714
   * - shared units
     - 2,685
     - 2.134 / 2.894 / 2.958
     - 0.824
     - 1.115 / 1.505 / 1.588
     - 0.473
   * - gatherer and report
     - 5,098
     - 2.649 / 2.975 / 3.162
     - 0.513
     - 1.307 / 1.563 / 1.714
     - 0.407
   * - register block (``clk``)
     - 266
     - 2.676 / 2.845 / 2.894
     - 0.218
     - 1.236 / 1.405 / 1.494
     - 0.258
   * - register block (``cfg_clk``)
     - 91
     - 0.451 / 0.456 / 0.460
     - 0.009
     - 0.198 / 0.201 / 0.205
     - 0.007
   * - other (top-level registers)
     - 9
     - 2.748 / 2.869 / 2.898
     - 0.149
     - 1.303 / 1.459 / 1.515
     - 0.212

As in earlier runs, the skew of the lane and the shared units comes from the
SRAM capture registers on the early SRAM taps.

ECO and final stages
--------------------

The routed design had -0.184 ns of setup on 3 endpoints and -0.026 ns of
hold on 2. The full round left -0.062 ns on 5 endpoints and repaired hold.
The patch round put 24 skew buffers on 23 registers (the gatherer's
accumulator and the register block's drift and frequency words) and moved 7
clock pins over 150 ps onto buffers of their own, which gave +0.092 ns and
+0.042 ns on the ECO stage's own extraction. The third round found nothing to
mend. The final stage inserted 36 diodes on 22 nets and then found none over
the antenna rule.

Sign-off
--------

::

  SIGNOFF OPEN nprach (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run 025
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.090 ns at the slow corner (``u_cfg_port.reg_addr[7]``
       to ``u_regs.cfg_freq_init[1]``), TNS 0; hold +0.042 ns at the fast
       corner in the functional mode and +0.018 ns in shift
       (``scan_in[1]`` to a gatherer scan input); removal in shift +0.009 ns
       (``rst_n`` to the core reset synchronizer); recovery +3.00 ns
   * - clocks
     - pass: worst register clock pin 95.0 ps at the typical corner; port
       skew 0.194 ns (``clk``) and 0.009 ns (``cfg_clk``) in the functional
       mode, 0.262 ns in shift
   * - size
     - pass: 62,888 logic cells against the 64,000 ceiling
   * - drc, lvs
     - pass: no marker on the kit's 862 rules (3,521 s); LVS clean, 190,662
       instances, 85,590 nets and 215 ports compared
   * - ir, power
     - pass: 0.068% on VDD and 0.058% on VSS; 67.43 mW on the workload
   * - bench, gatesim, coverage, equiv, rtl
     - pass (coverage 99.7% of lines, 99.0% of branches; update time
       15,914 cycles)
   * - electrical, antenna, crossings, structure, placement, macros, grid,
       routing, sdc, constrained, exceptions, corners, parasitics, goals,
       design
     - pass
   * - mutants
     - open, as a fault of the command: 25 of 30 (bar 26) and 19 of 20 in
       control logic, the same five survivors as runs 019 to 024

Own checks and views
--------------------

``make signoff`` then ran the project's own checks, and each passed. Scan
shift put 256 bits through each chain (seven of 1,386 or 1,387 flops on
``clk``, one of 91 on ``cfg_clk``) with none wrong. The four-state
simulation found none of 1,015 samples unknown after the resets. Lane 0's
phase-generator loop has +2.668 ns on the routed database at the slow
corner::

  lane 0 slack 2.668 ns  gen_lane[0].u_lane.freq_q[0]$_DFF_P_/Q -> gen_lane[0].u_lane.phase_q[17]$_DFF_P_/D

None of the 17,322 clock-path pins is over 0.3 ns in either mode (worst
0.238 ns slow, 0.194 ns typical, 0.170 ns fast). The GDS has no shape on
TopMetal2, and both sequencer mutants prove equivalent. ``views-check``
found all 213 ports on their edges. ``make signoff`` ended with 0 after
8,469 s from global placement.

``make -k checks-bad`` on the same build then saw each own check fail on
its spoiled input: the scan shift with 133 and 113 wrong bits on the two
spoiled chains, the four-state simulation with 1,737 of 1,749 samples
unknown, the phase-generator loop at -4.272 ns, the clock-slew check with
16,586 pins over a 20 ps limit at the slow corner, the TopMetal2 check on
eight drawn shapes, and the mutant proof on the ``update_busy`` patch
(not equivalent). ``make check-floorplan-bad`` found six faults on its
spoiled database, among them the held request register moved 1.8 mm east::

  FAIL  1 cfg_clk registers lie beyond 200 um of the west edge

.. list-table:: Stage times, 8 threads (s)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan (first attempt)
     - 117, 8
   * - global placement, detailed placement
     - 173, 254
   * - clock tree, global route, detailed route
     - 362, 156, 1,310
   * - ECO, final
     - 1,811, 441
   * - sign-off, own checks and views
     - 3,962 in all (DRC 3,521)

Weaknesses
----------

* Removal in shift mode holds by 9 ps at the fast corner, on ``rst_n`` into
  the core reset synchronizer, and shift hold by 18 ps. The tree stage
  repairs shift hold and removal, and the ECO stage times only the
  functional constraints.
* Setup is met with useful skew on 23 registers, as in run 023.
* The final stage's own timing figures are not sign-off's (+0.460 ns there
  against +0.090 ns).
