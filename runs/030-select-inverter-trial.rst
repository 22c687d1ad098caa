Run 030: gatherer select registers and their inverters at their loads (trial, stopped)
======================================================================================

Run 029 moved the gatherer's select registers to the median of their loads
and left the inverters of the selects at the decode. This trial
(``69757e4``, ``make signoff NUM_CORES=7`` in a clean clone) moved each
select register to the median of the AND terms that it reaches, through
buffers and inverters, and each of its 90 inverters to the median of the
terms behind it, and removed the placer's 644 buffers in those nets::

  global_place: 96 gatherer select registers moved to the median of their AND terms, 512 um on average, 90 inverters with them, 644 buffers removed

At placement the gatherer's worst path improved a little; global routing
then failed:

.. list-table:: Run 028 against run 030
   :header-rows: 1

   * - figure
     - run 028
     - run 030
   * - placement, worst path of the gatherer
     - +0.666 ns, ``select_1[69]`` to ``acc_i_2[11]``
     - +0.748 ns, ``select_1[45]`` to ``acc_i_2[11]``, 330 um apart,
       2,023 um of wire
   * - placement, HPWL after legalization
     - 3,599,402 um
     - 3,665,733 um
   * - clock tree stage, setup at the slow corner
     - +0.185 ns
     - +0.001 ns
   * - first global route: wirelength, setup
     - 6,195,866 um, -0.142 ns
     - 6,989,997 um, -0.993 ns
   * - global route after repair
     - no overflow, 6,198,710 um, +0.005 ns
     - 315 overflows, 7,787,988 um (GRT-0116)

The overflows lie in the gatherer's read, between x = 1,267 and 1,915 um
and y = 316 and 525 um, on nets of the read and on the entries' clock
nets. That is where the read already crowds the corridor (the reason for
the routability mode of global placement), and the moved registers,
inverters and the buffer trees that the placement stage built from their
new places added to it. Even at placement the worst read still ran 2 mm of
wire, because every select has 38 bit slices across about 1.5 mm to reach
and the fanout limit of 8 gives each select three levels of buffers. A
placement step cannot shorten that; splitting the read over two cycles
(design plan, RTL freeze) or a select register per group of bit slices can.
The step was reverted (``4af6894``).
