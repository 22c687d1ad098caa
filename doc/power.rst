Mammoth-NPRACH power
====================

The detector spends most of its power on clocks. On run 038's final layout
at the typical corner (1.2 V, 25 C) it draws 54.4 mW while it waits with
nothing to do, 77.0 mW on the testbench's workload, and 54.9 mW on average
in the field, where one repetition of 1,920 beats and one update arrive
every 5.333 ms. Of the idle figure, 29.8 mW is the clock network and
24.6 mW the internal power of registers on the free clock, which is
almost all clock-pin power. Beats at the field's rate add next to nothing
(0.2 nJ a beat), and an update costs about 2 to 5 uJ, so the average stays
within 0.5 mW of idle.

Release 1.2 takes most registers off the free clock (Design plan, Load-enable
gating) and moves the balancing pads behind the gates. On the gated trial's
global routes it draws 17.6 mW at idle, 51.1 mW on the workload and 18.3 mW
on average in the field, against 55.2, 78.7 and 55.7 mW for release 1.1 on
its own global routes (Release 1.2 at global route, below), and on the
final layout of its second release run (flow run 045) 17.35 mW at idle,
49.90 mW on the workload and 18.05 mW in the field (flow run 042, the
first: 17.36, 49.90 and 18.06 mW).

Where the power goes
--------------------

Every figure is internal plus switching power in mW, with leakage on a line
of its own. The clock network's lines hold the power of its buffers, pads,
dummy loads and gates. The switching power that the clock nets spend on
register and SRAM clock pins is taken out of each driving buffer's line, in
proportion to those pins' share of the net's capacitance, and shown on its
own line. A balancing pad counts ahead of its tap or gate, where it toggles
on every edge, or behind a gate, where it toggles only while the gate is
open. Release 1.1 has all of its pads ahead.

.. list-table:: Power by part, run 038, typical corner (mW)
   :header-rows: 1

   * - part
     - idle
     - beats
     - workload
   * - clock trunk, with the repair buffers in the pad chains
     - 0.651
     - 0.651
     - 0.651
   * - region taps and their trees (gather, history, lane, ports, report)
     - 17.522
     - 17.522
     - 17.522
   * - gatherer's gate tap tree
     - 0.911
     - 0.911
     - 0.911
   * - clock gates (99)
     - 0.210
     - 0.210
     - 0.215
   * - trees under the gates (``u_xform``, ``gen_lane[0]``, ``u_est``, ``u_gather``)
     - 0.000
     - 0.001
     - 4.371
   * - pads ahead of taps and gates (217 ``buf_16``)
     - 5.198
     - 5.198
     - 5.198
   * - dummy loads (961)
     - 2.362
     - 2.362
     - 2.885
   * - SRAM clock buffers, ``cfg_clk`` tree
     - 0.310
     - 0.310
     - 0.310
   * - clock nets on register clock pins
     - 2.611
     - 2.611
     - 3.305
   * - clock nets on SRAM clock pins
     - 0.005
     - 0.005
     - 0.005
   * - **clock network**
     - **29.779**
     - **29.780**
     - **35.372**
   * - registers' internal power, free clock
     - 24.630
     - 24.055
     - 22.212
   * - registers' internal power, under a clock gate
     - 0.000
     - 0.027
     - 8.615
   * - register outputs
     - 0.002
     - 0.004
     - 0.786
   * - data logic
     - 0.002
     - 0.028
     - 6.577
   * - hold cells
     - 0.000
     - 0.000
     - 0.017
   * - SRAMs
     - 0.000
     - 0.002
     - 3.421
   * - leakage
     - 0.022
     - 0.022
     - 0.023
   * - **total**
     - **54.434**
     - **53.917**
     - **77.022**

In the workload the transform is the largest user: its registers take
7.6 mW, its logic 4.3 mW, its gated tree 3.9 mW and its SRAM 3.3 mW. The
free-running units cost the same at idle as in the workload, because their
clock pins toggle every cycle whatever they hold. At idle these are the
sequencer (6.2 mW of register power), the gatherer's registers outside the
entry banks (5.3 mW), the peak finder (3.6 mW), the registers (1.7 mW) and
the report path (1.6 mW). Gating them, and the 217 balancing pads that
sit on the free clock, is where idle power could be saved, and release 1.2
does both. The full tables, with every tap, gate tap, gated unit, register
unit on the free clock and under a gate, logic unit and SRAM on a line of
its own, are in ``build/power/`` after ``make power-breakdown``.

