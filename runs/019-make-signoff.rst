Run 019: a lighter clock tree in the gatherer, and patch rounds in the ECO stage
================================================================================

Run 018 left setup at -0.924 ns and 14 clock pins over the slew limit, all
in the gatherer. This run found why its ECO stage lost what it repaired,
tried fixes on run 018's databases, changed the clock tree and the ECO
stage, and then ran ``make signoff`` from an empty build folder.

Why the ECO stage lost its repair
---------------------------------

In run 018 the ECO stage repaired setup to -0.046 ns before routing and
read -0.796 ns after. Its legalization log gives the reason: 444 cells
moved by 24,426 um in all, 55 um on average and 212 um at most. The
resizer had sized them up in place, but the rows around them were full.
Cell area in windows of 120 x 40 um at four points of the gatherer (x =
1,165 to 1,715 um), without fill, on run 018's databases:

.. list-table:: Row fill in the gatherer, run 018
   :header-rows: 1

   * - stage
     - gatherer windows
     - x = 900 um
     - x = 2,500 um
   * - global placement
     - 64 to 66%
     - 51%
     - 58%
   * - detailed placement
     - 72 to 76%
     - 57%
     - 61%
   * - clock tree
     - 97 to 99%
     - 63%
     - 80%

No gap of eight sites (one ``buf_4``) lay within 60 um in x and 20 um in
y of any of the six weakest drivers on the failing paths. In the gatherer
box (x = 1,100 to 1,800 um, y = 200 to 650 um) the tree stage had added
1,001 clock buffers of 45,405 um2, all ``sg13g2_buf_16``, 66 balance pads
(2,994 um2) and 435 hold cells (7,103 um2). The tree builder takes
``buf_16`` for every buffer below the root unless told otherwise
(CTS-0049 and CTS-0051 in its log), and each of the 96 gated entry clocks
drives its 38 registers through 13 of them.

Trials on run 018's databases
-----------------------------

Each trial took run 018's database after the ECO stage's full round
(-0.796 ns, 8 endpoints) and ran one or two rounds that route only the
changed nets (``flow/eco_patch.tcl``), each followed by extraction scaled
like sign-off's:

.. list-table:: Patch-round trials, run 018's ECO database
   :header-rows: 1

   * - trial
     - edits
     - changed nets
     - after routing
   * - sizing
     - registers off detoured clock leaves (33 ``buf_8``), setup repair
       (18 cells sized up), hold repair at 0.02 ns
     - 123
     - setup -1.613 ns, hold -0.008 ns
   * - weak drivers
     - a ``buf_4`` at each driver over 0.8 ns of slew on a failing path
       (20), registers off detoured clock leaves (33 ``buf_4``)
     - 90
     - setup -1.573 ns, hold -0.044 ns; legalization moved a buffer 205 um
   * - useful skew, first round
     - 26 ``buf_4`` ahead of the clocks of 10 failing accumulator registers,
       registers off detoured clock leaves (33)
     - 89
     - setup -0.054 ns on 1 endpoint, hold -0.065 ns on 7
   * - useful skew, second round
     - 7 more skew buffers, 10 more registers off clock leaves
     - 48
     - setup +0.114 ns, hold -0.003 ns on 1; every register clock pin under
       115 ps at the typical corner

Every incremental route reached no violation in six to eight passes, in
about four minutes. New and larger cells in the gatherer land where
legalization finds room, up to 200 um away, so sizing and buffering on the
data path made setup worse. A clock buffer's distance matters less: it
drives one register or a few, and the accumulator registers have 2.8 ns or
more of slack on their outputs, so their clocks can come later.

Clock tree with ``buf_8``
-------------------------

On run 018's placement (the same as this run's, whose stages up to
placement repeat exactly), the tree stage and global routing with
``-tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8`` gave:

.. list-table:: Global route, same placement
   :header-rows: 1

   * - figure
     - ``buf_16`` below the root (runs 015 to 018)
     - ``buf_8`` below the root (run 019)
   * - clock buffer area
     - 123,321 um2
     - 89,189 um2
   * - worst setup slack, global routes
     - -1.522 ns (TNS -1.873 ns)
     - +0.042 ns (TNS 0)
   * - worst hold slack, global routes
     - -0.192 ns
     - -0.011 ns
   * - global route wirelength
     - 6,725,304 um
     - 6,395,212 um
   * - gatherer windows, without fill
     - 97 to 99%
     - 89 to 98%
   * - overflow
     - 0
     - 0

