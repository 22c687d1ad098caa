Run 029: gatherer select registers at their loads (trial, stopped)
==================================================================

Run 028's worst path after routing, before the ECO stage, was an
accumulator read of the gatherer at -0.782 ns, from ``select_1[69]`` to
``acc_i_2[11]``. Each of the 96 one-hot select registers feeds the AND terms
of its entry in all 38 bit slices of the read, and the slices lie across
about 1.5 mm. Run 028's placement put all 96 registers beside the decode
that loads them, at about x = 2,100 um, 540 um on average from the middle
of their loads, while their own input paths had 2.9 ns and more to spare.

This trial (``1d3f208``, ``make signoff NUM_CORES=7`` in a clean clone)
moved each select register to the median of its loads after global
placement and removed the placer's 558 buffers in the select nets. It was
judged at placement and stopped in the clock-tree stage:

.. list-table:: Placement, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - run 028
     - run 029
   * - worst path of the gatherer
     - +0.666 ns, ``select_1[69]`` to ``acc_i_2[11]``, 992 um apart,
       2,212 um of wire
     - +0.466 ns, ``select_1[13]`` to ``acc_i_2[14]``, 318 um apart,
       2,414 um of wire
   * - paths under 1.5 ns from ``head_data`` (into the select registers)
     - 6
     - 16
   * - paths under 1.5 ns of every other unit
     - as run 029
     - as run 028, path for path

The worst path shows why: it leaves ``select_1[13]`` at its new place, goes
to an inverter of the select that stayed at the decode (x = 2,062 um) and
comes back to the bit slice at x = 1,422 um. Half of each select's terms
hang on such an inverter. The step was reverted (``b04b124``); run 030
tried it again with the inverters moved too.