Release 1.2 at global route
---------------------------

Release 1.2's second release run, flow run 045, reads 49.90 mW on the
workload (clock network 19.52 mW), 17.35 mW at idle and 18.05 mW in the
field on its final layout, against 77.02, 54.43 and 54.92 mW for run 038;
sign-off's own figure for the workload is 49.37 mW. Every part is within
0.01 mW of the first release run's (flow run 042: 49.90, 17.36 and
18.06 mW; sign-off 49.36 mW). Both records in ``runs/`` have the table by
part. Before those runs the two releases were compared at global route, on
the databases that the global-route stage writes (the gated trial is flow
run 041), with release 1.1's final figures beside them to show how far the
estimate lies from the final extraction. The gated trial has the plan's
129 gates, the gate taps by region and the pads behind the gates. Both
netlists pass the locked bench's workload (BENCH PASS) and the whole idle
and beats stimulus with the register reads after each window.

.. list-table:: Power by part, typical corner (mW)
   :header-rows: 1

   * - part
     - 1.1, global route, workload
     - 1.2 trial, global route, workload
     - 1.1 final, workload
     - 1.1, global route, idle
     - 1.2 trial, global route, idle
     - 1.1 final, idle
   * - clock trunk
     - 0.679
     - 0.653
     - 0.651
     - 0.679
     - 0.653
     - 0.651
   * - region taps and their trees
     - 18.188
     - 5.120
     - 17.522
     - 18.188
     - 5.120
     - 17.522
   * - gate taps and their fanout buffers
     - 0.906
     - 1.332
     - 0.911
     - 0.906
     - 1.332
     - 0.911
   * - pads ahead of taps and gates (1.1: 217, 1.2: 89)
     - 5.241
     - 2.369
     - 5.198
     - 5.241
     - 2.369
     - 5.198
   * - SRAM clock buffers and feed pads
     - 0.131
     - 0.158
     - 0.131
     - 0.131
     - 0.158
     - 0.131
   * - clock gates (1.1: 99, 1.2: 129)
     - 0.215
     - 0.283
     - 0.215
     - 0.210
     - 0.270
     - 0.210
   * - pads behind gates (1.2: 228)
     - none
     - 0.034
     - none
     - none
     - 0.000
     - none
   * - trees under the gates
     - 4.633
     - 8.020
     - 4.371
     - 0.000
     - 0.000
     - 0.000
   * - dummy loads
     - 2.885
     - none
     - 2.885
     - 2.362
     - none
     - 2.362
   * - ``cfg_clk`` tree
     - 0.186
     - 0.184
     - 0.179
     - 0.186
     - 0.184
     - 0.179
   * - clock nets on register and SRAM clock pins
     - 3.310
     - 1.895
     - 3.310
     - 2.615
     - 0.723
     - 2.615
   * - **clock network**
     - **36.372**
     - **20.048**
     - **35.372**
     - **30.517**
     - **10.810**
     - **29.779**
   * - registers on the free clock (1.1: 4,132, 1.2: 1,180)
     - 22.198
     - 6.413
     - 22.212
     - 24.614
     - 6.786
     - 24.630
   * - registers under a clock gate (1.1: 6,069, 1.2: 9,026)
     - 8.610
     - 13.101
     - 8.615
     - 0.000
     - 0.003
     - 0.000
   * - register outputs
     - 0.916
     - 0.900
     - 0.786
     - 0.002
     - 0.002
     - 0.002
   * - data logic
     - 7.104
     - 7.153
     - 6.577
     - 0.002
     - 0.002
     - 0.002
   * - hold cells
     - 0.017
     - 0.021
     - 0.017
     - 0.000
     - 0.000
     - 0.000
   * - SRAMs
     - 3.421
     - 3.421
     - 3.421
     - 0.000
     - 0.000
     - 0.000
   * - leakage
     - 0.022
     - 0.022
     - 0.023
     - 0.022
     - 0.022
     - 0.022
   * - **total**
     - **78.661**
     - **51.080**
     - **77.022**
     - **55.157**
     - **17.624**
     - **54.434**