The number of clock buffers is unchanged (2,548 from the tree builder).
Register clock arrival by floorplan region at the slow corner, from the
tree stage's own report (``flow/cts_report.tcl``, ``4_cts.clock.rpt``):

.. list-table:: Insertion delay and skew by region, slow corner (ns)
   :header-rows: 1

   * - region
     - registers
     - min / mean / max, run 018's tree
     - skew
     - min / mean / max, run 019
     - skew
   * - lane
     - 1,680
     - 1.989 / 2.958 / 3.225
     - 1.236
     - 1.955 / 2.993 / 3.270
     - 1.316
   * - shared units
     - 2,685
     - 2.136 / 2.851 / 2.945
     - 0.809
     - 2.173 / 2.907 / 3.016
     - 0.843
   * - gatherer and report
     - 5,098
     - 2.631 / 3.021 / 3.278
     - 0.646
     - 2.727 / 3.097 / 3.375
     - 0.648
   * - register block (``clk``)
     - 266
     - 2.666 / 2.828 / 2.921
     - 0.255
     - 2.689 / 2.855 / 2.967
     - 0.278
   * - register block (``cfg_clk``)
     - 91
     - 0.519 / 0.531 / 0.567
     - 0.048
     - 0.519 / 0.531 / 0.567
     - 0.048

The lane and the shared units have the widest spreads, as with the old
tree; this run did not trace which registers set their minimum.
The SRAM clocks lead their input registers by 0.556 to 0.759 ns at the
slow corner (0.598 to 0.725 ns before), with 41 hold cells at the SRAM pin
rows (22 before). Two SRAMs, ``gen_hist[1]`` at 0.556 ns and
``u_xform.u_mem`` at 0.591 ns, lead by less than the 0.6 ns that the tree
stage aims for; the stage takes the best tree net it finds and does not
enforce that window. Hold at those SRAMs is met at sign-off.

The make signoff
----------------

