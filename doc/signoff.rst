Mammoth-NPRACH sign-off status
==============================

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband, one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros. It is judged by the
installed ``signoff`` command, and only its verdict SIGNOFF PASS is a
sign-off.

The design is **not signed off**. Flow run 035, the release run of release
1.0, built the RTL of ``6f748c4`` with ``make signoff`` from a clean checkout
beside the locked limits and an empty build folder, through GDS and the
whole sign-off run, and ended in SIGNOFF OPEN. 28 checks passed, the lock
among them, and the mutant check is open, which is not a sign-off. The
mutant check catches 25 of 30 against a bar of 26. Its five survivors change
nothing at the ports, and the command stops each of its equivalence proofs
at a fixed 20 s of processor time, which is too short for two of them. The
miss stands in ``signoff/pending`` as a fault of the command, and ``make
mutant-proofs`` proves those two equivalent in sign-off's place.

Setup (+0.107 ns at the slow corner), hold (+0.051 ns at the fast corner)
and removal in both modes at every corner, clock-pin slew and port skew,
size (63,966 logic cells against the ceiling of 64,000), DRC on the kit's
decks, LVS, IR drop, power, antennas, slew and capacitance, gate simulation,
coverage, equivalence, crossings, placement, macros, grid, routing, the
goals and the constraint checks all pass. Every one of the project's own
checks passes too (see Own checks below).

Source of the figures
---------------------