.. list-table:: Totals and the field's average, typical corner (mW)
   :header-rows: 1

   * - figure
     - 1.1, global route
     - 1.2 trial, global route
     - 1.1 final
   * - clock network, workload
     - 36.372
     - 20.048
     - 35.372
   * - total, workload
     - 78.661
     - 51.080
     - 77.022
   * - total, idle
     - 55.157
     - 17.624
     - 54.434
   * - field average (beat energy from two rates)
     - 55.662
     - 18.342
     - 54.919
   * - clock network, as sign-off counts it
     - 36.376
     - 20.052
     - 35.376
   * - sequential
     - 31.732
     - 20.421
     - 31.620
   * - combinational
     - 7.132
     - 7.186
     - 6.606
   * - macros
     - 3.422
     - 3.422
     - 3.422

For release 1.1 the global-route estimate reads 2.1% more than the final
database on the workload and 1.3% more at idle. The clock network is 2.8%
higher and the data logic 8%, which is the estimate's extra wire on
detoured nets. Register internal power and the SRAMs agree within 0.1%,
because they depend on the activity and not on the wires. We therefore
expect release 1.2's final figures about 1 to 3% below its global-route
ones.

The gating takes 37.5 mW off the idle power. The free-running registers
give 17.8 mW of it, since 2,957 more registers now sit behind gates. The
region taps' trees shrink from 938 to 254 cells and from 18.2 to 5.1 mW,
because they now reach only the 1,180 registers left on the free clock.
The dummy loads (2.4 mW), the pads that stood ahead of the gates (2.9 mW)
and the clock-pin switching of the newly gated registers (1.9 mW) go as
well. At idle the largest users left are the free registers of the
sequencer, gatherer and transform (1.4, 1.2 and 0.9 mW), the register
port's ``cfg_clk`` registers (0.7 mW), the five region taps (5.1 mW), the
gate taps (1.3 mW) and the 89 pads ahead of the taps (2.4 mW). On the workload the gated registers and
trees cost more than in release 1.1 (13.1 against 8.6 mW and 8.0 against
4.6 mW), because they now take in the gatherer's pipeline and the peak
detector, which load on every beat of the workload. The 228 pads behind
the gates cost 0.03 mW there.

The trial's tree has two ``buf_16`` whose outputs have no load.
``max_length33036`` hangs on ``clk_pad_34_net`` ahead of the history tap,
and ``max_length33034`` is driven alone by ``wire33035`` on the same net.
The three buffers come from the tree stage and cost 0.07 mW on the free
clock. The classification lists such buffers and counts them with their
part (here the trunk).

The field's average
-------------------

A repetition is 4 symbol groups of 5 symbols, 20 symbols of 266.67 us, so
5.333 ms with 1,920 beats and one update. We take

``P_field = P_idle + (E_gather + E_update) / T_repetition``

with ``E_gather`` = 1,920 times the energy of a beat above idle, and
``E_update`` the energy of one of the workload's 12 updates above idle and
above its beats.

.. list-table:: Field average, run 038 final
   :header-rows: 1

   * - figure
     - beat energy from the idle run
     - beat energy from two beat rates
   * - energy of a beat
     - -1.437 nJ
     - 0.169 nJ
   * - ``E_gather``
     - -2.759 uJ
     - 0.325 uJ
   * - ``E_update``
     - 5.359 uJ
     - 2.262 uJ
   * - ``P_field``
     - 54.922 mW
     - 54.919 mW

The beats run comes out 0.52 mW below the idle run, which makes the first
column's beat energy negative. The flops' clock-pin energy in the Liberty is
given for the states where ``D`` equals ``Q``, and OpenSTA weighs those
states with the product of the two pins' duties as if they were
independent. A register that holds a one half of the time is then charged
about half its clock energy, while after reset, at idle, every register
holds a constant and is charged all of it. The second column takes the
beat energy from the beats run and a second run of the same group at half
the rate (``beats_half``), whose registers pass through the same states,
so the state term cancels. ``P_field`` barely moves between the two
columns because the workload has 1,928 beats an update, almost exactly a
repetition's 1,920. The same effect charges the workload's free-running
registers about 2 mW less than at idle, so ``E_update`` is low by roughly
0.2 uJ in both columns.

