# Mammoth-NPRACH

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It gathers the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each of the four
hopping sets, replays each candidate's history through a phase generator that
follows its tracked frequency and drift, and reports the metric, time of
arrival, frequency and drift of all 48 candidates once per repetition. It is
one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros.

![Routed layout, flow run 028](runs/028-regs-access-stage.png)

The design is **not signed off**. Flow run 028 built the RTL of `e619b56`
with `make signoff` from a clean checkout and an empty build folder, through
GDS and the whole sign-off run, and ends in SIGNOFF OPEN: 27 checks passed
and the mutant check is open, which is not a sign-off. The mutant check catches 25 of 30 against a
bar of 26. Its five survivors change nothing at the ports, and the command
stops each of its equivalence proofs at a fixed 20 s of processor time,
which is too short for two of them. The miss stands in `signoff/pending` as
a fault of the command, and `make mutant-proofs` proves those two
equivalent in sign-off's place. Setup (+0.054 ns at the slow corner), hold
(+0.052 ns at the fast corner) and removal in both modes at every corner,
clock-pin slew and port skew, size (62,506 logic cells against the ceiling
of 64,000), DRC on the kit's decks,
LVS, IR drop, power, antennas, slew and capacitance, gate simulation,
coverage, equivalence, crossings, placement, macros, grid, routing and the
constraint checks all pass. Every one of the project's own checks passes
too: scan shift through all eight chains, the four-state reset simulation,
the routed phase-generator loop, the clock-path slew against the
constraints' limit of 0.3 ns at every corner in both modes, TopMetal2 and
the mutant proofs.

## Targets and results