The RTL was frozen at ``83f9270`` and has changed since only for reports
(design plan, RTL freeze). Unless a row says otherwise, every figure below
comes from flow run 035, whose record is in ``runs/``. That run was ``make
signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of ``6f748c4`` with
an empty build folder, with extracted parasitics and propagated clocks. The
pending list and documents of ``84abe57`` were pulled into the clone before
sign-off, and the commits after ``6f748c4`` change no input of the flow
stages.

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
     - met, worst +0.107 ns (``gen_lane[0].u_lane.angle_pipe[0][11]`` to
       ``cos_antenna1[9]``), TNS 0
     - sign-off ``slack``, run 035
   * - hold at the fast corner, 50 ps uncertainty
     - met
     - met, worst +0.051 ns in both modes (a gatherer entry's scan input);
       removal +0.061 ns in shift (``cfg_rst_n`` to the port reset
       synchronizer), +0.143 ns in functional mode
     - sign-off ``slack``, run 035
   * - update time after a repetition's last beat
     - at most 25,000 cycles
     - 15,914 cycles
     - bench run ``workload``
   * - size
     - 32,000 logic cells planned, ceiling 64,000
     - 63,966 logic cells by sign-off's count, buffers and ties aside
     - sign-off ``size``, run 035
   * - outline, frozen at RTL freeze
     - 4:1, 53% starting utilization
     - die 3528.00 x 880.74 um (``die_area_um2`` 3,107,251, the locked
       goal), core 3512.64 x 865.62 um, 53.40% at the start
     - sign-off ``goals``, ``flow/settings.tcl``, run 035
   * - pin edges
     - tone south, reports north, clocks, register port and scan west
     - held
     - ``scripts/check_floorplan.py``, ``make views-check``
   * - layers
     - Metal1 to TopMetal1, nothing on TopMetal2
     - signal routing Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1
     - sign-off ``routing``; no shape on TopMetal2 (``make topmetal2``), run
       035
   * - static IR drop
     - 3% per rail, fed at the chip-grid crossings
     - 0.11% on VDD (1.30 mV), 0.08% on VSS (1.00 mV)
     - sign-off ``ir``, run 035
   * - phase-generator loop slack, per lane
     - reported from the routed database, slow corner
     - lane 0, the only lane, +2.991 ns (``freq_q[2]`` to ``phase_q[16]``)
     - ``make phase-loop``, run 035
   * - SRAM clocks ahead of their input registers
     - about 0.75 ns
     - 0.714 to 0.917 ns at the slow corner after the tree stage, 13 hold
       cells at the SRAM pin rows
     - ``4_cts.clock.rpt``, run 035
   * - port skew
     - sign-off's limits
     - ``clk`` 0.208 ns and ``cfg_clk`` 0.007 ns in functional mode at the
       slow corner, 0.328 ns in shift
     - sign-off ``clocks``, run 035
   * - clock-pin slew
     - 150 ps at the typical corner
     - met, worst register clock pin 90.7 ps
     - sign-off ``clocks``, run 035
   * - clock-path transition (the constraints' own limit)
     - 0.3 ns at every clock-path pin, every corner and mode
     - met, worst 0.225 ns at the slow corner, none of 18,337 pins over
     - ``make clock-slew``, run 035
   * - slew and capacitance
     - Liberty limits and the constraints' clock-path limit
     - met at every corner in both modes
     - sign-off ``electrical``, run 035
   * - antenna ratio
     - the kit's rules
     - met
     - sign-off ``antenna``, run 035
   * - DRC and LVS
     - clean, no waiver
     - DRC clean on the kit's decks (862 rules, 5,135 s; density not checked
       by the command, SRAMs checked as black boxes); LVS clean (185,562
       instances, 87,871 nets, 215 ports)
     - sign-off ``drc``, ``lvs``, run 035
   * - power
     - reported
     - 75.12 mW on the workload at the typical corner
     - sign-off ``power``, run 035
   * - testbench
     - every run passes
     - 12 of 12 runs
     - sign-off ``bench``, run 035
   * - coverage
     - 90% of lines and branches
     - 99.75% of lines (1,608 of 1,612), 99.04% of branches (824 of 832)
     - sign-off ``coverage``, run 035
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - **missed**, 25 of 30, 19 of 20 in control logic; two survivors proved
       equivalent by ``make mutant-proofs``
     - sign-off ``mutants``, run 035
   * - hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - all written; all 213 ports on their edges; the hand-off set timed
       alone agrees with the final stage on all 48 figures of both modes at
       the slow and fast corners, to the picosecond
     - ``make views views-check``, run 035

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
constraints' clock-path transition limit at the slow corner, and every SRAM
clock leads its input registers within the tree stage's window. Scan shift
gets its own hold and removal repair after the tree.

The worst paths of run 028 are fixed at their causes. The gatherer's read
has four copies of its entry select and meets by 1.175 ns at global route
and 0.310 ns on the routed design before the ECO stage, without useful
skew. The lane's delta and hop sums are prefix adders from one module,
``nprach_prefix_add``, which also replaces the five inline copies (run 035).

An ECO stage repairs the routed design on extracted parasitics that match
sign-off's. It runs a full round, then patch rounds that delay failing
registers' clocks, take registers off detoured clock leaves and repair hold,
routing only the changed nets. It ends with a shift-mode hold and removal
repair. The final stage repeats antenna repair until no net breaks the rule
and times the design on the same extraction, so its setup figure is
sign-off's, and ``make views`` writes the hand-off views, whose checks time
the hand-off set alone against the final stage.

``make signoff`` runs every stage, the whole sign-off run with its record,
every one of the project's own checks and the views, and fails if any of
them fails. Sign-off's OPEN verdict exits with 0, so the target passes while
a pending item is still open, as in runs 027, 028 and 035. At a fixed
thread count it rebuilds the same databases from clean checkouts (runs 021
to 023, and run 027 up to detailed routing against run 025). The project's
own checks are each seen to fail on a spoiled input.

Open items
----------

Mutant check
  It stands at 25 of 30 (19 of 20 in control logic) on the RTL of
  ``6f748c4``, with the same five survivors as since ``b9c40cd``, and it is
  in ``signoff/pending`` as a fault of the command. All five survivors are
  equivalent at the ports, as the design plan (Surviving mutants) explains,
  so no test can show them. Sign-off stops each proof at a fixed 20 s of
  processor time at any patience, though its help speaks of about a minute
  and of patience scaling every time-out. Its own proof, given 40 minutes on
  run 023's files, decides ``hop_raw`` after 80 s and ``xf_more`` after
  482 s, which would replace both. ``make mutant-proofs`` proves those two
  equivalent at the sequencer's outputs. The other three stay undecided.
  The bench now puts every rounding point of the lane and the transform on
  its boundary, and all twelve one-unit changes of their rounding constants
  fail it (``make bench-rounding-bad``). The saturations ``sat12`` and
  ``sat19`` never act (design plan, Unreachable limits), so no test can
  show a change to them.

Routed paths met with useful skew
  The gatherer's read, the worst path of run 028, meets by 0.310 ns on the
  routed design before the ECO stage and gets no useful skew (run 035). The
  routed design's worst paths are now the lane's conjugate product rows
  (``prev_q[0][15]`` to ``conj_carry[55]``, -0.616 ns) and the gatherer's
  group rounding (``sum_i_3[2]`` to ``hist_wdata[47]``, -0.599 ns), with the
  gatherer's done index and skid buffer close behind. The ECO stage's full
  round left -0.434 ns, and its patch round met them with useful skew on 22
  registers (39 clock buffers). The rounding ``(sum + 4) >> 3`` is a plain
  19-bit addition that synthesis maps as a carry chain, and the conjugate
  rows met at global route (+0.07 ns) and lost about 0.6 ns to detailed
  routing. A prefix adder for the rounding is the fix at its cause. It has
  not been made, because the netlist is 34 cells under the size ceiling.

Kit Liberty revision
  The flow and sign-off read the platform's copy of the cell Liberty
  (revision 0.1.3). The kit's own copy is 0.1.4, with changed tables for 80
  of its 84 cells. ``make kit-liberty`` times the final database with both.
  On run 035 it repeats the final stage's figures with 0.1.3, and with
  0.1.4 reads -0.151 ns of setup (TNS -0.650 ns) at 17 endpoints at the slow
  corner in functional mode: the gatherer's group rounding (``hist_wdata[47]``
  -0.151 ns, ``[46]`` -0.099 ns), the lane's cosine table
  (``angle_pipe[0][11]`` to ``cos_antenna1[9]``, -0.097 ns), its conjugate
  rows (-0.031 ns) and the gatherer's done index and skid buffer (-0.027 to
  -0.003 ns). Hold is met at every corner in both modes (+0.023 ns fast),
  and so is shift-mode setup. The paths are those of the item above.