How it is measured
------------------

``make power-breakdown`` runs the whole chain on ``POWER_DB``,
``POWER_SPEF`` and ``POWER_NETLIST`` (the final database, its typical
extraction and its netlist by default) into ``POWER_OUT`` (``build/power``).
On run 038 it took 9 min 40 s with 4 threads.

#. The netlist is simulated by Verilator 5.046 with cell models that
   Yosys builds from the Liberty, the kit's SRAM models and
   ``scripts/clock_gate_model.v``. The locked testbench's ``workload`` run
   (192,621 ``clk`` cycles, 1.375 ms) cannot be built with tracing, since
   Verilator then stops with an internal error, so it runs on the netlist
   without tracing and records the design's inputs. ``tb/nprach_replay_tb.sv``
   plays them back into the same netlist with SAIF tracing, from time 0 to
   the bench's ``$finish``. Both runs log the outputs at every falling clock
   edge, and the two logs must be equal.
#. ``tb/nprach_idle_tb.sv`` gives the idle and beats runs (below). Each
   window is recorded twice from time 0, stopped at its start and at its end,
   and ``scripts/saif_window.py`` takes the difference, because Verilator's
   SAIF always counts from time 0. The same stimulus also runs whole on the
   netlist and on the RTL, with register reads after each window, and must
   end in BENCH PASS.
#. ``scripts/power_classify.tcl`` walks both clocks from their ports through
   buffers and gates to every register and SRAM clock pin, and names the
   part of each instance from its structure and the flow's names: trunk,
   region taps (``clk_tap_<region>``) and gate taps (``clk_tap_gates_<region>``
   with their ``clk_gates_<region>_*`` fanout), pads ahead of a tap or gate
   and pads behind a gate (``clk_pad_*``, by where the walk meets them), SRAM
   clock buffers and their feed pads (``sram_pad_*``), clock gates, the trees
   below the gates by unit, and dummy loads. An instance on a clock net that
   fits no class stops the run. A buffer whose output has no load is listed
   and stays in its part.
#. ``scripts/saif_pins.py`` gives every pin of a net its net's record, since
   OpenSTA annotates pins only and Verilator keeps no scope for most cells.
   ``scripts/power_instances.tcl`` reads the typical Liberty files, the
   database, the SPEF, the functional constraints with propagated clocks and
   that SAIF, fails if more than 5% of the signal pins lack an annotation
   (run 038: 961 of 273,906, the unconnected outputs of the dummy loads),
   and writes the power of every leaf instance.
#. ``scripts/power_breakdown.py`` adds the instances up by part into a text
   table and a CSV, with the number of cells on each line, and fails unless
   the lines add up to the instances' sum within 0.01 mW. Registers are
   counted by unit, once for those on the free clock and once for those
   under a gate. Logic cells are named by the synthesis without their
   unit, so each takes the unit that most of its fanout reaches (registers,
   SRAMs and clock gates count for their unit). Repair buffers take the unit
   of their driver, past other repair buffers.

.. list-table:: Idle and beats stimulus
   :header-rows: 1

   * - run
     - stimulus
     - window
   * - ``idle``
     - both resets, the workload's three register writes (``CELL_ID``
       0xD3, ``THRESHOLD`` 0x14, ``LOOP`` 0x10602) with reads of them, ID,
       ``STATUS`` and ``UPDATE_COUNT``, 200 quiet cycles
     - 4,000 ``clk`` cycles with no beat and no register access;
       ``tone_ready`` must stay high, ``report_valid`` low, ``report_data``
       and ``cfg_ack`` still; afterwards ``STATUS`` and ``UPDATE_COUNT``
       read 0
   * - ``beats``
     - as idle, plus one untagged beat before the window, since the
       gatherer opens an occasion on a tagged beat after an untagged one
     - one symbol group, 480 beats, one every 389 cycles (a symbol every
       266.7 us), the first symbol's 96 beats tagged; 186,720 cycles;
       every beat taken at once, no report; afterwards ``STATUS`` reads
       0x4 (in an occasion, no error, no repetition) and no update
   * - ``beats_half``
     - as beats
     - the same group at one beat every 778 cycles