``make route NUM_CORES=8 SIGNOFF_CORES=8`` ran in a clean clone of
``544331b`` with an empty build folder (its first try was stopped by hand
in detailed routing and run again). ``make signoff`` with the same settings
then ran in that clone at ``b6db36c`` (the ECO stage's patch rounds) and,
after its sign-off run had been stopped to take out the two pending rows
that the passing checks asked to remove, at ``2cd563a``. Between these
commits no stage's inputs changed except the ECO stage's, as the stage
hashes show: synthesis to routing ran once, at ``544331b``, and the ECO
and final stages once, at ``b6db36c``.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 61
   * - floorplan
     - 5
   * - global placement
     - 205
   * - detailed placement
     - 191
   * - clock tree
     - 238
   * - global route
     - 193
   * - detailed route
     - 1,291
   * - ECO
     - 1,923
   * - final
     - 904
   * - sign-off run
     - about 3,500 (DRC 3,474)

Global routing had no overflow (usage 54.4% on Metal2, 49.5% on Metal3,
20.7% on Metal4, 19.5% on Metal5; map ``019-congestion.png``), and the
router ended with no violation. The ECO stage:

.. list-table:: ECO rounds, scaled extraction at the slow and fast corners
   :header-rows: 1

   * - round
     - edits
     - changed nets
     - setup
     - hold
   * - routed
     -
     -
     - -1.066 ns on 14 endpoints
     - -0.012 ns on 3
   * - 1 (full)
     - 22 buffers and 3 cells sized for slew, 30 cells sized up for setup,
       130 hold cells; legalization moved 185 cells by 29 um on average,
       148 um at most
     - 400
     - -0.217 ns on 3
     - +0.045 ns
   * - 2 (patch)
     - 9 skew buffers on 5 accumulator registers, 1 register
       (``u_gather.hist_wdata[55]``, 192 ps) off a tree net; cells moved
       16 um at most
     - 14
     - +0.057 ns
     - +0.045 ns
   * - 3
     - nothing to mend
     -
     -
     -

The full round routed from 31,421 violations to none in five passes, the
patch round from 234 to none in four. The final stage repaired antennas in
two rounds (27 nets, then 1, then none). The design area without fill is
1,895,359 um2, 62% of the core with the SRAMs (run 018: 1,931,912 um2).
With sign-off's parasitics at the typical corner the worst register clock
pin is at 102 ps (``u_gather.gen_antenna[0].gen_bin[45].entry_q[15]``).

Sign-off
--------

``signoff run signoff/nprach.toml --record``::

  SIGNOFF OPEN nprach (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off of run 019
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.042 ns at the slow corner (``u_gather.acc_q_2[14]``),
       TNS 0; hold +0.044 ns (functional) and +0.003 ns (shift, removal of
       ``u_core_reset.u_sync.stage[1]`` from ``rst_n``), both at the fast
       corner
   * - clocks
     - pass: no register clock pin over 150 ps at the typical corner (worst
       102 ps); port skew within limits
   * - electrical, antenna
     - pass at every corner in both modes
   * - drc, lvs
     - pass: no marker on the kit's 862 rules (3,474 s; the command notes
       that it did not check density and read the SRAMs as black boxes); LVS
       clean
   * - ir, power
     - pass: 0.084% on VDD and 0.074% on VSS; 68.18 mW on the workload, of
       which 29.88 mW in the clock network (run 018: 78.31 mW)
   * - bench, gatesim, coverage, equiv, rtl
     - pass (coverage 99.7% of lines, 99.0% of branches)
   * - size
     - pass: 64,353 logic cells against sign-off's limit of 96,000; that is
       353 over the ceiling of twice the planned 32,000
   * - crossings, structure, placement, macros, grid, routing, sdc,
       constrained, exceptions, corners, parasitics, goals
     - pass
   * - mutants
     - open: 25 of 30 (bar 26) and 19 of 20 in control logic, with the same
       survivors as before

The first sign-off run, at ``b6db36c``, failed ``slack`` only on its own
request to remove the pending row, which is why it was stopped and the
rows for slack and clocks were taken out.

Own checks and views
--------------------

``make signoff`` then ran the project's own checks on the final layout.
Scan shift passed through all eight chains (256 bits each, none wrong), the
four-state simulation found none of 1,015 samples of the control outputs
unknown after the resets, and the phase-generator loop of lane 0 has
+2.825 ns on the routed database at the slow corner (``freq_q[16]`` to
``phase_q[23]``). The clock-slew script failed::

  677:setup and clock-slew misses that remain are all on that read and on the
  clock-slew: doc/plan.rst names a clock slew, which no check here measures

No SDC sets a clock-path limit, and the script fails wherever the plan
names a clock slew. The plan's wording came in with run 018's record, and
the plan now also gives the clock-pin limit that sign-off's ``clocks``
check measures. The miss stays until an SDC limit gives the script
something to measure. ``make`` stopped the checks there, so the TopMetal2
check was run on its own afterwards in the same build (``make topmetal2``:
no shape on TopMetal2). ``make views`` wrote the hand-off views, and
``views-check`` found all 213 ports on their edges. The sign-off figures
went to ``runs/signoff.csv``. The verdict is not a pass, so ``make
signoff`` ends with a failure, as it should.

Before and after
----------------

.. list-table:: Sign-off figures, runs 018 and 019
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - setup, slow corner
     - -0.924 ns on 13 endpoints (TNS -2.72 ns)
     - +0.042 ns (TNS 0)
   * - hold, worst corner
     - +0.019 ns (fast, shift mode)
     - +0.003 ns (fast, shift mode)
   * - clock pins over 150 ps, typical corner
     - 14 (worst 703 ps)
     - 0 (worst 102 ps)
   * - pins over the slew or capacitance limit
     - 0
     - 0
   * - power on the workload
     - 78.31 mW
     - 68.18 mW
   * - design area without fill
     - 1,931,912 um2
     - 1,895,359 um2
   * - IR drop, VDD
     - 0.09%
     - 0.084%

Weaknesses
----------

* Setup is met by 42 ps, and only with useful skew: five accumulator
  registers of the gatherer get their clocks 1 to 3 buffers late. Their
  outputs keep 3.3 ns or more of slack.
* Removal in shift mode at the fast corner is met by 3 ps, from ``rst_n``
  to the core reset synchronizer. In run 018 a delay cell sat on that path
  (+0.063 ns); in this run the tree stage's shift repair put none there,
  and the ECO stage times the functional constraints only.
* The gatherer's rows are still 89 to 98% full after the clock tree, and
  the first ECO round moved its sized cells 29 um on average and 148 um at
  most.
