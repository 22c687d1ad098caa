Run 023: make signoff from a clean checkout
===========================================

Run 022 kept run 021's stages up to detailed routing, so no build of the
final scripts had yet started from an empty folder. This run is
``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``9c0f061`` with an empty build folder. Its flow scripts, constraints and
RTL are those of ``02d1922``. The only change to what sign-off reads is
the size ratio of 1.0, which holds the netlist to the ceiling of 64,000
logic cells that the limits state, in place of the default 1.5.

Every stage ran, and each gave the same result as before:

* ``1_synth.v``, ``3_place.odb`` and ``5_2_route.odb`` equal run 021's byte
  for byte, and so do the tree and global-route reports;
* the ECO stage took the same rounds as run 022 and ended at the same
  figures, and ``6_final.odb`` equals run 022's byte for byte;
* ``6_final.gds`` differs from run 022's only in the dates of its library
  and structure records (9,898,493 records compared with the dates
  masked).

Sign-off's figures (``runs/signoff.csv``) equal run 022's. The one new
miss is the size check, which is now held to the ceiling. The layout and the
congestion map (``023-clean-build.png``, ``023-congestion.png``) are the
same pictures as runs 022 and 021.

.. list-table:: Stage times, 8 threads (s)
   :header-rows: 1

   * - stage
     - run 023
     - run 021, and run 022 from the ECO stage on
   * - synthesis
     - 72
     - 64
   * - floorplan
     - 9
     - 6
   * - global placement
     - 173
     - 140
   * - detailed placement
     - 214
     - 185
   * - clock tree
     - 320
     - 286
   * - global route
     - 132
     - 128
   * - detailed route
     - 1,449
     - 1,278
   * - ECO
     - 1,910
     - 1,828 / 1,938
   * - final
     - 510
     - 833 / 541
   * - sign-off
     - about 3,600 (DRC 3,559)
     - about 3,600

Global routing had no overflow, as in run 021, and the placed
utilization was 58.05% of the core, SRAMs included::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          315517        170390           54.00%             0 /  0 /  0
  Metal3          492978        240770           48.84%             0 /  0 /  0
  Metal4          540683        103994           19.23%             0 /  0 /  0
  Metal5          739904        135891           18.37%             0 /  0 /  0
  Total          2089082        651045           31.16%             0 /  0 /  0

Clock tree
----------

Register clock arrival by floorplan region, from the tree stage's report
(``4_cts.clock.rpt``):

.. list-table:: Insertion delay and skew by region (ns)
   :header-rows: 1

   * - region
     - registers
     - slow min / mean / max
     - slow skew
     - fast min / mean / max
     - fast skew
   * - lane
     - 1,680
     - 1.848 / 2.966 / 3.250
     - 1.401
     - 0.950 / 1.527 / 1.748
     - 0.798
   * - shared units
     - 2,685
     - 2.017 / 2.805 / 2.936
     - 0.919
     - 1.062 / 1.481 / 1.527
     - 0.465
   * - gatherer and report
     - 5,098
     - 2.646 / 2.962 / 3.202
     - 0.556
     - 1.308 / 1.564 / 1.712
     - 0.404
   * - register block (``clk``)
     - 266
     - 2.676 / 2.800 / 2.844
     - 0.168
     - 1.235 / 1.399 / 1.484
     - 0.248
   * - register block (``cfg_clk``)
     - 91
     - 0.519 / 0.531 / 0.567
     - 0.048
     - 0.240 / 0.248 / 0.271
     - 0.030
   * - other (top-level registers)
     - 9
     - 2.776 / 2.818 / 2.941
     - 0.165
     - 1.315 / 1.455 / 1.501
     - 0.186

The skew of the lane and the shared units comes from the SRAM capture
registers, which sit on the early SRAM taps. The SRAM clocks lead their
input registers as follows at the slow corner, with 12 hold cells at the
SRAM pin rows (426 in the whole design)::

  gen_hist[0].u_hist.u_sram      44 registers  mean 2.725  tap clk_pad_50_net    A_CLK 2.000  lead 0.725
  gen_hist[1].u_hist.u_sram      44 registers  mean 2.778  tap clk_pad_31_net    A_CLK 2.019  lead 0.760
  gen_hist[2].u_hist.u_sram      44 registers  mean 2.751  tap clk_pad_50_net    A_CLK 2.004  lead 0.747
  gen_hist[3].u_hist.u_sram      44 registers  mean 2.736  tap clk_pad_30_net    A_CLK 1.873  lead 0.863
  u_corr.u_sram                  58 registers  mean 2.846  tap clk_pad_16_net    A_CLK 2.047  lead 0.799
  u_xform.u_mem.u_sram           56 registers  mean 2.821  tap clk_trunk_6_net   A_CLK 2.071  lead 0.750

ECO and final stages
--------------------

The routed design had -0.224 ns of setup on 7 endpoints and -0.005 ns of
hold on one. The full round left -0.063 ns, and the patch round put 27 skew
buffers on 22 registers and moved one register off a tree net, which gave
+0.102 ns and +0.021 ns on the ECO stage's own extraction. The third round
found nothing to mend. The final stage found 27 nets over the antenna rule
and inserted 44 diodes, then mended one net in two more rounds and left
none. The design area without fill is 1,878,595 um2.