Databases before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``POWER_SPEF`` empty, ``make power-breakdown`` runs on a database
before detailed routing, such as ``5_1_grt.odb``. The netlist is then
written from the database by ``scripts/power_netlist.tcl``, as the final
stage writes its own (without power pins or fill cells), and every timing
session estimates the parasitics from the database's global routes with the
flow's layer values (``flow/estimate_rc.tcl``), unscaled, since the typical
extraction is not scaled either. The global-route stage stores its guides in
the database, and these give back the stage's own estimate. On both
databases above, the slow-corner setup and hold slacks came out exactly as
in the stage's timing report (run 038 -0.029 and -0.083 ns, trial +0.011 and
-0.042 ns). The guide file read with ``read_guides`` loses wire instead (run
038 -0.454 and -0.551 ns, trial -0.098 and -0.337 ns), and OpenROAD warns
that it does not support estimation from guide files (GRT-0008). A database
without guides on every net therefore stops the run, and ``POWER_GUIDE``
reads a guide file only for a database that was written without them. With
the guide files the workload came out at 76.71 mW for release 1.1 and 49.11
mW for the trial, 2.5% and 3.9% below the figures above. On the gated trial
the whole chain took 8 min 32 s with 4 threads.

.. code-block:: sh

   make power-breakdown POWER_DB=build/flow/results/5_1_grt.odb POWER_SPEF= POWER_OUT=build/power_grt
   make power-compare POWER_OUT=build/power_compare \
     POWER_COMPARE="1.1-GRT=build/power_r038_grt 1.2-GRT=build/power_grt 1.1-final=build/power"

``make power-compare`` sets the workload and idle tables of several
output folders side by side, with their totals and field averages, in
``compare.txt``.

``make power-breakdown-bad`` shows each check failing on a spoiled input: a
database with one of the lane tap's tree buffers renamed
(``tests/cases/power_classify_bad.tcl``), a workload TSV without
``clk_trunk_0``, a pin SAIF without one instance in eight and a table CSV
without its total line (``tests/cases/power_bad.py``), an RTL whose
``tone_ready`` toggles in the idle window (``tests/cases/idle_bad.patch``),
a netlist whose ``cfg_rdata[0]`` has lost its driver, so that the idle
stimulus reads a wrong ID, and, on a global-route database, the database
with the lane tap's net stripped of its guides
(``tests/cases/power_guides_bad.tcl``). It ran on the final database of run
038 and on both global-route databases above.

Against sign-off
----------------

.. list-table:: Workload, run 038, typical corner (mW)
   :header-rows: 1

   * - group
     - sign-off
     - ours
   * - internal
     - 59.04
     - 59.04
   * - switching
     - 17.12
     - 17.95
   * - leakage
     - 0.023
     - 0.023
   * - clock network
     - 34.80
     - 35.38
   * - sequential
     - 31.60
     - 31.62
   * - combinational
     - 6.35
     - 6.61
   * - macros
     - 3.43
     - 3.42
   * - total
     - 76.18
     - 77.02

The total is 1.1% and the clock network 1.6% above sign-off. Internal power
agrees to 0.01 mW, so the activity is the same, and the whole difference is
switching power, 4.9% more, on the clock and logic nets. Switching power
depends on the net capacitance alone, and we read the flow's final
extraction, where sign-off extracts on its own.

Limits
------

- The simulation has no delays, so glitches are not counted.
- The flops' clock energy depends on their state as OpenSTA evaluates it
  (The field's average, above), which also lowers the workload's register
  figures by about 2 mW against idle.
- The idle stimulus holds the register port's bus still, where the locked
  bench drives random values onto it between its accesses; those toggles
  count into the workload and so into ``E_update``.
- Only the typical corner and the functional mode are measured.
- The unit of a logic cell comes from its fanout, a choice that places
  shared logic in the unit that reads most of it.
- The global-route figures rest on the flow's estimate, which read 2.1%
  above the final extraction on release 1.1. The trial is a global-route
  database of the gated design and not a release layout.
