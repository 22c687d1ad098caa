Run 037: the flow fixes of run 036's misses, first pass
========================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of
``d2b77b0`` beside the locked limits and testbench, with an empty build
folder. ``8b72b49``, which changes only ``flow/eco_patch.tcl``, was pulled
into the clone during detailed routing, before the ECO stage started, so
the ECO stage read it. The run was stopped in the ECO stage's shift step,
once the patch rounds had shown a new clock-path transition miss, and was
continued from the ECO stage with ``55f4773``; that continuation stopped at
the end of the shift step on ``reset_path``, which is not an OpenROAD
command (``99a1692`` uses ``unset_path_exceptions``). A third start on
``99a1692`` was stopped in the ECO stage's first round, since flow run 038
builds the same stages from an empty build folder. This
run therefore has no final database and no sign-off figures. Its layout
picture (``037-route.png``) is the routed design before the ECO stage.

What the flow changed, and why
------------------------------

.. list-table:: Flow changes against run 036
   :header-rows: 1

   * - change
     - reason (run 036)
   * - a data transition limit of 1.2 ns before ``repair_design`` at
       global route and in the ECO stage's full round
     - the gatherer's read: ``nand4_1`` cells, which the kit has in no
       larger drive, on nets of 100 to 500 um with 2.0 to 2.2 ns
       transitions; read -0.653 ns routed
   * - the ECO stage's shift step repairs hold only at chain links, scan
       ports and resets, not at register ``D`` pins
     - its 1.06 ns delay cell on the read into ``acc_q_2[8]`` took setup
       from +0.058 to -0.063 ns
   * - patch rounds run to the +0.1 ns setup target
     - sign-off setup target of release 1.1
   * - clock-path pins over 0.27 ns at the slow corner get their driver one
       size up
     - three gatherer tree buffer inputs at 0.311 to 0.326 ns routed

Stage by stage
--------------

.. list-table:: Worst setup at the slow corner (ns)
   :header-rows: 1

   * - point
     - run 037
     - run 036
   * - global route, before repair
     - -1.502 (gatherer read)
     - -1.502
   * - global route, after repair (read)
     - -0.026 (+0.021); 151 buffers and 115 resized cells for the
       transition limit, then 2 buffers and 5 resized cells for setup
     - -0.250 (-0.250)
   * - route stage, after its sizing on the global routes
     - +0.020
     - +0.003
   * - routed, before the ECO stage
     - -0.529 on 2 endpoints (``select_q_low_1[22]`` to ``acc_q_2[1]``),
       hold -0.087 ns
     - -0.653 on 7 endpoints
   * - ECO full round
     - +0.266, hold +0.039
     - -1.055
   * - ECO patch round 2
     - +0.232, hold -0.001 (no useful skew)
     - -0.295 (21 useful-skew buffers)
   * - ECO patch round 3
     - +0.232, hold +0.022 (hold only)
     - +0.058 (6 more useful-skew buffers)

The full round found 98 data pins over the 1.2 ns limit on extracted
parasitics and put 40 buffers and 53 larger cells on them; its setup
repair then found no violation, since the nets that ``repair_design`` had
changed are timed on wire-load models until the next extraction
(EST-0027), and its hold repair added 88 cells. Routed and extracted again,
setup read +0.266 ns, and no patch round needed useful skew.

Closure groups on the routed design before the ECO stage
(``5_3_eco.closure.rpt``): gatherer read -0.529, lane hop sums +0.595,
conjugate rows +0.860, register decode +0.945, gatherer entry +0.485,
phase loop +2.472, lane table +2.557, lane delta +3.040, register access
+3.502, gatherer write +3.547 ns.

What the run found
------------------

* Patch round 2 took two gate roots from ``buf_8`` to ``buf_16`` (bin 26
  and bin 15 of antenna 0, loads at 0.367 and 0.388 ns). The loads then
  read under the limit, but the clock gate of bin 26, which the kit has in
  one drive only, drove the larger root input at 0.302 ns, over the 0.3 ns
  limit. ``55f4773`` puts a ``buf_8`` between the gate and a root that is
  resized; in the continuation both roots got one, and round 3 found
  nothing over the limit.
* The rounds compared the slack in seconds with the target in ns, so every
  round ran up to the fourth, the last with nothing to change
  (``55f4773``).
* The shift step, now kept off the 10,201 register ``D`` pins, started at
  +0.022 ns of hold and added 14 to 15 cells on chain links; no cell went
  on a functional path.

Estimate against the routed design
----------------------------------

``scripts/estimate_compare.tcl`` with ``flow/estimate_rc.tcl`` on this
run's routed netlist (``5_2_route.odb``, the ECO stage's first extraction)
reads the gatherer's read at +0.154 ns against -0.529 ns extracted, a miss
of 0.683 ns; the groups come in the same order under both. The kit's stock
values read +1.181 ns. On the worst path the extraction reads 10 to 40%
more capacitance per net than the estimate on nets routed mostly on Metal4
and Metal5 in the corridor's crowded middle (``_029600_``: 37.9 fF
estimated, 52.5 fF extracted, a ``nand4_1`` stage of 1.43 against
1.76 ns).

Trials on run 036's databases
-----------------------------

Each with the stage scripts of this run, four threads, run 036's inputs.

* Global route on run 036's tree database: the same -1.502 ns before
  repair and -0.026 ns after it; a second transition repair after the
  reroute, with a third full global route, read -0.436 ns, so the stage
  has no second pass.
* ECO stage on run 036's routed database, with useful skew held to each
  register's input hold slack less 0.05 ns: the full round read -0.459 ns
  (run 036: -1.055 ns) after 150 buffers for the transition limit; the
  bound allowed ``acc_q_2[17]`` two of the four stages it needed, and
  setup stayed at -0.204 ns through rounds 2 to 4 (7, 3 and 1 skew
  buffers). ``8b72b49`` takes the bound out; the same round's functional
  hold repair, which sees the setup slack, restores the hold.
