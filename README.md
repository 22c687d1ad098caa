# Mammoth-NPRACH

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It gathers the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each of the four
hopping sets, replays each candidate's history through a phase generator that
follows its tracked frequency and drift, and reports the metric, time of
arrival, frequency and drift of all 48 candidates once per repetition. It is
one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros.

![Routed layout, flow run 015](runs/015-make-signoff.png)

The design is **not signed off**. Flow run 015 took the frozen RTL through
`make signoff` to GDS and the whole sign-off run, which ends in SIGNOFF FAIL.
DRC on the kit's decks, LVS, IR drop, power, gate simulation, coverage,
equivalence with the RTL and the synthesized netlist, crossings, placement,
macros, grid, routing, antennas and the constraint checks pass. Setup, hold,
clock-pin slew, slew and capacitance fail, all in the gatherer, and the
mutant check stays at 25 of 30. The project's own checks pass: scan shift
through all eight chains, the four-state reset simulation, the routed
phase-generator loop and TopMetal2. The failures are listed in
`signoff/pending` with their figures, and the way to close them is under
Closed and open.

## Targets and results

The RTL is frozen at `83f9270`. Unless a row says otherwise, every figure
comes from flow run 015 (`runs/015-make-signoff.rst`): `make signoff` in a
clean clone, whose stages from the global route on were built again at
`6806495` after fixes to the route stage, with extracted parasitics and
propagated clocks.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns setup uncertainty | 7.14 ns | **missed**: -2.458 ns on 45 of 20,404 endpoints (TNS -49.2 ns), all on the gatherer's accumulator read | sign-off `slack`, run 015 |
| hold at the fast corner, 50 ps uncertainty | met | **missed**: -0.242 ns on 58 endpoints, gatherer entry to entry scan paths behind a clock leaf with 0.76 ns of slew; shift-mode scan ports and resets met | sign-off `slack`, run 015 |
| update time after a repetition's last beat | at most 25,000 cycles | 15,914 cycles | bench run `workload` |
| size | 32,000 logic cells planned, ceiling 64,000 | 59,048 logic cells | sign-off `size`, run 015 |
| outline, frozen at RTL freeze | 4:1, 53% starting utilization | die 3528.00 x 880.74 um (`die_area_um2` 3,107,251), core 3512.64 x 865.62 um, 52.94% at the start | `flow/settings.tcl`, run 015 |
| pin edges | tone south, reports north, clocks, register port and scan west | held | `scripts/check_floorplan.py`, `make views-check` |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | signal routing Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | sign-off `routing`; no shape on TopMetal2 (`make topmetal2`) |
| static IR drop | 3% per rail, fed at the chip-grid crossings | 0.09% on VDD, 0.08% on VSS | sign-off `ir`, run 015 |
| phase-generator loop slack, per lane | reported from the routed database, slow corner | lane 0: +2.866 ns (`freq_q[0]` to `phase_q[17]`) | `make phase-loop`, run 015 |
| SRAM clocks ahead of their input registers | about 0.75 ns | 0.60 to 0.73 ns at the slow corner, 22 hold cells at the SRAM pin rows | `4_cts.clock.rpt`, run 015 |
| clock-pin slew | 150 ps at the typical corner | **missed**: 15 of 9,823 pins, worst 762 ps, all in the gatherer | sign-off `clocks`, run 015 |
| slew and capacitance | Liberty limits | **missed**: 101 pins over the slew limit (worst 3.41 ns), 39 over the capacitance limit (worst 520 fF), gatherer read nets | sign-off `electrical`, run 015 |
| DRC and LVS | clean, no waiver | DRC clean on 862 rules of the kit's decks; LVS clean | sign-off `drc`, `lvs`, run 015 |
| testbench | every run passes | 12 of 12 runs | sign-off `bench`, run 015 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | sign-off `coverage`, run 015 |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 19 of 20 | sign-off `mutants` |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | all written (Liberty at the typical corner too); `views-check` finds all 213 ports on their edges | `make views`, run 015 |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact model with its cases, the full
RTL at one lane, frozen at `83f9270` with its outline, and the testbench,
whose run `rounding` now sees a one-unit change in either of the lane's
rounding constants. The flow runs from synthesis to GDS as the project's own
stages: the SRAM capture registers are held at their pins, the clock tree is
the plan's trunk with a tap for each region, scan shift gets its own hold and
removal repair, and `make views` writes the hand-off views. `make signoff`
runs every stage, the whole sign-off run with its record, the project's own
checks and the views, and fails if any of them fails. The project's own
checks are each seen to fail on a spoiled input.

Open (the sign-off misses stand in `signoff/pending` with their figures):
- setup, hold, clock-pin slew, slew and capacitance, all in the gatherer
  (sign-off FAIL on `slack`, `clocks` and `electrical`). The gatherer's
  registers sit in the middle of the corridor instead of the east end where
  the plan puts them, and its 96-entry accumulator read is the densest
  wiring on the die, so detailed routing detours its nets there (runs 010,
  011 and 015). The next steps are the gatherer's own region at the east
  end, which earlier fence tries (runs 002 and 003) did not give, an ECO
  stage on the routed database for slew, capacitance and hold, and, if
  those do not close setup, a second register stage in the gatherer's read,
  which is an RTL change with this report as its reason;
- a `make signoff` from a clean checkout of one commit: run 015 started
  clean, but its stages from the global route on were rebuilt after fixes
  to the route stage (see its record);
- the mutant check at 25 of 30 since the timing changes of `b9c40cd`
  moved the draw; all five survivors are equivalent at the ports, as
  `doc/plan.rst` (Surviving mutants) explains;
- the size, 1.8 times the planned 32,000 cells (the lane's 16 multipliers
  alone take about 20,000);
- the project's constraint check does not flag an output port that has lost
  its output delay (sign-off's `sdc` check does);
- the flow and sign-off read the platform's copy of the cell Liberty
  (revision 0.1.3); the kit's own copy is 0.1.4, under which the placed phase
  loop of run 005 read -0.260 ns instead of +0.085 ns;
- the inline Kogge-Stone adders are repeated in five modules and could be
  one module, which the RTL freeze now leaves for a reason from a report.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, sign-off of the sources, bench, mutants and coverage, the flow through global placement with its constraint and floorplan checks, and the early sign-off |
| `make model-test` | the model's own tests (`python3 -m pytest model -q`) |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` |
| `make bench` | `signoff run` on lock, design, bench, mutants and coverage |
| `make place` | synthesis, floorplan, global and detailed placement, each stage redone only when the hash of its inputs changes |
| `make early` | `signoff run --early` on the globally placed database |
| `make cts`, `make global_route`, `make route`, `make final` | clock tree with shift-mode repair, global and detailed routing, and the final database, netlists and GDS |
| `make signoff` | every stage to the GDS, the whole `signoff run --record`, the project's own checks and the hand-off views; it fails if any of them fails |
| `make checks` | the project's own checks: scan shift, four-state reset, phase-loop slack, clock-path slew and TopMetal2 |
| `make checks-bad` | each of those checks on its spoiled input, passing only when the check fails there |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists, SPEF and both modes' SDC |
| `make views-check` | reads the LEF and the slow Liberty back and checks every port and its edge |

Results go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nprach_sincos.sv` is written by `tools/gen_tables.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python model, the case generator and the model tests |
| `tests/cases/` | generated stimulus and expected reports, and the spoiled inputs of the project's own checks |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and review table |
| `runs/` | the table of flow runs, a record of each and `signoff.csv` |
