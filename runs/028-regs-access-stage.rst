Run 028: make signoff with the register file's access stage
===========================================================

Run 027's worst setup path (+0.090 ns) was the register port's write
decode, from the port's core side at the west edge to the configuration
registers about 2.2 mm east, in one cycle. ``e619b56`` registers each access
in the register file before it is decoded (design plan, RTL freeze). This
run is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``e619b56`` with an empty build folder; the pending list of ``d777eb2`` was
pulled into the clone during synthesis, before sign-off read it. It ended
with 0 after 9,942 s.

Flow
----

The netlist changed, so the placement is new throughout. Starting
utilization is 52.51% (run 027: 52.54%) and 57.61% once placed. Placement
read +0.666 ns at worst, on the gatherer's accumulator read; the register
file's worst path there was its update counter (+0.850 ns), no longer the
decode. Global routing had no overflow (``028-congestion.png``; the crowded
area at x = 1,100 to 2,100 um is the gatherer's read) and estimated
+0.005 ns. The ECO stage then found the read worse on extracted parasitics
than run 027 had::

  eco routed: setup -0.782 ns on 5 endpoints, hold -0.009 ns on 3, violations of slew 0 and capacitance 352 (SRAM read pins included)
  eco round 1: setup -0.336 ns on 1 endpoints, hold 0.045 ns on 0, ...
  eco: u_gather.acc_i_2[11]$_SDFFCE_PP0P_, setup slack -0.336 ns in and 3.289 ns out, 3 clock buffers
  eco: u_gather.acc_i_2[14]$_SDFFCE_PP0P_, setup slack 0.066 ns in and 3.388 ns out, 1 clock buffers
  eco round 2: setup 0.026 ns on 0 endpoints, hold -0.012 ns on 3, ...
  eco round 3: setup 0.024 ns on 0 endpoints, hold 0.045 ns on 0, ...
  eco round 4: nothing to mend
  eco shift: 2 cells added
  eco shift repaired: hold 0.051 ns on 0 endpoints, setup 16.859 ns
  final: slow setup worst slack 0.054 ns
  final: fast hold worst slack 0.052 ns

Useful skew was needed on two registers (run 027: 23). The clock tree
stage put the six SRAM clocks 0.714 to 0.781 ns ahead of their input
registers at the slow corner, with 9 of its 415 hold cells at the SRAM pin
rows. The final stage inserted 26 diodes for 21 nets and then found no
antenna violation.

Sign-off
--------

::

  SIGNOFF OPEN nprach (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Run 027 against run 028
   :header-rows: 1

   * - figure
     - run 027
     - run 028
   * - setup, slow corner
     - +0.090 ns, ``u_cfg_port.reg_addr[7]`` to ``u_regs.cfg_freq_init[1]``
     - +0.054 ns, ``u_gather.select_1[83]`` to ``u_gather.acc_i_2[11]``
   * - hold, fast corner, functional and shift
     - +0.050 ns, +0.050 ns
     - +0.052 ns, +0.052 ns (``u_corr`` SRAM data inputs)
   * - removal, fast corner, shift
     - +0.066 ns
     - +0.060 ns (``cfg_rst_n`` to the port reset synchronizer)
   * - port skew, ``clk`` and ``cfg_clk`` (functional, slow); shift
     - 0.194 and 0.009 ns; 0.262 ns
     - 0.126 and 0.007 ns; 0.265 ns
   * - worst register clock pin, typical corner
     - 95.0 ps
     - 96.0 ps
   * - logic cells (sign-off ``size``)
     - 62,888
     - 62,506
   * - IR drop, VDD and VSS
     - 0.068% and 0.058%
     - 0.066% and 0.069%
   * - power on the workload
     - 67.43 mW
     - 68.26 mW
   * - LVS
     - 190,671 instances, 85,602 nets, 215 ports
     - 190,101 instances, 85,184 nets, 215 ports
   * - DRC
     - clean, 862 rules, 3,186 s
     - clean, 862 rules, 3,915 s
   * - coverage, lines and branches
     - 99.7% and 99.0%
     - 99.75% (1,599 of 1,603) and 99.03% (820 of 828)
   * - mutants
     - 25 of 30, 19 of 20 in control logic
     - the same, with the same five survivors
   * - design area without fill
     - 1,868,389 um2
     - 1,866,201 um2

Every other check passed as in run 027: bench (12 runs, update time 15,914
cycles), gatesim, equivalence, rtl, structure, crossings, electrical,
antenna, placement, macros, grid, routing, sdc, constrained, exceptions,
corners, parasitics, goals and design.

The worst path is now the gatherer's single-cycle accumulator read. Its
select register drives eight loads (0.36 pF, 0.995 ns) and then a
``sg13g2_buf_1`` that the global placer's timing mode left on the net,
which drives five more for 1.062 ns::

  3.853 v u_gather.select_1[83]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
  4.915 v place14758/X (sg13g2_buf_1)
  9.134 v place10992/X (sg13g2_buf_4)
  9.708 v u_gather.acc_i_2[11]$_SDFFCE_PP0P_/D (sg13g2_sdfrbpq_1)
  0.054   slack (MET)

The final database holds 4,465 such ``buf_1`` and 557 ``buf_2`` from global
placement; the placement stage bars both sizes only for its own repair. The
96 select registers all sit beside their decode at about x = 2,100 um, 540
um on average from the middle of their loads; runs 029 and 030 tried moving
them and did not gain.

The new access stage did not shorten the decode in the layout. The placer
put the access registers beside the port's core side at the west edge
(address median at x = 120 um; configuration registers at 2,257 um), so the
paths from an access register through the decode and the read select still
span about 2 mm in one cycle, now with +0.195 ns at worst, while the new
stage from the port has 3.97 ns to spare.

Kit Liberty probe
-----------------

``make kit-liberty`` (``73ab072``) was run by hand on this run's final
database. With the flow platform's Liberty (0.1.3) it gives sign-off's
figures. With the kit's own (0.1.4), setup at the slow corner is
-0.129 ns at 9 endpoints: the lane's ``product_q[0][19]`` to
``delta_q[18]`` and ``delta_q[19]``, six ``report_ready`` port paths and
the gatherer read; hold at the fast corner is +0.023 ns. On run 027's final
database the same probe gave -0.066 ns at 15 endpoints, all on the write
decode, and +0.017 ns.

Own checks and views
--------------------

Every own check passed. Scan shift put 256 bits through each of the eight
chains (seven of 1,394 flops and one of 91) with none wrong, the four-state
simulation found none of 1,030 samples unknown, and lane 0's
phase-generator loop has +3.013 ns::

  lane 0 slack 3.013 ns  gen_lane[0].u_lane.freq_q[0]$_DFF_P_/Q -> gen_lane[0].u_lane.phase_q[17]$_DFF_P_/D

None of the 17,381 clock-path pins is over 0.3 ns (worst 0.213 ns slow,
0.158 ns typical, 0.131 ns fast, in both modes). The GDS has no shape on
TopMetal2, both sequencer mutants prove equivalent, and ``views-check``
found all 213 ports on their edges.

``make -k checks-bad`` and ``make check-floorplan-bad`` then ran on the same
build, and every own check failed on its spoiled input as it must: two
chains wrong in the scan shift (133 and 121 bits), an unknown ``cfg_ack``,
a phase loop at -3.927 ns, 16,708 clock-path pins over a limit of 0.02 ns
at the slow corner, 8 shapes on TopMetal2, a mutant that changes
``update_busy`` found not equivalent, and six floorplan faults, among them a
``cfg_clk`` register beyond 200 um of the west edge.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan
     - 78, 6
   * - global placement, placement
     - 189, 206
   * - clock tree, global route, route
     - 269, 122, 1,263
   * - ECO (functional rounds and shift step), final
     - 2,895, 540
   * - sign-off, own checks and views
     - 4,374 (DRC 3,915)
