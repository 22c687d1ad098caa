Mammoth-NPRACH sign-off status
==============================

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband, one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros. It is judged by the
installed ``signoff`` command, and only its verdict SIGNOFF PASS is a
sign-off.

The design is **not signed off**. Release 1.1 (commit
``ab81f16``, flow inputs of ``99a1692``) is the current release. Its
release run, flow run 038, built ``55f4773`` with ``make signoff`` from a
clean clone beside the locked limits and testbench and an empty build
folder. It was stopped in the ECO stage once run 037 had shown that the
shift step ends on ``reset_path``, which OpenROAD does not have, and after
``99a1692`` (that one line of the flow, with design-plan text) was pulled
in, ``make signoff`` ran the ECO
stage and everything after it again. It ended in
SIGNOFF OPEN: 28 checks passed, the lock among them, and the mutant check
is open as a fault of the command, as in release 1.0; frozen, rebuilt,
levels, faults and record do not apply to this run.

Setup meets by 0.230 ns at the slow corner with no clock buffer for useful
skew, hold by 0.050 ns at the fast corner in both modes, and the kit's cell
Liberty 0.1.4 meets at every corner in both modes (``make kit-liberty``).
DRC on the kit's decks, LVS, IR drop, power, antennas, clock-pin slew and port skew,
slew and capacitance, gate simulation, coverage, equivalence, crossings,
placement, macros, grid, routing, the goals and the constraint checks all
pass. Every one of the project's own checks passes (see Own checks below).
The routed design before the ECO stage still misses setup by 0.529 ns on
the gatherer's read, which the global-route estimate does not foresee
(Open items below).

Size is missed. The limits plan about 32,000 logic cells with two lanes,
and sign-off's ``size`` holds the synthesized netlist to 1.5 times that,
48,000 logic cells, buffers and ties aside. Release 1.1's netlist counts
63,575 at one lane (run 038, which judged it against 64,000), and release
1.2's 61,388 (runs 042 and 045). The miss stands in ``signoff/pending``.

Release 1.2 is in progress. Its first release run, flow run 042, built
``a75c362`` and reached +0.123 ns at sign-off only with two clock buffers
for useful skew, which release 1.2 must not need. Its second, flow run 045,
built ``09fd2cb`` (the same design with setup margins for the global-route
repairs on the gatherer's read and the register decode) with ``make
signoff`` in a clean clone beside the locked limits and testbench,
uninterrupted, and ended in SIGNOFF OPEN with 28 checks passed and only the
mutant check open (25 of 30 on the gated RTL, with two new survivors beside
new gates, design plan, Surviving mutants). Every own check passed and
failed on its spoiled input. Power on the workload is 49.37 mW with
19.25 mW in the clock network (targets 64.75 and 26.10 mW), and ``make
power-breakdown`` reads 17.35 mW at idle (target at most 27.22 mW). Setup
at sign-off is +0.128 ns with no clock buffer for useful skew, hold
+0.043 ns in both modes, and the routed design meets by 0.246 ns before the
ECO stage. ``make kit-liberty`` misses setup by 0.008 ns at the slow corner
on one path, the gatherer's select stage (``head_data[39]`` to
``select_q_low_1[55]``), and meets at every other corner and mode
(hold +0.011 ns fast), so no release was made from the run (Open items
below).

Source of the figures
---------------------

The RTL was frozen at ``83f9270`` and has changed since only for reports
(design plan, RTL freeze). Unless a row says otherwise, every figure below
comes from flow run 038, whose record is in ``runs/``. That run was ``make
signoff NUM_CORES=8 SIGNOFF_CORES=8`` as above, with extracted parasitics
and propagated clocks. The commits after ``99a1692`` change no input of
the flow stages up to ``1d873f0``; those after it hold release 1.2's work,
whose figures are those of flow run 045 above (flow inputs of ``09fd2cb``).
The commit after it that adds the select registers' margin
(``flow/closure_margin.tcl``) has been tried only as flow run 046, from
the clock tree stage to the ECO stage.