The RTL was frozen at `83f9270` and has changed once since, at `e619b56`,
for run 027's worst path (design plan, RTL freeze). Unless a row says
otherwise, every figure comes from flow run 028, whose record is in `runs/`:
`make signoff` in a clean clone of `e619b56` with an empty build folder,
with extracted parasitics and propagated clocks. The commits after it change
no input of the flow: they name `e619b56` in the pending list, which run
028's sign-off read, and add the `make kit-liberty` probe, the records of
the stopped trial runs 029 to 031 with their reverted flow changes, and
documents.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns setup uncertainty | 7.14 ns | met: worst +0.054 ns (`u_gather.select_1[83]` to `u_gather.acc_i_2[11]`), TNS 0 | sign-off `slack`, run 028 |
| hold at the fast corner, 50 ps uncertainty | met | met: worst +0.052 ns in both modes (`u_corr` SRAM data inputs); removal +0.060 ns in shift (`cfg_rst_n` to the port reset synchronizer) | sign-off `slack`, run 028 |
| update time after a repetition's last beat | at most 25,000 cycles | 15,914 cycles | bench run `workload` |
| size | 32,000 logic cells planned, ceiling 64,000 | 62,506 logic cells by sign-off's count, buffers and ties aside | sign-off `size`, run 028 |
| outline, frozen at RTL freeze | 4:1, 53% starting utilization | die 3528.00 x 880.74 um (`die_area_um2` 3,107,251), core 3512.64 x 865.62 um, 52.51% at the start | `flow/settings.tcl`, run 028 |
| pin edges | tone south, reports north, clocks, register port and scan west | held | `scripts/check_floorplan.py`, `make views-check` |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | signal routing Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | sign-off `routing`; no shape on TopMetal2 (`make topmetal2`), run 028 |
| static IR drop | 3% per rail, fed at the chip-grid crossings | 0.066% on VDD, 0.069% on VSS | sign-off `ir`, run 028 |
| phase-generator loop slack, per lane | reported from the routed database, slow corner | lane 0, the only lane: +3.013 ns (`freq_q[0]` to `phase_q[17]`) | `make phase-loop`, run 028 |
| SRAM clocks ahead of their input registers | about 0.75 ns | 0.714 to 0.781 ns at the slow corner, 9 hold cells at the SRAM pin rows | `4_cts.clock.rpt`, run 028 |
| clock-pin slew | 150 ps at the typical corner | met: worst register clock pin 96.0 ps | sign-off `clocks`, run 028 |
| clock-path transition (the constraints' own limit) | 0.3 ns at every clock-path pin, every corner and mode | met: worst 0.213 ns at the slow corner, none of 17,381 pins over | `make clock-slew`, run 028 |
| slew and capacitance | Liberty limits and the constraints' clock-path limit | met at every corner in both modes | sign-off `electrical`, run 028 |
| antenna ratio | the kit's rules | met (one round of repair in the final stage, 26 diodes) | sign-off `antenna`, run 028 |
| DRC and LVS | clean, no waiver | DRC clean on the kit's decks (862 rules, 3,915 s; density not checked by the command, SRAMs checked as black boxes); LVS clean | sign-off `drc`, `lvs`, run 028 |
| testbench | every run passes | 12 of 12 runs | sign-off `bench`, run 028 |
| coverage | 90% of lines and branches | 99.75% of lines, 99.03% of branches | sign-off `coverage`, run 028 |
| mutants | 26 of 30, 14 of 20 in control logic | **missed**: 25 of 30, 19 of 20 in control logic; two survivors proved equivalent by `make mutant-proofs` | sign-off `mutants`, run 028 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | all written (Liberty at the typical corner too, each corner in a session of its own); `views-check` finds all 213 ports on their edges | `make views`, run 028 |

## Closed and open

Closed: the specification (the design plan and the interface document), the
review table (design review), the bit-exact model with its cases, the full
RTL at one lane, frozen at `83f9270` with its outline and changed once since
for a report (`e619b56`), and the testbench.
The flow runs from synthesis to GDS as the project's own stages. Synthesis
removes the logic that only the adders' kept nets held once ABC has mapped
them, which brought the netlist under the size ceiling (run 024). The
register port's `cfg_clk` registers are held at the west edge after global
placement, which brought their port skew from 0.678 to 0.009 ns (run 025).
The SRAM capture registers are held at their pins, the clock tree is the
plan's trunk with a tap for each region and `buf_8` leaves, built to the
constraints' clock-path transition limit at the slow corner, and every SRAM
clock now leads its input registers within the tree stage's window. Scan
shift gets its own hold and removal repair after the tree. An ECO stage
repairs the routed design on extracted parasitics that match sign-off's (a
full round, then patch rounds that delay failing registers' clocks, take
registers off detoured clock leaves and repair hold, routing only the
changed nets), and ends with a shift-mode hold and removal repair, which
took the shift margins from +0.009 to +0.050 ns (run 027). The final stage
repeats antenna repair until no net breaks the rule and times the design on
the same extraction, so its setup figure is sign-off's, and `make views`
writes the hand-off views. `make signoff` runs every stage,
the whole sign-off run with its record, every one of the project's own
checks and the views, and fails if any of them fails. Sign-off's OPEN
verdict exits with 0, so the target passes while a pending item is still
open, as in runs 027 and 028. At a fixed thread count it rebuilds the same databases
from clean checkouts (runs 021 to 023, and run 027 up to detailed routing
against run 025). The project's own checks are each
seen to fail on a spoiled input.

Open:
- the mutant check, at 25 of 30 since the timing changes of `b9c40cd` moved
  the draw, stands in `signoff/pending` as a fault of the command. All five
  survivors are equivalent at the ports, as the design plan (Surviving
  mutants) explains, so no test can show them. Sign-off stops each proof at
  a fixed 20 s of processor time at any patience, though its help speaks of
  about a minute and of patience scaling every time-out. Its own proof,
  given 40 minutes on run 023's files, decides `hop_raw` after 80 s and
  `xf_more` after 482 s, which would replace both; what the draw would put
  in their place is not known. `make mutant-proofs` proves those two
  equivalent at the sequencer's outputs. The other three stay undecided;
- thin setup margin: +0.054 ns (run 028), on the gatherer's single-cycle
  accumulator read, which read -0.782 ns on the routed design and which the
  ECO stage met with useful skew on two registers. Each of the 96 select
  registers reaches 38 bit slices spread over about 1.5 mm, through a buffer
  tree under the fanout limit of 8, and the read crowds global
  routing between x = 1,100 and 2,100 um. Moving the select registers to
  their loads after global placement made the read worse (runs 029 and 030,
  reverted). The read split over two cycles, which was tried and put off for
  the outline (design plan, RTL freeze), or a copy of each select register
  for each group of bit slices, is the fix, and neither has been made. Hold
  is held at the ECO stage's margin of 0.05 ns and no more;
