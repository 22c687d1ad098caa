# Mammoth-NPRACH

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It gathers the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each of the four
hopping sets, replays each candidate's history through a phase generator that
follows its tracked frequency and drift, and reports the metric, time of
arrival, frequency and drift of all 48 candidates once per repetition. It is
one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros.

<img src="runs/028-regs-access-stage.png" width="640" alt="Routed layout, flow run 028">

The design is **not signed off**. Every figure below comes from flow run
028, which built commit `e619b56` with `make signoff` from a clean checkout
and an empty build folder and ended in SIGNOFF OPEN. 27 checks passed, and
the mutant check stands in `signoff/pending` as a fault of the command. The
commits since then change no input of the flow stages.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 7.14 ns period | +0.054 ns, TNS 0 | 028 |
| hold, fast corner | met | +0.052 ns in both modes | 028 |
| update time | at most 25,000 cycles | 15,914 cycles | 028, bench `workload` |
| size | 64,000 logic cells at most | 62,506 | 028 |
| outline | 4:1, 53% starting utilization | 3528.00 x 880.74 um, 52.51% | 028 |
| static IR drop | 3% per rail | 0.066% VDD, 0.069% VSS | 028 |
| phase-generator loop slack per lane, routed, slow corner | reported | lane 0, the only lane: +3.013 ns | 028, `make phase-loop` |
| clock-pin slew, typical corner | 150 ps | 96.0 ps | 028 |
| clock-path transition, every corner | 0.3 ns | 0.213 ns | 028, `make clock-slew` |
| DRC, LVS, antennas | clean | clean | 028 |
| coverage | 90% of lines and branches | 99.75% and 99.03% | 028 |
| mutants | 26 of 30 | **25 of 30, open** | 028 |

## Closed and open

The specification, the review table, the bit-exact model, the RTL (frozen at
`83f9270` and changed once since, at `e619b56`, for a report), the testbench,
the flow from synthesis to GDS with its ECO stage, and the hand-off views are
closed. Every one of the project's own checks passes and is seen to fail on
a spoiled input.

These items are open:

- the mutant check, a fault of the command, with two survivors proved
  equivalent by `make mutant-proofs`
- the thin setup margin on the gatherer's accumulator read
- the small buffers that global placement leaves on the worst path
- the lane's delta and sum adders, mapped as carry chains
- the register access stage, placed at the west edge
- the 0.3 ns clock-path limit, which no stage repairs
- the flow's cell Liberty (0.1.3) against the kit's newer one (0.1.4)
- the Kogge-Stone adders repeated in five modules

The sign-off status document (Mammoth-NPRACH sign-off status) gives every
figure with its source, each open item with its figures and reason, and the
own checks. The integration notes (Mammoth-NPRACH integration) give the
outline, pins, power grid, clocks, resets and scan for the chip team, and
`runs/` holds the record of every flow run.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and `patch`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs through `.ci/run`: model tests, sign-off of the sources, mutant proofs, the flow through global placement with its checks, and the early sign-off |
| `make signoff` | every stage to the GDS, the whole sign-off run with its record, the own checks and the hand-off views, failing if any of them fails |
| `make views` | the hand-off views in `build/views/` from the final database |
| `make checks`, `make checks-bad` | the own checks, and each of them on its spoiled input |
| `make bench-rounding-bad` | each one-unit change of a rounding constant in the lane and the transform (`tests/cases/rounding_bad/`) on a copy of the sources, passing only when the bench fails every copy; outside `make test` |

Results go to `build/`, which is not part of the repository.

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog, the testbench, the bit-exact Python model |
| `tests/cases/` | stimulus, expected reports and the own checks' spoiled inputs |
| `constraints/`, `flow/` | SDC for both modes, the flow's own stages |
| `scripts/`, `signoff/` | the own checks, the sign-off configuration and pending list |
| `doc/` | specification, interface, review table, sign-off status, integration |
| `runs/` | the table of flow runs, a record of each and `signoff.csv` |