Targets and results
-------------------

.. list-table:: Targets and results
   :header-rows: 1

   * - target
     - specification
     - measured
     - from
   * - core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns setup
       uncertainty
     - 7.14 ns
     - met, worst +0.230 ns (``u_gather.select_q_high_1[23]`` to
       ``acc_q_2[17]``, the gatherer's read), TNS 0, no clock buffer for
       useful skew
     - sign-off ``slack``, run 038
   * - hold at the fast corner, 50 ps uncertainty
     - met
     - met, worst +0.050 ns in both modes (a chain link between gatherer
       entries); removal +0.069 ns in shift (``cfg_rst_n`` to the port reset
       synchronizer), +0.159 ns in functional mode
     - sign-off ``slack``, run 038
   * - update time after a repetition's last beat
     - at most 25,000 cycles
     - 15,914 cycles
     - bench run ``workload``
   * - size
     - about 32,000 logic cells, two lanes planned (sign-off's bar 48,000)
     - **missed**: 63,575 logic cells at one lane by sign-off's count,
       buffers and ties aside (61,388 in runs 042 and 045)
     - sign-off ``size``, run 038
   * - outline, frozen at RTL freeze
     - 4:1, 53% starting utilization
     - die 3528.00 x 880.74 um (``die_area_um2`` 3,107,251, the locked
       goal), core 3512.64 x 865.62 um, 53.36% at the start
     - sign-off ``goals``, ``flow/settings.tcl``, run 038
   * - pin edges
     - tone south, reports north, clocks, register port and scan west
     - held
     - ``scripts/check_floorplan.py``, ``make views-check``
   * - layers
     - Metal1 to TopMetal1, nothing on TopMetal2
     - signal routing Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1
     - sign-off ``routing``; no shape on TopMetal2 (``make topmetal2``), run
       038
   * - static IR drop
     - 3% per rail, fed at the chip-grid crossings
     - 0.07% on VDD (0.88 mV), 0.08% on VSS (0.92 mV)
     - sign-off ``ir``, run 038
   * - phase-generator loop slack, per lane
     - reported from the routed database, slow corner
     - lane 0, the only lane, +2.999 ns (``freq_q[0]`` to ``phase_q[17]``)
     - ``make phase-loop``, run 038
   * - SRAM clocks ahead of their input registers
     - about 0.75 ns
     - 0.700 to 0.759 ns at the slow corner after the tree stage, 28 hold
       cells at the SRAM pin rows
     - ``4_cts.clock.rpt``, run 038
   * - port skew
     - sign-off's limits
     - ``clk`` 0.206 ns and ``cfg_clk`` 0.007 ns in functional mode at the
       slow corner, 0.343 ns in shift
     - sign-off ``clocks``, run 038
   * - clock-pin slew
     - 150 ps at the typical corner
     - met, worst register clock pin 103.4 ps (a gatherer entry register)
     - sign-off ``clocks``, run 038
   * - clock-path transition (the constraints' own limit)
     - 0.3 ns at every clock-path pin, every corner and mode
     - met at all 18,384 pins, worst 0.238 ns at the slow corner in both
       modes (a gatherer tree buffer input), 0.194 ns typical, 0.176 ns fast
     - ``make clock-slew``, run 038
   * - slew and capacitance
     - Liberty limits and the constraints' clock-path limit
     - met at every corner in both modes
     - sign-off ``electrical``, run 038
   * - antenna ratio
     - the kit's rules
     - met
     - sign-off ``antenna``, run 038
   * - DRC and LVS
     - clean, no waiver
     - DRC clean on the kit's decks (862 rules, 3,073 s; density not checked
       by the command, SRAMs checked as black boxes); LVS clean (182,794
       instances, 88,093 nets, 215 ports)
     - sign-off ``drc``, ``lvs``, run 038
   * - power
     - reported
     - 76.18 mW on the workload at the typical corner, 34.80 mW of it in the
       clock network (75.12 and 33.84 mW in run 035, release 1.0)
     - sign-off ``power``, run 038
   * - testbench
     - every run passes
     - 12 of 12 runs
     - sign-off ``bench``, run 038
   * - coverage
     - 90% of lines and branches
     - 99.75% of lines (1,614 of 1,618), 98.93% of branches (829 of 838)
     - sign-off ``coverage``, run 038
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - **missed**, 25 of 30, 19 of 20 in control logic; two survivors proved
       equivalent by ``make mutant-proofs`` (open, a fault of the command)
     - sign-off ``mutants``, run 038
   * - hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - all written; all 213 ports on their edges; the abstract's
       obstruction covers the outline with the pins cut out, six layers,
       no fault; the hand-off set timed alone agrees with the final stage on
       all 48 figures of both modes at the slow and fast corners, to the
       picosecond
     - ``make views views-check``, run 038

Closed
------

The specification (the design plan and the interface document), the review
table (design review), the bit-exact model with its cases, the full RTL at
one lane and the testbench are closed. The RTL was frozen at ``83f9270``
with its outline and has changed since only for reports, each listed in the
design plan (RTL freeze).

The flow runs from synthesis to GDS as the project's own stages. Synthesis
removes the logic that only the adders' kept nets held once ABC has mapped
them (run 024). The register port's ``cfg_clk`` registers are held at the
west edge after global placement (run 025), and the register file's second
access stage with its read data and acknowledge registers at the midpoint
to the correlation memory (run 033). The SRAM capture registers are held at
their pins. The placement stage removes the buffers of global placement's
timing mode before its own repair (run 032). The clock tree is the plan's
trunk with a tap for each region and ``buf_8`` leaves, built to the
constraints' clock-path transition limit at the slow corner, which the
ECO stage checks again on the routed design (worst 0.238 ns in run 038,
three pins over in run 036), and every SRAM clock leads its input registers
within the tree stage's window. Scan shift
gets its own hold and removal repair after the tree.

The worst paths of runs 028 and 035 are fixed at their causes. The
gatherer's read has four copies of its entry select (run 035). The lane's
delta and hop sums are prefix adders from one module, ``nprach_prefix_add``
(run 035). The gatherer's group sums start at the rounding constant, so the
history write needs no rounding adder, and the lane table registers its ROM
read inside the table (run 038: +3.547 and +2.557 ns routed before the ECO
stage, from -0.599 and -0.055 ns in run 035). The global-route stage's
estimate takes layer values fitted to the extraction and sign-off's
capacitance scale, and the conjugate rows, with the gatherer's gates no
longer stacked over them, meet by 0.860 ns routed (-0.616 ns in run 035).
The global route stage and the ECO stage's full round hold every data pin
to a transition of 1.2 ns before their repair, which buffers the gatherer
read's single-drive gates on long nets (run 038: +0.266 ns after the full
round, from -0.529 ns routed).

An ECO stage repairs the routed design on extracted parasitics that match
sign-off's. It runs a full round, then patch rounds that delay failing
registers' clocks, take registers off detoured clock leaves, size up the
drivers of clock-path pins near the limit and repair hold, routing only the
changed nets, until setup reaches +0.1 ns. It ends with a shift-mode hold
and removal repair at chain links, scan ports and resets. In run 038 no
register needed useful skew. The final stage repeats antenna repair until no net breaks the rule
and times the design on the same extraction, so its setup figure is
sign-off's, and ``make views`` writes the hand-off views, whose checks time
the hand-off set alone against the final stage.

The flow and sign-off read the platform's copy of the cell Liberty
(revision 0.1.3). The kit's own copy is 0.1.4, with changed tables for 80
of its 84 cells. ``make kit-liberty`` times the final database with both.
On run 038 it repeats the final stage's figures with 0.1.3, and with
0.1.4 meets at every corner in both modes: setup +0.156 ns at the slow
corner, hold +0.011 ns at the fast corner (release 1.0: -0.151 ns at 17
endpoints).

``make signoff`` runs every stage, the whole sign-off run with its record,
every one of the project's own checks and the views, and fails if any of
them fails. Sign-off's OPEN verdict exits with 0, so the target passes while
a pending item is still open, as in runs 027, 028, 035 and 038. In run
036 it failed, on sign-off's slack check and on ``make clock-slew``. At a
fixed thread count it rebuilds the same databases from clean checkouts
(runs 021 to 023, run 027 up to detailed routing against run 025, and runs
037 and 038 byte for byte up to detailed routing). The project's
own checks are each seen to fail on a spoiled input.

Open items
----------

Size
  Sign-off's ``size`` counts 61,388 logic cells in the synthesized netlist
  of the current RTL at one lane (runs 042 and 045; 63,575 for release 1.1
  in run 038) against 48,000, which is 1.5 times the planned 32,000. A
  lane alone is about 21,000 cells, most of them in its 16 multipliers, and
  the design has one lane where two are planned, so the planned two lanes
  would add about 21,000 more (design plan, Size and lane count). The miss
  stands in ``signoff/pending``.

Release 1.2: the kit's cell Liberty on the gatherer's select stage
  In flow run 045 ``make kit-liberty`` reads -0.008 ns at the slow corner
  in functional mode on one endpoint, ``head_data[39]`` to
  ``select_q_low_1[55]``, which meets by 0.128 ns with the flow's Liberty
  0.1.3 (sign-off's worst path). The path runs from the head beat's tag
  through the stalls to the load enable of the 384 select registers, with
  seven ``buf_4`` fanout buffers in series, and the kit's tables make each
  of its stages 1 to 3% slower (0.136 ns of slack over the path). Every other
  corner and mode meets (hold +0.011 ns at the fast corner). Release 1.2
  must meet the probe at every corner, so no release was made. A margin of
  0.75 ns on the select registers in ``flow/closure_margin.tcl`` (flow run
  046, from run 045's clock tree database to the ECO stage) makes the
  global-route repair buffer that enable: the kit's Liberty then meets
  setup by 0.117 ns, but reads hold at -0.004 ns at the fast corner,
  since the ECO stage's patch rounds repair hold to 0.02 ns and the kit's
  tables read hold 0.026 to 0.032 ns worse than the flow's. With every
  round's hold repair at 0.05 ns (flow run 047, not in the flow) the fast
  corner meets (+0.014 ns), but one endpoint reads -0.000 ns at the slow
  corner, so the kit's hold needs a margin at every corner.

Release 1.2: global-route estimate against the routed design
  In flow run 045 the global route reads +0.011 ns (lane paths) and the
  routed design +0.246 ns before the ECO stage: a miss of 0.235 ns against
  the target of 0.15 ns, pessimistic. The read's margin (1.20 ns) covers
  its own optimism, still 0.355 ns (+0.899 ns estimated against +0.544 ns
  routed); the decode reads 0.305 ns pessimistic.

Release 1.2: hold
  Hold is +0.043 ns at the fast corner in both modes, under the ECO stage's
  full-round margin of 0.05 ns; its patch rounds repair to 0.02 ns.

Routed design before the ECO stage
  The gatherer's read misses setup by 0.529 ns on the routed design before
  the ECO stage (``select_q_low_1[22]`` to ``acc_q_2[1]``, two endpoints),
  where the target is a miss of under 0.1 ns. Its OR tree is built of
  ``nand4``, ``nand3``, ``a221oi``, ``a22oi`` and ``o21ai`` cells, which
  the kit has in one drive only. The global route stage holds every data
  pin to a transition of 1.2 ns before its repair and met the read on the
  estimate (+0.021 ns, 151 buffers), but on the routed design its
  single-drive ``nand2_1``, ``nand4_1`` and ``nor4_1`` stages drive 180 to
  400 um of mostly Metal4 and Metal5 through the
  corridor's most crowded tiles (``runs/038-congestion.png``, x 1,000 to
  2,000 um) with 10 to 40% more capacitance than estimated. The ECO stage's
  full round holds the same 1.2 ns on extracted parasitics (40 buffers and
  53 larger cells) and meets the read by 0.266 ns, and no register needs
  useful skew.

Global-route estimate against the routed design
  After the route stage's sizing the global route reads +0.020 ns, where
  the routed design reads -0.529 ns: a miss of 0.549 ns against the target
  of 0.15 ns. On the same routed netlist the fitted estimate reads the read
  at +0.154 ns (0.683 ns optimistic) and puts the closure groups in the
  extraction's order; elsewhere it lies between 0.18 ns optimistic and
  0.41 ns pessimistic. What limits it is coupling: the fit is an average
  over the die, and on Metal4 and Metal5 through tiles at 90% of routing
  usage or more the extraction reads up to 40% more capacitance per micron.

Mutant check
  It stands at 25 of 30 (19 of 20 in control logic) on the RTL of
  ``99a1692``, unchanged since ``1e79f81``, with the same five survivors
  as since ``b9c40cd``, and it is in ``signoff/pending`` as a fault of the
  command. Tried again on signoff 1.6d for release 1.1, alone and in run
  038, it gave the same draw, verdicts and survivors. On release 1.2's gated
  RTL, alone (``signoff run --only mutants``) and in runs 042 and 045, it
reads 25 of 30 and 19 of 20 with the survivors of the pending list's row. All five survivors are
  equivalent at the ports, as the design plan (Surviving mutants) explains,
  so no test can show them. Sign-off stops each proof at a fixed 20 s of
  processor time at any patience, though its help speaks of about a minute
  and of patience scaling every time-out. Its own proof, given 40 minutes on
  run 023's files, decides ``hop_raw`` after 80 s and ``xf_more`` after
  482 s, which would replace both. ``make mutant-proofs`` proves those two
  equivalent at the sequencer's outputs. The other three stay undecided.
  The bench puts every rounding point of the lane and the transform on its
  boundary, and all fourteen one-unit changes of the rounding constants of
  the lane, the transform and the gatherer fail it (``make
  bench-rounding-bad``). The gatherer's two fail only in the random cases,
  since the rounding case's group sums are exact multiples of eight. The
  saturations ``sat12`` and ``sat19`` never act (design plan, Unreachable
  limits), so no test can show a change to them.

Hold margin
  Hold is held at the ECO stage's margin of 0.05 ns and no more
  (+0.050 ns at the fast corner).

Setup repair in the ECO stage's full round
  In run 038 the full round's ``repair_timing -setup`` ran straight after
  ``repair_design``, and the nets that ``repair_design`` changed carried
  no extracted parasitics until the next extraction (OpenROAD's EST-0027,
  wire-load models). It found no violation after the 40 buffers for the
  transition limit, so the round's result, +0.266 ns, rests on the
  re-extraction after routing and not on a repair that saw the routed
  parasitics. The flow now routes and extracts the design between the two
  repairs (design plan, ECO stage). Tried on run 038's routed database (flow run 039),
  the setup repair read +0.196 ns on extracted parasitics, where it had
  read +0.155 ns before, and again had nothing to mend. The stage ended at
  +0.199 ns of setup and +0.051 ns of hold, against run 038's +0.230 and
  +0.050 ns. Release 1.1 was built without the change.

Review cases the bench cannot reach
  Three cases of the release 1.1 review (design review, T3, T6 and T8) are
  reached by no test of the locked bench: back-to-back candidate starts in
  the lane, the lane at ``HIST_LATENCY`` 3, and a load of a gatherer entry
  right after its final beat. The review compared the old and new modules
  on random stimulus for them, outside the project.

Hand-off
  The timing models leave out the block's 5% derates, internal paths and
  the shift mode (integration notes, What the models leave out). The
  hand-off SDC check compares the worst slack of each port group only. Scan
  capture (``scan_mode`` 1, ``scan_en`` 0) has no constraints and is not
  timed. Release 1.0's abstract has a blockage that stops 7.5 um short of
  the east die edge and covers the pins, and it declares no ``SYMMETRY``.
  The abstract built since blocks the whole outline with the pins cut out
  and declares ``SYMMETRY X Y`` (integration notes, Keep-outs and halos).

Own checks
----------

The project's own checks measure what sign-off does not. ``make checks``
runs them on the newest database in the build folder, and ``make signoff``
runs them after the sign-off run. The folder can be set on the command line
(for example ``make clock-report FLOW=path/to/flow/results``). ``make
checks-bad`` runs each on its spoiled input in ``tests/cases/``, where it
must fail.

.. list-table:: Own checks
   :header-rows: 1

   * - target
     - measures
     - run 038
     - spoiled input and its result
   * - ``scan-sim``
     - shift through every chain of the final netlist
     - 256 bits through each of the eight chains (seven of 1,444 or 1,445
       flops and one of 91), none wrong
     - one scan enable of chain 2 tied low and one flop of chain 7 clocked
       from ``clk``, so chains 2 and 7 are wrong (125 bits each on run 038)
   * - ``four-state``
     - unknowns at the ports after the resets, in the RTL
     - none of 1,030 samples unknown
     - ``cfg_ack`` fed from a register without reset, which reads unknown
   * - ``phase-loop``
     - slack of each lane's phase-generator loop, slow corner
     - lane 0 +2.999 ns
     - a setup uncertainty of one ``clk`` period, -3.941 ns
   * - ``clock-slew``
     - clock-path transition against the constraints' 0.3 ns, every corner
       in both modes
     - none of 18,384 pins over, worst 0.238 ns at the slow corner in both
       modes (a gatherer gate's tree buffer input); 0.194 ns typical,
       0.176 ns fast
     - a limit of 0.02 ns on ``clk``, 17,626 pins over at the slow corner
   * - ``clock-report``
     - insertion delay and skew of ``clk`` and ``cfg_clk`` at the slow and
       fast corners, to every register and SRAM clock pin
     - ``clk`` 2.545 to 3.301 ns to registers and 1.859 to 2.107 ns to the
       SRAMs at the slow corner, ``cfg_clk`` 0.430 to 0.443 ns (integration
       notes, Clocks)
     - ``cfg_clk`` held at 0 at its port and the SRAM clock buffers cut, so
       ``cfg_clk`` reaches no pin and 91 register and 6 SRAM clock pins have
       no clock
   * - ``topmetal2``
     - shapes on TopMetal2 in the GDS
     - none
     - four pairs of TopMetal2 lines, two of which break TM2.bR, 8 shapes
   * - ``mutant-proofs``
     - the ``hop_raw`` and ``xf_more`` survivors against the sequencer
     - both equivalent
     - a mutant that keeps ``update_busy`` low, not equivalent
   * - ``check-floorplan`` (with ``make place``)
     - SRAM rows, halos, pin edges, ``cfg_clk`` registers near the west
       edge and the register access stage at its midpoint
     - passes
     - a mirrored SRAM, a pin on the wrong edge, a thin halo, a far request
       register and an access register at the west edge, seven faults
       (``make check-floorplan-bad``)
   * - ``views-check``
     - every port and its edge in the abstract; the abstract's obstruction
       over the outline on Metal1 to TopMetal1 with the pins cut out, and
       ``SYMMETRY X Y``; the hand-off set timed alone against the final
       stage; the timing models against the routed block
     - all 213 ports on their edges; all 48 hand-off figures agree to the
       picosecond; no model arc out of tolerance (within 39 ps on ``clk`` and
       61 ps on ``cfg_clk`` at the slow corner); the abstract passes with 0
       faults on six layers (release 1.0's own abstract fails with 10)
     - ``report_valid`` moved to the west edge and ``cfg_ack`` dropped;
       release 1.0's obstruction and no ``SYMMETRY``; 0.5 ns more tone input
       delay in the hand-off SDC; a spoiled slow model
       (``make views-check-bad``)

``make test`` also runs ``check-constraints-bad``, where the constraint
checks of the CI flow must fail on three spoiled copies of the functional
constraints.

Tools and targets
-----------------

The project needs the installed ``signoff`` command, OpenROAD with
OpenROAD-flow-scripts in ``$FLOW_HOME``, Yosys with ``read_slang``,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in ``$PDK_ROOT``,
Python 3 with pytest, and ``patch``. Results go to ``build/``, which is not
part of the repository.

.. list-table:: Make targets
   :header-rows: 1

   * - command
     - what it does
   * - ``make test``
     - the test command that CI runs: model tests, sign-off of the sources,
       bench, mutants and coverage, the sequencer mutant proofs, the flow
       through global placement with its constraint and floorplan checks,
       and the early sign-off
   * - ``make model-test``
     - the model's own tests (``python3 -m pytest model -q``)
   * - ``python3 model/gen_cases.py``
     - writes the test cases in ``tests/cases/``
   * - ``make bench``
     - ``signoff run`` on lock, design, bench, mutants and coverage
   * - ``make place``
     - synthesis, floorplan, global and detailed placement, each stage redone
       only when the hash of its inputs changes
   * - ``make early``
     - ``signoff run --early`` on the globally placed database
   * - ``make cts``, ``make global_route``, ``make route``, ``make eco``,
       ``make final``
     - clock tree with shift-mode repair, global and detailed routing, the
       ECO stage on extracted parasitics (``ECO_ROUNDS`` functional rounds,
       four by default, then the shift step), and the final database,
       netlists and GDS
   * - ``make signoff``
     - every stage to the GDS, the whole ``signoff run --record``, the
       project's own checks and the hand-off views, failing if any of them
       fails
   * - ``make checks``
     - the project's own checks (scan shift, four-state reset, phase-loop
       slack, clock-path slew, clock insertion delay and skew, TopMetal2 and
       the sequencer mutant proofs)
   * - ``make mutant-proofs``
     - proves that the two sequencer mutants which sign-off's proofs stop
       short on change no output (``tests/cases/mutants/``)
   * - ``make kit-liberty``
     - a probe, not a check, that times the final database with the kit's
       cell Liberty (0.1.4) and the flow platform's (0.1.3) at every corner
       in both modes, and fails only where a session fails or gives no
       figures
   * - ``make checks-bad``
     - each of those checks on its spoiled input, passing only when the
       check fails there
   * - ``make views``
     - the hand-off views in ``build/views/``: GDS, abstract LEF, Liberty at
       the slow, typical and fast corners, netlists, SPEF and both modes'
       SDC
   * - ``make views-check``
     - reads the LEF and the slow Liberty back and checks every port and its
       edge

.. list-table:: Layout of the repository
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module per file, except ``nprach_sincos.sv``,
       which ``tools/gen_tables.py`` writes with the quarter-wave ROM and
       both tables
   * - ``tb/``
     - the self-checking top-level testbench
   * - ``model/``
     - the bit-exact Python model, the case generator and the model tests
   * - ``tests/cases/``
     - generated stimulus and expected reports, and the spoiled inputs of the
       project's own checks
   * - ``constraints/``
     - SDC for the functional and scan-shift modes
   * - ``flow/``
     - ORFS synthesis settings and the project's own Tcl stages
   * - ``scripts/``
     - the project's own checks, and the estimate and conjugate-row studies
       (``estimate_compare.tcl``, ``lane_study.sh``)
   * - ``signoff/``
     - sign-off configuration, the locked limits and the pending list
   * - ``doc/``
     - specification, interface, review table, sign-off status and
       integration notes
   * - ``runs/``
     - the table of flow runs, a record of each and ``signoff.csv``
   * - ``tools/``
     - the table generator
