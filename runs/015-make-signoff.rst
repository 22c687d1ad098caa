Run 015: make signoff to GDS and the whole sign-off run
=======================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran in a clean clone of
``07f0dde`` with an empty build folder. It repeated run 014 up to the global
route, whose stage now ends after the antenna repair's own routing, and
stopped again at the route stage's entry check::

  route: setup -1.522 ns at global route, floor -0.500 ns

All of the miss was one path, from the gatherer's one-hot read select
through a ``buf_1`` that drove 0.22 pF (``u_gather.select_1[39]`` to
``u_gather.acc_q_2[17]``), with the next worst at -0.229 ns. The route stage
now sizes cells on the global routes before its entry check, with no buffer,
clone or pin swap so that every route stands, and with the fill taken out
for it (``e28f9b1``, ``49977f3``, ``dd61337``). Two tries of that stopped
on their own faults (the fill left no room, and removing the fill after the
parasitics were estimated stopped the resizer with EST-0104), so the final
form was the fourth ``make signoff`` in the same clone, at ``6806495``.
Each one redid only the stages whose inputs had changed, so synthesis,
floorplan, placement and the clock tree are those of the clean pass, and
the global route and everything after it were built at ``6806495``. The
last pass ran with ``ROUTE_SETUP_FLOOR=-2.0`` as a guard, which it did not
need: the entry check read +0.009 ns after two cells were sized up.

Stages
------

.. list-table:: Run 015 by stage (8 threads)
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 91
     - 59,048 logic cells
   * - floorplan
     - 7
     - frozen outline, 52.94% at the start
   * - global placement
     - 144
     - routability- and timing-driven, 8 scan chains
   * - placement
     - 198
     - +0.708 ns, ideal clocks
   * - clock tree
     - 236
     - trunk, +0.377 ns after repair, fast hold +0.032 ns, 1,058 hold cells
       (22 at the SRAM pin rows), 87 shift-mode hold cells
   * - global route
     - 327
     - no overflow (Metal2 55.4%, Metal3 50.4%, Metal4 22.9%, Metal5 22.1%),
       -0.106 ns before and +0.009 ns after repair
   * - route
     - 1,711
     - sizing at the entry, detailed routing converged in five passes (34,146,
       11,593, 183 violations, then 0), 5.29 m of wire, 603,870 vias
   * - final
     - 566
     - 42 diodes and one jumper for 23 antenna violations, rerouted to 0
       violations, fill, extraction and GDS

The flow's own extraction after the final stage reads setup -1.680 ns
(TNS -23.4 ns) at the slow corner and hold -0.072 ns (slow) and -0.291 ns
(fast). Every setup miss lies on the gatherer's accumulator read, from the
one-hot select registers to the accumulator registers, and every hold miss
but one runs between gatherer accumulator entries::

  -1.680 u_gather.select_1[39] -> u_gather.acc_q_2[0]
  -1.473 u_gather.select_1[4]  -> u_gather.acc_q_2[14]
  -1.323 u_gather.select_1[63] -> u_gather.acc_i_2[10]
  -0.291 (hold, fast) u_gather.gen_antenna[0].gen_bin[1].entry_i[9] -> u_gather.gen_antenna[0].gen_bin[43].entry_i[9]

The layout picture (``015-make-signoff.png``) and the congestion map
(``015-congestion.png``) show why. The gatherer sits in the middle of the
corridor, and its 96-entry read is the densest wiring on the die. The
select nets there were estimated at +0.009 ns on the global routes and came
out 1.7 ns slower once detailed routing had found room for them.

Where the units landed
----------------------

Named registers and cells by 500 um column of the final database (x from
the west edge):

.. list-table:: Placed instances by column
   :header-rows: 1

   * - unit
     - 0-500
     - 500-1000
     - 1000-1500
     - 1500-2000
     - 2000-2500
     - 2500-3000
     - 3000-3528
   * - ``u_gather``
     -
     - 245
     - 3,941
     - 2,929
     - 1,295
     -
     -
   * - ``gen_lane``
     - 326
     - 534
     - 48
     - 244
     - 711
     - 403
     -
   * - ``u_seq``
     -
     - 48
     -
     -
     - 550
     - 1,206
     -
   * - ``u_xform``
     -
     -
     -
     - 52
     - 205
     - 333
     - 2,068
   * - ``u_peak``
     -
     -
     -
     -
     -
     - 635
     - 547

The plan puts the lane between the history memories, the shared units in
the middle and the gatherer at the east end beside the tone pins. Placement
by connectivity alone puts the gatherer in the middle and the transform at
the east end, and spreads the lane over both halves.

Sign-off
--------

``signoff run signoff/nprach.toml --record`` on the final database took
about an hour, most of it the kit's DRC decks (3,814 s)::

  SIGNOFF FAIL nprach (not signed off): 25 passed; failed: slack, clocks, electrical; open: mutants

.. list-table:: Sign-off of run 015
   :header-rows: 1

   * - check
     - result
   * - drc, lvs
     - pass: 862 rules with no marker, 187,531 instances and 87,664 nets
       compared
   * - ir, power
     - pass: 0.086% on VDD and 0.085% on VSS, 78.29 mW on the workload
   * - bench, gatesim, coverage, equiv, rtl
     - pass: 12 runs, gate-level runs from four start states, 99.7% of lines
       and 99.0% of branches
   * - crossings, structure, placement, macros, grid, routing, antenna
     - pass
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
   * - slack
     - fail: setup -2.458 ns at the slow corner on 45 of 20,404 endpoints
       (TNS -49.22 ns); hold -0.242 ns (fast), -0.213 ns (typical) and
       -0.134 ns (slow) on 58, 32 and 13 endpoints, in both modes
   * - clocks
     - fail: 15 of 9,823 clock pins over 150 ps at the typical corner, worst
       762 ps; port skew within limits at every corner
   * - electrical
     - fail: 101 pins over the slew limit (worst 3.41 ns against 2.51 ns) and
       39 over the capacitance limit (worst 520 fF against 300 fF)
   * - mutants
     - open: 25 of 30 and 19 of 20 in control logic

The SRAM read nets, the shift-mode ports and resets, the cfg_clk fanout and
the clock slew of run 006 all pass now. Every failing item lies in the
gatherer: the 15 slow clock pins are on the leaves of its entry gates,
and the hold misses end on those registers' scan inputs, because the late
clock edge comes through the same detoured leaf wires.

The project's own checks, run by ``make signoff`` after the command: scan
shift through all eight chains (256 bits each, none wrong), the four-state
simulation (1,015 samples of the control outputs after the resets, none
unknown), the phase-generator loop of lane 0 at +2.866 ns on the routed
database at the slow corner, and no shape on TopMetal2. No SDC limits the
clock-path slew, so the clock-slew script has nothing to measure. ``make
views`` wrote the hand-off views, and ``views-check`` found all 213 ports on
their edges. The figures went to ``runs/signoff.csv``.

Next
----

The gatherer needs its own region at the east end, next to the tone pins,
so that its read and its clock leaves no longer cross the busiest part of
the corridor. An ECO stage on the routed database can then take the last
slew, capacitance and hold misses. If setup still misses, its read gets a
second register stage, which is an RTL change with this run as its reason.
