Mammoth-NPRACH sign-off status
==============================

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband, one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros. It is judged by the
installed ``signoff`` command, and only its verdict SIGNOFF PASS is a
sign-off.

The design is **not signed off**, and release 1.0 (commit ``b2dcdae``, flow
run 035) is still the current release. Flow run 036, the release run for
release 1.1, built the RTL and flow of ``1e79f81`` with ``make signoff``
from a clean checkout beside the locked limits and testbench and an empty
build folder, through GDS and the whole sign-off run, and ended in
SIGNOFF FAIL: 27 checks passed, the lock among them, the slack check failed, and the mutant check is open. One endpoint misses setup at the slow corner, by
0.063 ns (``u_gather.select_q_low_1[62]`` to ``acc_q_2[8]``, the gatherer's
read), and the project's own clock-path transition check finds three
gatherer clock buffers over its 0.3 ns limit (0.311 to 0.326 ns at the slow
corner). The transition misses follow from the grid on which the clock
tree stage now sets the gatherer's clock gates, and the setup miss from the
gatherer's read in the crowded middle of the corridor (Open items below).
Release 1.1 is therefore not made. The mutant check stays open as before, a fault of the
command.

Hold (+0.050 ns at the fast corner) and removal in both modes at every
corner, clock-pin slew and port skew, size (63,575 logic cells against the
ceiling of 64,000), DRC on the kit's decks, LVS, IR drop, power, antennas,
slew and capacitance, gate simulation, coverage, equivalence, crossings,
placement, macros, grid, routing, the goals and the constraint checks all
pass. Of the project's own checks, all but the clock-path transition check
pass (see Own checks below).

Source of the figures
---------------------

The RTL was frozen at ``83f9270`` and has changed since only for reports
(design plan, RTL freeze). Unless a row says otherwise, every figure below
comes from flow run 036, whose record is in ``runs/``. That run was ``make
signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of ``1e79f81`` with
an empty build folder, with extracted parasitics and propagated clocks. The
pending row of ``727ed9a`` was pulled into the clone before sign-off, and
the commits after ``1e79f81`` change no input of the flow stages.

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
     - **missed** at 1 of 21,160 endpoints by 0.063 ns
       (``u_gather.select_q_low_1[62]`` to ``acc_q_2[8]``), TNS -0.063 ns
     - sign-off ``slack``, run 036
   * - hold at the fast corner, 50 ps uncertainty
     - met
     - met, worst +0.050 ns in both modes (an SRAM data input of
       ``gen_hist[2]``); removal +0.068 ns in shift (``cfg_rst_n`` to the
       port reset synchronizer), +0.153 ns in functional mode
     - sign-off ``slack``, run 036
   * - update time after a repetition's last beat
     - at most 25,000 cycles
     - 15,914 cycles
     - bench run ``workload``
   * - size
     - 32,000 logic cells planned, ceiling 64,000
     - 63,575 logic cells by sign-off's count, buffers and ties aside
     - sign-off ``size``, run 036
   * - outline, frozen at RTL freeze
     - 4:1, 53% starting utilization
     - die 3528.00 x 880.74 um (``die_area_um2`` 3,107,251, the locked
       goal), core 3512.64 x 865.62 um, 53.36% at the start
     - sign-off ``goals``, ``flow/settings.tcl``, run 036
   * - pin edges
     - tone south, reports north, clocks, register port and scan west
     - held
     - ``scripts/check_floorplan.py``, ``make views-check``
   * - layers
     - Metal1 to TopMetal1, nothing on TopMetal2
     - signal routing Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1
     - sign-off ``routing``; no shape on TopMetal2 (``make topmetal2``), run
       036
   * - static IR drop
     - 3% per rail, fed at the chip-grid crossings
     - 0.07% on VDD (0.88 mV), 0.08% on VSS (0.91 mV)
     - sign-off ``ir``, run 036
   * - phase-generator loop slack, per lane
     - reported from the routed database, slow corner
     - lane 0, the only lane, +3.025 ns (``freq_q[0]`` to ``phase_q[17]``)
     - ``make phase-loop``, run 036
   * - SRAM clocks ahead of their input registers
     - about 0.75 ns
     - 0.700 to 0.759 ns at the slow corner after the tree stage, 28 hold
       cells at the SRAM pin rows
     - ``4_cts.clock.rpt``, run 036
   * - port skew
     - sign-off's limits
     - ``clk`` 0.218 ns and ``cfg_clk`` 0.007 ns in functional mode at the
       slow corner, 0.354 ns in shift
     - sign-off ``clocks``, run 036
   * - clock-pin slew
     - 150 ps at the typical corner
     - met, worst register clock pin 112.6 ps (a gatherer entry register)
     - sign-off ``clocks``, run 036
   * - clock-path transition (the constraints' own limit)
     - 0.3 ns at every clock-path pin, every corner and mode
     - **missed** at 3 of 18,432 pins at the slow corner in both modes,
       worst 0.326 ns; 0.284 ns typical, 0.260 ns fast
     - ``make clock-slew``, run 036
   * - slew and capacitance
     - Liberty limits and the constraints' clock-path limit
     - met at every corner in both modes
     - sign-off ``electrical``, run 036
   * - antenna ratio
     - the kit's rules
     - met
     - sign-off ``antenna``, run 036
   * - DRC and LVS
     - clean, no waiver
     - DRC clean on the kit's decks (862 rules, 3,234 s; density not checked
       by the command, SRAMs checked as black boxes); LVS clean (183,190
       instances, 87,935 nets, 215 ports)
     - sign-off ``drc``, ``lvs``, run 036
   * - power
     - reported
     - 76.26 mW on the workload at the typical corner, 34.91 mW of it in the
       clock network (75.12 and 33.84 mW in run 035)
     - sign-off ``power``, run 036
   * - testbench
     - every run passes
     - 12 of 12 runs
     - sign-off ``bench``, run 036
   * - coverage
     - 90% of lines and branches
     - 99.75% of lines (1,614 of 1,618), 98.93% of branches (829 of 838)
     - sign-off ``coverage``, run 036
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - **missed**, 25 of 30, 19 of 20 in control logic; two survivors proved
       equivalent by ``make mutant-proofs``
     - sign-off ``mutants``, run 036
   * - hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
     - all written; all 213 ports on their edges; the abstract's
       obstruction covers the outline with the pins cut out, six layers,
       no fault; the hand-off set timed alone agrees with the final stage on
       all 48 figures of both modes at the slow and fast corners, to the
       picosecond
     - ``make views views-check``, run 036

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
constraints' clock-path transition limit at the slow corner (missed at three
pins in run 036, see Open items), and every SRAM
clock leads its input registers within the tree stage's window. Scan shift
gets its own hold and removal repair after the tree.

