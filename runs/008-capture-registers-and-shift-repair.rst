Run 008: capture registers at the SRAM pins and shift-mode repair
=================================================================

Run 006 failed sign-off on 154 SRAM ``A_DOUT`` pins over 64 fF and on hold
and removal in shift mode. This run takes the RTL of ``b9c40cd`` through
placement, the clock tree and global routing with two changes of the flow
(``c901fba``).

Capture registers
-----------------

Each ``A_DOUT`` bit feeds one capture register through the mux of its read
enable. Timing-driven placement had pulled those cells towards the logic they
feed, up to 1 mm from the pin. ``flow/sram_capture.tcl`` now puts each mux and
register just outside the halo, facing its pin, and holds them there while
the placer spreads the rest. Legal placement then moves them by a few
microns.

.. list-table:: SRAM read nets after the clock tree
   :header-rows: 1

   * - run
     - nets
     - mean length (um)
     - longest (um)
   * - 006
     - 368
     - not measured
     - about 1,000 (243 fF at sign-off)
   * - 008
     - 368
     - 45
     - 59

Shift mode
----------

The functional constraints drop hold from ``scan_in`` and from the reset
ports, so the tree stage never repaired them. ``flow/shift_repair.tcl`` now
reads the shift-mode constraints on the built tree, in a session of its own,
and repairs hold and removal there::

  0 | ... |  -0.635 |  -3.058 | u_core_reset.u_sync.stage[1]$_DFF_PN0_/RESET_B
  final | ... |   0.050 |   0.000 | u_gather.gen_antenna[0].gen_bin[33].entry_q[8]$_DFF_P_/SCD
  [INFO RSZ-0032] Inserted 61 hold buffers.

Results
-------

.. list-table:: Run 008, slow corner unless marked
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - detailed placement, ideal clocks
     - +0.649
     - not read
   * - clock tree, after repair
     - -0.066
     - -0.017 (fast)
   * - global route, before repair
     - -0.505
     - -0.114
   * - global route, after repair
     - -0.249
     - -0.007

Global routing ended without overflow (Metal2 61.2%, Metal3 55.1%, Metal4
30.1%, Metal5 26.8%, 6.71 m of wire). Hold repair added 1,232 cells, 78 of
them at the SRAM pin rows, and the SRAM clocks led their input registers by
0.59 to 0.98 ns.

Two faults showed up in the reports, and the run went no further:

* The worst path at global route (-0.457 ns) ended at the lane's clock gate.
  The tree builder had moved the gate 870 um west, to its registers, and a
  ``nand3_1`` drove the enable over that distance with 3.0 ns of slew. Timing
  repair leaves a gate's enable alone.
* The tree builder hangs some registers directly on upper tree nets. On those
  nets the estimated clock slew reached 0.52 ns at the slow corner
  (``u_seq.xf_drift[17]``), where sign-off allows 150 ps at the typical corner.

Both are fixed in the tree stage of run 009.

No picture of this run was kept: its build folder was reused by run 009
before one was copied out.
