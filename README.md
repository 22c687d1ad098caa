# Mammoth-NPRACH

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It gathers the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each of the four
hopping sets, replays each candidate's history through a phase generator that
follows its tracked frequency and drift, and reports the metric, time of
arrival, frequency and drift of all 48 candidates once per repetition. It is
one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros.

<img src="runs/035-release.png" width="640" alt="Routed layout, flow run 035">

This is release 1.0 (tag `v1.0`). The design is **not signed off**. Flow
run 035, the release run, built commit `6f748c4` with `make signoff` from a
clean checkout and an empty build folder, beside the locked limits, and
ended in SIGNOFF OPEN: 28 checks passed, the lock among them, and
the mutant check stands in `signoff/pending` as a fault of the command.
Every figure below comes from that run. The commits since `6f748c4` change
no input of the flow stages.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 7.14 ns period | +0.107 ns, TNS 0 | 035 |
| hold, fast corner | met | +0.051 ns in both modes; removal +0.061 ns in shift | 035 |
| update time | at most 25,000 cycles | 15,914 cycles | 035, bench `workload` |
| size | 64,000 logic cells at most | 63,966 | 035 |
| outline | 4:1, 53% starting utilization | 3528.00 x 880.74 um, 53.40% | 035 |
| static IR drop | 3% per rail | 0.11% VDD, 0.08% VSS | 035 |
| phase-generator loop slack per lane, routed, slow corner | reported | lane 0, the only lane: +2.991 ns | 035, `make phase-loop` |
| clock-pin slew, typical corner | 150 ps | 90.7 ps | 035 |
| clock-path transition, every corner | 0.3 ns | 0.225 ns at the slow corner | 035, `make clock-slew` |
| DRC, LVS, antennas | clean | clean | 035 |
| coverage | 90% of lines and branches | 99.75% and 99.04% | 035 |
| mutants | 26 of 30 | **25 of 30, open** | 035 |
| hand-off set timed alone against the block | within 2% of the period or 5 ps | all 48 figures of both modes agree to the picosecond | 035, `make views-check` |

## Closed and open

The specification, the review table, the bit-exact model, the RTL (frozen at
`83f9270` and changed since only for reports, as the design plan's RTL
freeze lists), the testbench, the flow from synthesis to GDS with its ECO
stage, and the hand-off views with their checks are closed. Every one of the
project's own checks passes and is seen to fail on a spoiled input.

These items are open:

- the mutant check, a fault of the command, with two survivors proved
  equivalent by `make mutant-proofs`
- the routed design's worst paths, the lane's conjugate product rows and
  the gatherer's group rounding (-0.616 and -0.599 ns before the ECO
  stage), met only with useful skew on 22 registers
- the kit's newer cell Liberty (0.1.4): setup -0.151 ns at 17 endpoints at
  the slow corner on the gatherer's group rounding, the lane's cosine table
  and conjugate rows and the gatherer's skid buffer, hold met (+0.023 ns)
- 63,966 logic cells, 34 under the ceiling, which leaves no room for
  another prefix adder in the RTL
- hold at the ECO stage's margin of 0.05 ns and no more

The sign-off status document (Mammoth-NPRACH sign-off status) gives every
figure with its source, each open item with its figures and reason, and the
own checks. The release notes (Mammoth-NPRACH release 1.0) list what the
release holds. The integration notes (Mammoth-NPRACH integration) give the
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
| `make views-check` | every port on its edge, the abstract's obstruction and symmetry, the hand-off set timed alone against the final stage, and the timing models against the routed block |
| `make kit-liberty` | a probe: the final database timed with the kit's cell Liberty 0.1.4 and the flow's 0.1.3 |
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
