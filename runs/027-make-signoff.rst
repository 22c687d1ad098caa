Run 027: make signoff from an empty folder, with the shift step
================================================================

Run 025 continued from global placement in the folder of its first
attempt, so no clean build of its flow had run from an empty folder. Run
026 then tried a shift-mode step at the end of the ECO stage and sign-off's
extraction in the final stage. This run is
``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``074dc05`` with an empty build folder, which has both changes.

Every database up to detailed routing (``1_synth.v``, ``2_floorplan.odb``,
``3_global_place.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and
``5_2_route.odb``) is byte for byte run 025's, so the clock tree, the
SRAM leads (0.736 to 0.843 ns at the slow corner), the 536 hold cells of
the tree stage, global routing without overflow (``025-congestion.png``)
and the utilization (52.54% at the start, 57.64% placed) are as in run
025. The ECO stage's functional rounds printed exactly run 025's lines, and
its shift step then gave exactly run 026's database::

  eco round 2: setup 0.092 ns on 0 endpoints, hold 0.042 ns on 0, violations of slew 0 and capacitance 352 (SRAM read pins included)
  eco round 3: nothing to mend
  eco shift routed: hold 0.011 ns on 0 endpoints, setup 17.910 ns
  eco shift: 12 cells added
  eco shift: 24 nets changed
  eco shift repaired: hold 0.050 ns on 0 endpoints, setup 17.296 ns
  final: slow setup worst slack 0.090 ns
  final: fast hold worst slack 0.050 ns

The final stage inserted 36 diodes for 22 nets over the antenna rule and one
more in a second round, and then found none.

Sign-off
--------

::

  SIGNOFF OPEN nprach (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 025
     - run 027
   * - setup, slow corner
     - +0.090 ns
     - +0.090 ns (``u_cfg_port.reg_addr[7]`` to ``u_regs.cfg_freq_init[1]``)
   * - hold, fast corner, functional mode
     - +0.042 ns
     - +0.050 ns (a gatherer chain link into ``SCD``)
   * - hold, fast corner, shift
     - +0.018 ns (``scan_in[1]``)
     - +0.050 ns (the same chain link)
   * - removal, fast corner, shift
     - +0.009 ns (``rst_n`` to the core reset synchronizer)
     - +0.066 ns (``cfg_rst_n`` to the port reset synchronizer)
   * - final stage's own setup figure
     - +0.460 ns
     - +0.090 ns
   * - design area without fill
     - 1,868,188 um2
     - 1,868,389 um2

.. list-table:: Sign-off of run 027
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.090 ns, TNS 0; hold +0.050 ns at the fast corner in
       both modes; removal +0.066 ns in shift and +0.202 ns in the
       functional mode; recovery +3.00 ns
   * - clocks
     - pass: worst register clock pin 95.0 ps at the typical corner; port
       skew 0.194 ns (``clk``) and 0.009 ns (``cfg_clk``) in the functional
       mode, 0.262 ns in shift
   * - size
     - pass: 62,888 logic cells against the 64,000 ceiling
   * - drc, lvs
     - pass: no marker on the kit's 862 rules (3,186 s); LVS clean, 190,671
       instances, 85,602 nets and 215 ports compared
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
       control logic, the same five survivors

The worst setup path is the register port's write decode, from
``u_cfg_port.reg_addr[7]``, placed 53 um from the west edge, to a
configuration register of ``nprach_regs``, placed with the gatherer at
about 2,250 um. Two placement buffers carry it across, at 570 and 1,214 um::

  3.3288 v u_cfg_port.reg_addr[7]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
  5.6000 ^ place11954/X (sg13g2_buf_2)
  6.2218 ^ place11953/X (sg13g2_buf_4)
  9.1918 v u_regs.cfg_freq_init[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
  0.0898   slack (MET)

That is about 2.2 mm in one cycle, where the plan gives a path over about
1.2 mm one more register stage. The same decode was the worst path in runs 024
(+0.105 ns, to ``cfg_freq_init[0]``) and 025 (+0.090 ns), and ``reg_addr[7]`` lay within 2 um of
this place in run 024's placement too, before the ``cfg_clk`` registers
were held at the west edge, so that change did not bring it there.

The mutant check alone was also run again in this session with the same
command version, and gave the same 25 of 30 with the same survivors.

Own checks and views
--------------------

Every own check passed. Scan shift put 256 bits through each of the eight
chains with none wrong, the four-state simulation found none of 1,015
samples unknown, and lane 0's phase-generator loop has +2.668 ns::

  lane 0 slack 2.668 ns  gen_lane[0].u_lane.freq_q[0]$_DFF_P_/Q -> gen_lane[0].u_lane.phase_q[17]$_DFF_P_/D

None of the 17,322 clock-path pins is over 0.3 ns (worst 0.238 ns slow,
0.194 ns typical, 0.170 ns fast, in both modes). The GDS has no shape on
TopMetal2, both sequencer mutants prove equivalent, and ``views-check``
found all 213 ports on their edges. ``make signoff`` ended with 0 after
8,868 s.

``make -k checks-bad`` and ``make check-floorplan-bad`` then ran on the same
build, and every own check failed on its spoiled input as it must: two
chains wrong in the scan shift (133 and 113 bits), an unknown ``cfg_ack``,
a phase loop with negative slack, 16,586 clock-path pins over a limit of
0.02 ns, 8 shapes on TopMetal2, a mutant that changes ``update_busy``
found not equivalent, and six floorplan faults, among them a ``cfg_clk``
register beyond 200 um of the west edge.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan
     - 87, 7
   * - global placement, placement
     - 269, 205
   * - clock tree, global route, route
     - 311, 123, 1,203
   * - ECO (functional rounds and shift step), final
     - 2,282, 830
   * - sign-off, own checks and views
     - 3,551 (DRC 3,186)
