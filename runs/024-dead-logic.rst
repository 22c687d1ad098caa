Run 024: synthesis without the adders' dead logic
=================================================

Run 023 failed sign-off's size check with 64,353 logic cells against the
ceiling of 64,000. A walk over the synthesized netlist from every unloaded
net back through the cells that feed only such nets found 4,406 cells that
drive nothing, 1,465 of them logic cells and 26 of them flops. Every one
sits behind a net that the prefix adders mark ``(* keep *)``: the last
level's propagate terms, the carries below each rounding point and the low
partial-product bits whose carries are always zero. The keep stops ABC from
folding the adders back into ripple chains, and it also stops Yosys from
removing what those nets no longer need. The worst groups:

.. code-block:: text

  59 gen_lane[0].u_lane.conj_propagate    50 gen_lane[0].u_lane.rot_propagate
  42 gen_lane[0].u_lane.conj_generate     38 u_xform.rotated_propagate
  18 gen_lane[0].u_lane.rot_generate      14 u_est.step_generate

The synthesis stage now hands ABC's netlist to ``flow/synth_clean.tcl``,
which drops the keep attribute from every wire after mapping, when the
adders' structure is fixed, and cleans the netlist. The RTL is unchanged.
Two synthesis runs gave the same cleaned netlist byte for byte.

The run is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone.
Synthesis to the final stage ran at ``f5c38f2``. The first sign-off start
still had the size row in the pending list, which sign-off fails once the
check passes, so it was stopped and ``make signoff`` ran again at
``8e4992b``, which removes the row. Every stage then found its inputs
unchanged and only sign-off, the own checks and the views ran again.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 023
     - run 024
   * - logic cells (sign-off ``size``)
     - 64,353, fails
     - 62,888, passes
   * - all synthesized cells
     - 136,282
     - 131,882
   * - flops
     - 9,823
     - 9,799
   * - starting utilization
     - 52.94%
     - 52.54%
   * - routed setup, before the ECO stage
     - -0.224 ns on 7 endpoints
     - -0.319 ns on 2 endpoints
   * - useful-skew buffers of the ECO stage
     - 27 on 22 registers
     - 3 on 2 registers
   * - sign-off setup, slow corner
     - +0.115 ns
     - +0.105 ns
   * - sign-off hold, fast corner
     - +0.021 ns
     - +0.026 ns (+0.006 ns removal in shift)
   * - design area without fill
     - 1,878,595 um2
     - 1,869,015 um2
   * - power on the workload
     - 67.14 mW
     - 67.68 mW

Global routing had no overflow, and the congestion map
(``024-congestion.png``) has the same shape as run 021's::

  Metal2          315517        168448           53.39%             0 /  0 /  0
  Metal3          492978        238515           48.38%             0 /  0 /  0
  Total          2089082        649819           31.11%             0 /  0 /  0

Every SRAM clock now leads its input registers within the tree stage's
window (0.736 to 0.843 ns at the slow corner), with 582 hold cells, 11 of
them at the SRAM pin rows.

Sign-off
--------

::

  SIGNOFF FAIL nprach (not signed off): 26 passed; failed: clocks; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Size passes at 62,888 logic cells. Setup is +0.105 ns at the slow corner
(``u_cfg_port.reg_addr[7]`` to ``u_regs.cfg_freq_init[0]``), hold +0.026 ns
at the fast corner, DRC and LVS are clean, IR drop is 0.068% on VDD. The
mutant check still catches 25 of 30 with the same five survivors, and stands
in the pending list as a fault of the command (design plan, Surviving
mutants).

The new miss is port skew on ``cfg_clk``::

  fail port_skew/func/slow_1p08V_125C/cfg_clk | 0.67753 ns (at most 0.6), u_cfg_port.held_wdata[1]$_DFFE_PP_/CLK at 1.802, mean 1.125; 1 of 84 port registers over

Global placement pulled six held request registers (``held_wdata[0]``,
``[1]``, ``[9]``, ``[10]``, ``[12]`` and ``held_addr[0]``) from the west
edge to between 912 and 1,838 um, toward the port's core half beside the
register block. Their only other loads are the untimed crossing to ``clk``,
so nothing held them at the pins. The tree builder then spread the 91
``cfg_clk`` sinks over 1.8 mm, and their arrival at the slow corner went from
0.519 to 0.567 ns in run 023 to 1.059 to 1.786 ns. Run 025 moves any
``cfg_clk`` register more than 200 um from the west edge back beside the
others after global placement, and the floorplan check now fails on one
(it finds all six in this run's placed database).

Own checks and views
--------------------

Every own check passed: the scan shift through all eight chains with no
wrong bit, 1,015 four-state samples with none unknown, the phase-generator
loop of lane 0 at +2.740 ns (``freq_q[0]`` to ``phase_q[17]``), none of
17,325 clock-path pins over 0.3 ns (worst 0.226 ns at the slow corner), no
shape on TopMetal2, and both sequencer mutant proofs. ``views-check`` found
all 213 ports on their edges.

.. list-table:: Stage times, 8 threads (s)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 86
   * - floorplan, global placement, detailed placement
     - 5, 156, 228
   * - clock tree, global route, detailed route
     - 353, 138, 1,352
   * - ECO, final
     - 1,931, 518
   * - sign-off, own checks and views
     - 4,135 in all (DRC 3,728)

Weaknesses
----------

* Removal in shift mode is met by 6 ps at the fast corner, from ``rst_n`` to
  the core reset synchronizer. The tree stage repairs shift hold and
  removal, and nothing later checks that path.
* Hold at the fast corner in both modes is +0.026 ns, on a scan path between
  two gatherer registers.
