Run 021: SRAM clock leads near 0.75 ns, and a port budget that the ECO stage misread
====================================================================================

Run 020 left two SRAM clocks leading their input registers by less than the
tree stage's aim of 0.6 ns (``gen_hist[3]`` 0.567 ns, ``u_corr``
0.587 ns), where the plan asks for about 0.75 ns. This run narrowed the
window of the SRAM taps and ran ``make signoff`` from an empty build folder.
Sign-off's slack check then failed on the report input, which the ECO stage
had seen as met. The run was stopped during DRC, and the cause was fixed
for run 022.

Where the leads went
--------------------

The tree stage walks each SRAM's tap up or down the chain of tree nets
above the register nearest its clock pin until the lead is in the window.
Two things kept leads out of it in run 020:

* Legalization after the taps are set moves the SRAM buffers and the wire
  cuts ahead of them. In the trials below this moved leads by up to 0.2 ns
  (``gen_hist[1]`` read 0.911 ns after legalization).
* Where the window fell between two neighbouring nets, the tap swung
  between them until the rounds ran out. The transform SRAM went from
  0.671 ns to 0.924 ns and back four times.

The window is now 0.70 to 0.85 ns. A tap that would return to a net already
tried stays on whichever of the two gives the lead nearer the middle, and
the taps are set once more after legalization, which only reconnects the
feeds to neighbouring nets of the same chain.

.. list-table:: Tree stage on run 020's placement
   :header-rows: 1

   * - trial
     - SRAM leads after the tree stage
     - hold cells at the SRAM pin rows
     - setup / hold at global route
   * - run 020
     - 0.567 to 0.757 ns
     - 54
     - +0.110 / +0.018 ns
   * - window 0.68 to 0.85 ns
     - 0.658 to 0.779 ns
     - not recorded
     - not run
   * - the same, and shift-mode hold margin 0.15 ns
     - 0.685 to 0.863 ns
     - not recorded
     - -0.141 / -0.148 ns
   * - window 0.70 to 0.85 ns, taps set again after legalization
     - 0.725 to 0.863 ns
     - 12
     - +0.070 / +0.026 ns

A larger hold margin in the shift-mode repair was tried against the thin
removal margin of run 020 (+0.010 ns). It added 3,096 delay cells on the
scan paths (120 with 0.05 ns) and global route lost 0.2 ns of setup, so the
margin stayed at 0.05 ns. The first trial stopped with a Tcl error because
its script was edited while it ran.

The make signoff
----------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran in a clean clone of
``d174e96`` with an empty build folder.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 64
   * - floorplan
     - 6
   * - global placement
     - 140
   * - detailed placement
     - 185
   * - clock tree
     - 286
   * - global route
     - 128
   * - detailed route
     - 1,278
   * - ECO
     - 1,828
   * - final
     - 833

The tree stage gave the trial's leads (``4_cts.clock.rpt``)::

  gen_hist[0].u_hist.u_sram      44 registers  mean 2.725  tap clk_pad_50_net   A_CLK 2.000  lead 0.725
  gen_hist[1].u_hist.u_sram      44 registers  mean 2.778  tap clk_pad_31_net   A_CLK 2.019  lead 0.760
  gen_hist[2].u_hist.u_sram      44 registers  mean 2.751  tap clk_pad_50_net   A_CLK 2.004  lead 0.747
  gen_hist[3].u_hist.u_sram      44 registers  mean 2.736  tap clk_pad_30_net   A_CLK 1.873  lead 0.863
  u_corr.u_sram                  58 registers  mean 2.846  tap clk_pad_16_net   A_CLK 2.047  lead 0.799
  u_xform.u_mem.u_sram           56 registers  mean 2.821  tap clk_trunk_6_net  A_CLK 2.071  lead 0.750

``gen_hist[3]`` sits between 0.655 ns on ``clk_pad_31_net`` and 0.863 ns
on ``clk_pad_30_net`` and takes the second. The tree stage added 426 hold
cells, 12 of them at the SRAM pin rows (run 020: 491 and 54). Global
routing had no overflow (54.1% on Metal2, 48.9% on Metal3), and the router
ended with no violation.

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
     - -0.224 ns on 3 endpoints
     - -0.005 ns on 1
   * - 1 (full)
     - 17 buffers on 16 nets, 3 cells sized up, 65 hold buffers;
       legalization moved cells 89.5 um at most
     - 174
     - -0.094 ns on 1
     - +0.042 ns
   * - 2 (patch)
     - 2 skew buffers on ``u_gather.acc_q_2[17]``, 1 register
       (``u_gather.hist_wdata[55]``, 194 ps) off a tree net
     - 5
     - +0.111 ns
     - +0.042 ns
   * - 3
     - nothing to mend
     -
     -
     -

The full round routed from 29,409 violations to none in five passes, the
patch round from 41 to none in six. The final stage repaired antennas
(27 nets, then 1) and the design area without fill is 1,878,171 um2. The
layout is ``021-make-signoff.png`` and the congestion map
``021-congestion.png``.

Sign-off's slack check
----------------------

::

  FAIL  slack        41 of 42 items passed, 188 s
        fail setup/func/slow_1p08V_125C: -0.040822 ns (at least 0), report_ready to u_report.report_data[15]$_DFFE_PP_/D; 6 of 20403 endpoints miss, by 0.1321 ns in all

Every other check up to then passed, apart from the mutants (25 of 30, the
same five survivors as run 020). Hold was met at every corner in both modes
(+0.041 ns at the fast corner on a gatherer entry, +0.062 ns for removal
in shift mode). The run was stopped during DRC, since the layout was to
change.

The path starts at ``report_ready`` with its 3.2 ns input delay, referred
to the clock pin of ``u_gather.select_1[37]`` (3.005 ns), passes a hold
delay cell (0.627 ns) and an ``o21ai_1`` that drives eight loads with
0.76 ns of slew, and ends at ``u_report.report_data[15]``. The ECO stage
had read this path at +0.107 ns. Both numbers hold on the same final
database and parasitics; what differs is the reference register.

The constraints refer every input and output delay to the register whose
clock arrival is nearest the mean, and that register is chosen when the
constraints are read. The ECO stage read them before its first extraction,
so with no wire parasitics it chose ``u_gather.select_1[49]``, 0.15 ns
earlier once the wires are in. Read on the final database, first the
constraints and then the parasitics gives +0.107 ns; the other way round
gives -0.044 ns on ``select_1[37]``, as sign-off reports. Runs 019 and 020
had the same fault with no path near the limit.

The ECO stage now reads the constraints once the routed design is
extracted, and the timing views read the parasitics first as well
(``02d1922``). Run 022 takes this build folder on from there.
