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

Where the power goes
--------------------

Every figure is internal plus switching power in mW, with leakage on a line
of its own. The clock network's lines hold the power of its buffers, pads,
dummy loads and gates. The switching power that the clock nets spend on
register and SRAM clock pins is taken out of each driving buffer's line, in
proportion to those pins' share of the net's capacitance, and shown on its
own line.

.. list-table:: Power by part, run 038, typical corner (mW)
   :header-rows: 1

   * - part
     - idle
     - beats
     - workload
   * - clock trunk
     - 0.433
     - 0.433
     - 0.433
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
   * - balancing pads (217 ``buf_16``)
     - 5.416
     - 5.416
     - 5.416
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
sit on the free clock, is where idle power could be saved. The full tables,
with every tap, gated unit, register unit, logic unit and SRAM on a line
of its own, are in ``build/power/`` after ``make power-breakdown``.

The field's average
-------------------

A repetition is 4 symbol groups of 5 symbols, 20 symbols of 266.67 us, so
5.333 ms with 1,920 beats and one update. We take

``P_field = P_idle + (E_gather + E_update) / T_repetition``

with ``E_gather`` = 1,920 times the energy of a beat above idle, and
``E_update`` the energy of one of the workload's 12 updates above idle and
above its beats.

.. list-table:: Field average, run 038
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

#. The final netlist is simulated by Verilator 5.046 with cell models that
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
   RTL, with register reads after each window.
#. ``scripts/power_classify.tcl`` walks both clocks from their ports through
   buffers and gates to every register and SRAM clock pin, and names the
   part of each instance from its structure and the flow's names. An
   instance on a clock net that fits no class stops the run.
#. ``scripts/saif_pins.py`` gives every pin of a net its net's record, since
   OpenSTA annotates pins only and Verilator keeps no scope for most cells.
   ``scripts/power_instances.tcl`` reads the typical Liberty files, the
   database, the SPEF, the functional constraints with propagated clocks and
   that SAIF, fails if more than 5% of the signal pins lack an annotation
   (run 038: 961 of 273,906, the unconnected outputs of the dummy loads),
   and writes the power of every leaf instance.
#. ``scripts/power_breakdown.py`` adds the instances up by part into a text
   table and a CSV, and fails unless the lines add up to the instances'
   sum within 0.01 mW. Logic cells are named by the synthesis without their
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

``make power-breakdown-bad`` shows each check failing on a spoiled input:
a database with one of the lane tap's tree buffers renamed
(``tests/cases/power_classify_bad.tcl``), a workload TSV without
``clk_trunk_0`` and a pin SAIF without one instance in eight
(``tests/cases/power_bad.py``), and an RTL whose ``tone_ready`` toggles in
the idle window (``tests/cases/idle_bad.patch``).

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