Sign-off
--------

``signoff run signoff/nprach.toml --record``::

  SIGNOFF OPEN nprach (not signed off): 27 passed; open: mutants, size; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run 023
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.115 ns at the slow corner (``report_ready`` to
       ``u_report.report_data[54]``), TNS 0; hold +0.021 ns at the fast
       corner in both modes (``u_est.rp_data[28]`` to
       ``u_report.report_data[21]``); removal in shift mode +0.062 ns;
       recovery +2.873 ns
   * - clocks
     - pass: worst register clock pin 93.6 ps at the typical corner (limit
       150 ps); port skew 0.218 ns at most in the functional mode (limit
       0.5 ns) and 0.258 ns in shift (limit 1.2 ns)
   * - electrical, antenna
     - pass at every corner in both modes; the worst slew is 0.316 ns on an
       SRAM data input at the slow corner, and the largest fanout 8
   * - drc, lvs
     - pass: no marker on the kit's 862 rules (3,559 s; the command notes
       that it did not check density and read the SRAMs as black boxes); LVS
       clean, 192,134 instances, 86,997 nets and 215 ports compared
   * - ir, power
     - pass: 0.057% on VDD and 0.062% on VSS; 67.14 mW on the workload, with
       every pin's activity annotated
   * - bench, gatesim, coverage, equiv, rtl
     - pass (coverage 99.7% of lines, 99.0% of branches; update time 15,914
       cycles)
   * - size
     - open: 64,353 logic cells, buffers and ties aside, against the
       ceiling of 64,000 that the size ratio of 1.0 now enforces
   * - crossings, structure, placement, macros, grid, routing, sdc,
       constrained, exceptions, corners, parasitics, goals, lock, design
     - pass
   * - mutants
     - open: 25 of 30 (bar 26) and 19 of 20 in control logic, with the same
       five survivors as runs 019 to 022

Own checks and views
--------------------

``make signoff`` then ran the project's own checks on the final layout,
and each passed. Scan shift put 256 bits through each of the eight chains
(seven of 1,390 or 1,391 flops on ``clk``, one of 91 on ``cfg_clk``) with
none wrong. The four-state simulation found none of 1,015 samples of
``tone_ready``, ``report_valid`` and ``cfg_ack`` unknown after the
resets. The phase-generator loop of lane 0, the only lane, has +2.876 ns
on the routed database at the slow corner::

  lane 0 slack 2.876 ns  gen_lane[0].u_lane.freq_q[16]$_DFF_P_/Q -> gen_lane[0].u_lane.phase_q[23]$_DFF_P_/D

The clock-slew script read all 17,303 clock-path pins in both modes at
every corner, with none over 0.3 ns::

  clock_slew: nprach_func slow: 17303 clock-path pins, worst 0.226 ns at clkbuf_0_u_gather.gen_antenna[1].gen_bin[25].entry_clk/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)
  clock_slew: nprach_func typical: 17303 clock-path pins, worst 0.152 ns at clkbuf_2_3_0_u_gather.gen_antenna[0].gen_bin[5].entry_clk/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)
  clock_slew: nprach_func fast: 17303 clock-path pins, worst 0.127 ns at clkbuf_5_2_0_clk_tap_gather_net/A (clk), 0 over (limits clk 0.3 cfg_clk 0.3)

The shift mode read the same figures. The TopMetal2 check found no shape
on TopMetal2. ``make views`` wrote the hand-off views, each Liberty model
in a session of its own, and ``views-check`` found all 213 ports on their
edges. ``make signoff`` ended without error after 8,815 s: sign-off's OPEN
verdict exits with 0, and every own check passed. The design is not signed
off.

``make -k checks-bad`` on the same build then saw each own check fail on
its spoiled input: the scan shift with 133 and 119 wrong bits on the two
spoiled chains, the four-state simulation with 1,737 of 1,749 samples
unknown, the phase-generator loop at -4.064 ns under a whole period of
extra setup uncertainty, the clock-slew check against a 20 ps limit
(16,571 pins over at the slow corner), and the TopMetal2 check on eight
drawn shapes.

Weaknesses
----------

* Hold is met by 21 ps on a report register whose clock the patch round
  delayed for setup; the patch round repairs hold with a margin of 0.02 ns.
* The final stage's own timing figures (``6_final.timing.rpt``) read the
  constraints before the parasitics, do not scale the capacitance and come
  from an extraction without the cut resistances that the ECO stage sets,
  so they differ from sign-off's (+0.245 ns there against +0.115 ns). Only
  sign-off's figures are quoted.
* ``gen_hist[3]``'s SRAM clock leads by 0.863 ns, just over the tree
  stage's window, because its neighbouring net gives 0.655 ns.
* No stage repairs a clock-path pin over 0.3 ns. The tree is built to the
  limit, and the clock-slew script reports a pin that goes over.
* The ECO stage times only the functional constraints. Shift-mode hold and
  removal are repaired in the tree stage and judged by sign-off.