The worst paths of runs 028 and 035 are fixed at their causes. The
gatherer's read has four copies of its entry select (run 035). The lane's
delta and hop sums are prefix adders from one module, ``nprach_prefix_add``
(run 035). The gatherer's group sums start at the rounding constant, so the
history write needs no rounding adder, and the lane table registers its ROM
read inside the table (run 036: +3.408 and +2.466 ns routed before the ECO
stage, from -0.599 and -0.055 ns in run 035). The global-route stage's
estimate takes layer values fitted to the extraction and sign-off's
capacitance scale, and the conjugate rows, with the gatherer's gates no
longer stacked over them, meet by 0.882 ns routed (-0.616 ns in run 035).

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
a pending item is still open, as in runs 027, 028 and 035. In run 036 it
failed, on sign-off's slack check and on ``make clock-slew``. At a fixed
thread count it rebuilds the same databases from clean checkouts (runs 021
to 023, and run 027 up to detailed routing against run 025). The project's
own checks are each seen to fail on a spoiled input.

Open items
----------

Setup at sign-off
  One endpoint of the gatherer's read misses by 0.063 ns at the slow corner
  (``select_q_low_1[62]`` to ``acc_q_2[8]``). The read was the worst path
  of the routed design, -0.653 ns before the ECO stage (+0.310 ns in run
  035). Its OR tree of ``nand4_1`` and ``nor4_1`` cells on nets of 100 to
  500 um lies in the densest part of the corridor, which this netlist's
  placement packs tighter than run 035's (``runs/036-congestion.png``
  against ``runs/035-congestion.png``). The extraction reads 10 to 25% more
  capacitance on its nets than the global-route estimate. The gate grid
  stands beside the read, but a trial of the tree and global route stages
  on run 036's placement without the grid read the read at -0.369 ns after
  repair, against -0.250 ns with it, so the grid is not shown to be the
  cause. Useful skew on four registers (27 clock buffers) took the design
  to +0.058 ns in the ECO stage. Its shift step then repaired hold in shift
  mode, where setup has 17.8 ns to spare, and put a 1.06 ns delay cell on
  the functional read path into ``acc_q_2[8]``, whose hold the skew had
  squeezed to +0.033 ns, so the final stage and sign-off read -0.063 ns.
  The fixes at the cause are still to be made: the shift step repairing
  hold only where shift mode differs from functional mode, useful skew
  bounded by each register's hold margin, and a data slew limit on the
  read's long OR-tree nets before global-route repair, since their
  ``nand4`` and ``a221oi`` cells come in size 1 only (a trial at 1.2 ns took
  the read's estimate from -0.250 to +0.021 ns for 153 buffers).

Clock-path transition
  The own check ``make clock-slew`` finds three pins over the constraints'
  0.3 ns at the slow corner in functional mode, all inputs of gatherer
  entry clock buffers (``clkbuf_3_4__f_...gen_bin[28].entry_clk/A``
  0.326 ns, two of ``gen_bin[23]`` 0.311 ns). On the grid some gates stand
  farther from their registers, and the wire from a gate's root to its
  first buffers grew. Sign-off's own clock-pin slew at the typical corner
  passes (worst 112.6 ps against 150 ps).

Global-route estimate against the routed design
  With the fitted layer values the global-route stage reads +0.003 ns after
  the route stage's sizing, where the routed design reads -0.653 ns, so the
  estimate misses by 0.656 ns (the target is 0.15 ns). Away from the
  gatherer's read it is 0.1 to 0.4 ns pessimistic. The fit is an average
  over the die, and where global routing is 90% full or more the
  extraction reads 10 to 25% more capacitance per micron, mostly coupling.

Mutant check
  It stands at 25 of 30 (19 of 20 in control logic) on the RTL of
  ``1e79f81``, with the same five survivors as since ``b9c40cd``, and it is
  in ``signoff/pending`` as a fault of the command. All five survivors are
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

Kit Liberty revision
  The flow and sign-off read the platform's copy of the cell Liberty
  (revision 0.1.3). The kit's own copy is 0.1.4, with changed tables for 80
  of its 84 cells. ``make kit-liberty`` times the final database with both.
  On run 036 it repeats the final stage's figures with 0.1.3, and with
  0.1.4 reads -0.128 ns of setup at one endpoint at the slow corner in
  functional mode, the same gatherer read path that misses at sign-off
  (``select_q_low_1[62]`` to ``acc_q_2[8]``); release 1.0 read -0.151 ns at
  17 endpoints. Every other corner and mode meets setup, and hold is met
  everywhere (+0.016 ns fast).

Useful skew and margins
  The ECO stage delayed the clocks of four registers with 27 buffers, where
  the target is none, and setup at sign-off is below the target of
  +0.1 ns. Hold is held at the ECO stage's margin of 0.05 ns and no more
  (+0.050 ns at the fast corner).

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
     - run 036
     - spoiled input and its result
   * - ``scan-sim``
     - shift through every chain of the final netlist
     - 256 bits through each of the eight chains (seven of 1,444 or 1,445
       flops and one of 91), none wrong
     - one scan enable of chain 2 tied low and one flop of chain 7 clocked
       from ``clk``, so chains 2 and 7 are wrong (125 bits each on run 036)
   * - ``four-state``
     - unknowns at the ports after the resets, in the RTL
     - none of 1,030 samples unknown
     - ``cfg_ack`` fed from a register without reset, which reads unknown
   * - ``phase-loop``
     - slack of each lane's phase-generator loop, slow corner
     - lane 0 +3.025 ns
     - a setup uncertainty of one ``clk`` period, -3.915 ns
   * - ``clock-slew``
     - clock-path transition against the constraints' 0.3 ns, every corner
       in both modes
     - **fails**: 3 of 18,432 pins over at the slow corner in both modes,
       worst 0.326 ns (a gatherer gate's first tree buffer); 0.284 ns
       typical, 0.260 ns fast
     - a limit of 0.02 ns on ``clk``, 17,669 pins over at the slow corner
   * - ``clock-report``
     - insertion delay and skew of ``clk`` and ``cfg_clk`` at the slow and
       fast corners, to every register and SRAM clock pin
     - ``clk`` 2.547 to 4.132 ns to registers and 1.861 to 2.106 ns to the
       SRAMs at the slow corner, ``cfg_clk`` 0.429 to 0.442 ns (integration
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
       picosecond; no model arc out of tolerance (within 38 ps on ``clk`` and
       63 ps on ``cfg_clk`` at the slow corner); the abstract passes with 0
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