- the worst path of run 028 starts with a `sg13g2_buf_1` (1.06 ns into five
  loads) that global placement's timing mode inserted; 4,465 such `buf_1`
  and 557 `buf_2` stay in the final design, since the placement stage bars
  these sizes only for its own repair. Barring them in global placement too
  (run 031) lifted the gatherer's read by 1.4 ns at placement but moved the
  lane's product registers 800 um from its delta registers and read worse at
  global route, so it was reverted; it waits for the lane's delta adder
  (next point), whose chain then ran between registers 800 um apart;
- the lane's two single-cycle adders after the products, `delta` (20 bits)
  and the `sum` accumulation (24 bits), are mapped as carry chains of about
  27 and 28 gates, not as the kept parallel-prefix adders of `b9c40cd`.
  They hold the lane's worst paths (+0.898 and +0.827 ns at run 028's
  placement, -0.318 ns at run 031's global route) and fail first under the
  kit's newer Liberty (-0.129 ns on run 028). Prefix adders there are an RTL
  change with these reports as its reason, and have not been made;
- the register file's access stage of `e619b56` was placed at the west edge
  beside the port's core side (run 028), so the paths from it through the
  decode and read select still span about 2 mm in one cycle (+0.195 ns),
  where the plan gives a path over about 1.2 mm one more stage, and the new
  stage itself has 3.97 ns to spare. A placement rule that holds the access
  registers with the configuration registers is the fix, and it has not
  been made;
- the clock-path limit of 0.3 ns was set after trials on run 019's
  placement, against the worst pins that the tree stage leaves; neither the
  tree stage nor the ECO stage repairs a tree pin that goes over it, so a
  later layout can miss it, which `make signoff` would then report;
- the flow and sign-off read the platform's copy of the cell Liberty
  (revision 0.1.3); the kit's own copy is 0.1.4, with changed tables for 80
  of its 84 cells. `make kit-liberty` times the final database with both:
  on run 028 it repeats sign-off's figures with 0.1.3 and reads -0.129 ns
  of setup at 9 endpoints (a lane product, `report_ready` and the gatherer
  read) and +0.023 ns of hold with 0.1.4;
- the inline Kogge-Stone adders are repeated in five modules and could be
  one module, which the RTL freeze now leaves for a reason from a report.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Python 3 with pytest, and `patch`.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, sign-off of the sources, bench, mutants and coverage, the sequencer mutant proofs, the flow through global placement with its constraint and floorplan checks, and the early sign-off |
| `make model-test` | the model's own tests (`python3 -m pytest model -q`) |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` |
| `make bench` | `signoff run` on lock, design, bench, mutants and coverage |
| `make place` | synthesis, floorplan, global and detailed placement, each stage redone only when the hash of its inputs changes |
| `make early` | `signoff run --early` on the globally placed database |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | clock tree with shift-mode repair, global and detailed routing, the ECO stage on extracted parasitics (`ECO_ROUNDS` functional rounds, four by default, then the shift step), and the final database, netlists and GDS |
| `make signoff` | every stage to the GDS, the whole `signoff run --record`, the project's own checks and the hand-off views; it fails if any of them fails |
| `make checks` | the project's own checks: scan shift, four-state reset, phase-loop slack, clock-path slew, TopMetal2 and the sequencer mutant proofs |
| `make mutant-proofs` | proves that the two sequencer mutants which sign-off's proofs stop short on change no output (`tests/cases/mutants/`) |
| `make kit-liberty` | a probe, not a check: times the final database with the kit's cell Liberty (0.1.4) and the flow platform's (0.1.3) at every corner in both modes, and fails only where a session fails or gives no figures |
| `make bench-rounding-bad` | patches each one-unit change of a rounding bias in the lane and the transform into a copy of the sources (`tests/cases/rounding_bad/`) and passes only when the bench fails every copy on a report beat of its `rounding` run; outside `make test`, about 10 minutes at `SIGNOFF_CORES=4` |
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