Size margin
  Sign-off counts 63,966 logic cells against the ceiling of 64,000 (design
  plan, Size and lane count, with the cells that each timing fix added).
  The review table's R15 holds the netlist to the ceiling itself, so a
  further adder in the RTL needs cells found elsewhere first.

Hold margin
  Hold is held at the ECO stage's margin of 0.05 ns and no more (+0.051 ns
  at the fast corner in run 035).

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
     - run 035
     - spoiled input and its result
   * - ``scan-sim``
     - shift through every chain of the final netlist
     - 256 bits through each of the eight chains (seven of 1,442 or 1,443
       flops and one of 91), none wrong
     - one scan enable of chain 2 tied low and one flop of chain 7 clocked
       from ``clk``, so chains 2 and 7 are wrong (125 and 129 bits on run 035)
   * - ``four-state``
     - unknowns at the ports after the resets, in the RTL
     - none of 1,030 samples unknown
     - ``cfg_ack`` fed from a register without reset, which reads unknown
   * - ``phase-loop``
     - slack of each lane's phase-generator loop, slow corner
     - lane 0 +2.991 ns
     - a setup uncertainty of one ``clk`` period, -3.949 ns
   * - ``clock-slew``
     - clock-path transition against the constraints' 0.3 ns, every corner
       in both modes
     - none of 18,337 pins over, worst 0.225 ns slow, 0.174 ns typical,
       0.149 ns fast
     - a limit of 0.02 ns on ``clk``, 17,506 pins over at the slow corner
   * - ``clock-report``
     - insertion delay and skew of ``clk`` and ``cfg_clk`` at the slow and
       fast corners, to every register and SRAM clock pin
     - ``clk`` 2.272 to 3.398 ns to registers and 1.542 to 1.727 ns to the
       SRAMs at the slow corner, ``cfg_clk`` 0.442 to 0.454 ns (integration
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
       picosecond; no model arc out of tolerance (within 41 ps on ``clk`` and
       64 ps on ``cfg_clk`` at the slow corner); the abstract rebuilt from
       run 035's database passes with 0 faults on six layers (release 1.0's
       own abstract fails with 10)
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
     - SystemVerilog, one module per file; ``nprach_sincos.sv`` is written by
       ``tools/gen_tables.py``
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
     - the project's own checks
   * - ``signoff/``
     - sign-off configuration, the locked limits and the pending list
   * - ``doc/``
     - specification, interface, review table, sign-off status and
       integration notes
   * - ``runs/``
     - the table of flow runs, a record of each and ``signoff.csv``
   * - ``tools/``
     - the table generator
