Mammoth-NPRACH integration
==========================

Mammoth-NPRACH is the NPRACH preamble detector of the NB-IoT base-station
baseband, hardened flat on IHP SG13G2 with a 140 MHz core clock and six SRAM
macros. The baseband ASIC holds two instances, one per track sector. Every
figure here names the flow run it comes from, flow run 038, the release
run of release 1.1 (commit ``ab81f16``). Port and register behaviour
is in the interface document (Mammoth-NPRACH interface).

Outline and orientation
-----------------------

The block is a 4:1 rectangle, frozen with the RTL.

.. list-table:: Outline (flow run 038)
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - note
   * - die
     - 3528.00
     - 880.74
     - 3,107,251 um2, origin at the south-west corner
   * - core
     - 3512.64
     - 865.62
     - starts 7.68 um inside the west and east edges and 7.56 um inside
       the north and south edges

The block may be placed in R0, MX, MY or R180 (N, FS, FN and S in DEF). It
must not be turned by 90 degrees. Its supply straps on TopMetal1 run
north-south and are reached only from east-west TopMetal2 straps of the chip
grid, which a turned block would have running beside them instead of across
them. Note that MX swaps the tone and report edges and that MY puts the
west pins on the east edge. The abstract declares ``SYMMETRY X Y``, so a
placer may flip the block either way but never turns it.

Pins
----

Every signal pin sits on the die edge. The positions below are pin centres
along the edge in R0, with x counted from the west edge and y from the south
edge. The exact shapes are in the abstract.

.. list-table:: Pin map by edge (flow run 038)
   :header-rows: 1

   * - edge
     - ports
     - layer, pin size (um)
     - position (um)
   * - west
     - ``clk``
     - Metal3, 0.6 x 0.3
     - y = 440.58, the middle of the edge
   * - west
     - ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``
       and the register port (``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``,
       ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``), interleaved
     - Metal3, 0.72 x 0.2
     - y = 255.78 to 438.48 on a 2.1 um grid (``cfg_clk`` at 335.58,
       ``rst_n`` at 350.28, ``cfg_rst_n`` at 385.98)
   * - west
     - ``scan_out[7:0]``
     - Metal3, 0.72 x 0.2
     - y = 789.18 to 803.88
   * - west
     - ``scan_in[7:0]``
     - Metal3, 0.72 x 0.2
     - y = 843.78 to 858.48
   * - south
     - ``tone_valid``, ``tone_ready``, ``tone_data[39:0]``
     - Metal2, 0.2 x 0.72
     - x = 2514.24 to 2612.64 on a 2.4 um grid
   * - north
     - ``report_valid``, ``report_ready``, ``report_data[63:0]``
     - Metal2, 0.2 x 0.72
     - x = 2701.44 to 2857.44 on a 2.4 um grid
   * - east
     - none
     -
     -

That makes 213 signal pins, all found on their edges in the abstract and the
slow timing model of flow run 038 by ``make views-check``. The supply pins
are the TopMetal1 straps below. Every output comes straight from a flop. The
functional constraints leave the chip 2.9 ns on each tone port, 3.2 ns on
each report port and 10 ns on each register-port signal, as input and output
delay with a hold of 0, counted from the mean clock arrival at the block's
registers. Inputs are timed as driven by an ``sg13g2_buf_4`` and outputs
with 20 fF of load.

Power grid
----------

Standard cells sit on Metal1 rails, and Metal5 stripes over the SRAMs carry
their supply up. The block's supply pins are its TopMetal1 straps, and
nothing is drawn on TopMetal2.

.. list-table:: TopMetal1 straps (flow run 038)
   :header-rows: 1

   * - net
     - full-height straps
     - centres (um)
     - width, pitch
   * - VSS
     - 47, y = 6.93 to 873.40
     - x = 26.58 + 75.6 k, k = 0 to 46
     - 4.0 um, 75.6 um
   * - VDD
     - 46, y = 7.34 to 873.81
     - x = 64.38 + 75.6 k, k = 0 to 45
     - 4.0 um, 75.6 um

VDD and VSS alternate, 37.8 um apart. Three short straps stand in the
channels between the SRAMs, in two pieces each at the north and south SRAM
rows: VDD at x = 945.38 and 1830.02 um and VSS at x = 1823.18 um. They
are supply pins like the others.

The chip's TopMetal2 grid must cross the block east-west, with VDD and VSS
straps alternating and each net's straps at most 75.6 um apart, and drop a
TopVia2 wherever a TopMetal2 strap crosses a TopMetal1 strap of its own net.
Sign-off's IR run in flow run 038 assumed exactly such a grid. In R0 block
coordinates it fed VSS at y = 26.46 + 75.6 k (k = 0 to 11) and VDD at
y = 64.26 + 75.6 k (k = 0 to 10), with an ideal source at each crossing, 568
VSS and 513 VDD feed points in all (``signoff/nprach.sources.toml``, written by
``scripts/gen_power_sources.py``). A mirrored instance needs the same lines
mirrored. A chip grid with wider spacing was not analysed, and the IR run
must then be repeated with its own feed points.

.. list-table:: Static IR drop on the workload (flow run 038)
   :header-rows: 1

   * - net
     - drop
     - share of the specification's 3% limit
   * - VDD
     - 0.07% (0.88 mV)
     - 2.4%
   * - VSS
     - 0.08% (0.92 mV)
     - 2.6%

The drop was computed at the workload's power of 76.18 mW at the typical
corner (flow run 038). A chip that shares the 3% between its own grid and
the block's can give the block as little as about 3% of it.

Clocks
------

Both clocks enter on the west edge, ``clk`` at y = 440.58 um and ``cfg_clk``
at y = 335.58 um. They are asynchronous to each other. ``clk`` runs at 7.14
ns (140 MHz) and ``cfg_clk`` at 20 ns (50 MHz), and both run at 40 ns in scan
shift. ``clk`` runs east from its pin on a trunk of ``sg13g2_buf_16`` stages
with a tap for each region, and ``cfg_clk`` has a small tree of its own at
the west edge. Every SRAM clock is built about 0.75 ns ahead of the
registers that drive the SRAM's inputs, to meet the SRAM input hold, so the
SRAM pins are the earliest sinks of ``clk``.

The table gives the insertion delay from the clock port to every register
clock pin and SRAM clock pin, and the skew as the latest arrival less the
earliest. The figures are nominal delays at each corner, without the
constraints' 5% derates. They use the same extraction of the final layout as
the hand-off SPEF, one at nominal RC, and the constraints' driving cell
(``sg13g2_buf_4``) at the clock port. ``make clock-report`` measures them.

.. list-table:: Insertion delay and skew, functional mode (flow run 038)
   :header-rows: 1

   * - clock, corner
     - sinks
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ``clk``, slow
     - 10,110 registers
     - 2.545
     - 2.883
     - 3.301
     - 0.756
   * - ``clk``, slow
     - 6 SRAMs
     - 1.859
     - 2.017
     - 2.107
     - 0.248
   * - ``clk``, slow
     - all 10,116
     - 1.859
     - 2.883
     - 3.301
     - 1.442
   * - ``clk``, fast
     - 10,110 registers
     - 1.220
     - 1.358
     - 1.556
     - 0.336
   * - ``clk``, fast
     - 6 SRAMs
     - 0.943
     - 0.968
     - 0.992
     - 0.049
   * - ``clk``, fast
     - all 10,116
     - 0.943
     - 1.357
     - 1.556
     - 0.612
   * - ``cfg_clk``, slow
     - 91 registers
     - 0.430
     - 0.435
     - 0.443
     - 0.012
   * - ``cfg_clk``, fast
     - 91 registers
     - 0.186
     - 0.192
     - 0.201
     - 0.015

The slow corner is 1.08 V and 125 C, the fast one 1.32 V and -40 C (SRAMs
-55 C). In flow run 038 the latest ``clk`` pin (3.301 ns at the slow
corner) is a gatherer entry register that the ECO stage moved onto a clock
buffer of its own for clock-pin slew (``gen_antenna[0].gen_bin[35]``), no
register's clock is delayed for setup, and the earliest SRAM clock is the
transform memory's. Sign-off reads slightly different arrivals, because it
scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
fast one. It gives the mean ``cfg_clk`` arrival at the port registers of
flow run 038 as 0.441 ns slow and 0.190 ns fast.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer on their own clock. The register-port side leaves reset at the
second ``cfg_clk`` edge after ``cfg_rst_n`` rises, and the core side at the
third ``clk`` edge after ``rst_n`` rises (two synchronizer edges and a reset
stage of each unit). Each must stay low for at
least 100 ns (five ``cfg_clk`` periods and fourteen ``clk`` periods), and
both clocks must run during a reset, so that each domain sees the other's
reset through its synchronizer before either side restarts.

.. list-table:: Resets
   :header-rows: 1

   * - port
     - released on
     - minimum low
     - effect
   * - ``rst_n``
     - ``clk``
     - 100 ns
     - clears the detector, the registers, the track valid bits, the report
       FIFO and any update in flight, and returns the port side of the
       register port to idle
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 100 ns
     - returns the port side of the register port to idle with ``cfg_ack``
       low, while the registers and the detector run on

With ``scan_mode`` at 1 the synchronizers are bypassed and the resets come
straight from the ports.

Scan
----

The block has eight scan chains that hold all of its 10,201 flops. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a clock
domain.

.. list-table:: Scan chains (flow run 038)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk``
     - 1,444 or 1,445
   * - 7
     - ``cfg_clk``
     - 91

Shift runs at 25 MHz on both clocks. ``scan_en`` also drives the test enable
of every clock gate, so every gate is open in shift. In flow run 038,
``make scan-sim`` shifted 256 bits through each chain of the final netlist
with none wrong.

.. list-table:: Test settings by mode
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - timed
   * - functional
     - 0
     - 0
     - yes, functional constraints
   * - scan shift
     - 1
     - 1
     - yes, shift constraints at 40 ns
   * - scan capture
     - 1
     - 0
     - no, the project has no capture constraints

SRAM test and delay pins
------------------------

Each of the six SRAMs has its ``A_DLY`` pin tied high by an
``sg13g2_tiehi`` and every ``A_BIST_*`` input tied low by an
``sg13g2_tielo``, inside the block. The BIST port is therefore idle and not
reachable from the chip, and the block has no memory test port. The
floorplan stage stops if any of these ties is missing.

Keep-outs and halos
-------------------

The abstract blocks every layer that the block uses, Metal1 to Metal5 and
TopMetal1, over the whole outline. On each of these layers the obstruction
is cut back around every pin by the layer's spacing for the pin's width
(0.21 um around the Metal2 and Metal3 signal pins, 1.64 um around the
TopMetal1 supply straps). The chip router can then reach each pin from
outside the block, and its wires keep the same distance from the block's
metal as they would in the full layout. No cut layer is blocked, because a
via needs metal on both of its layers and only the pins are left open.
TopMetal2 is left entirely to the chip, and in flow run 038 the GDS has no
shape on it (``make topmetal2``). The project defines no halo outside the
outline.

``write_abstract_lef`` alone blocks each layer only over the extent of the
block's shapes and lays the obstruction over the pins, so
``flow/views_layout.tcl`` redraws the obstruction with
``scripts/abstract_obstruction.py``. The abstract of release 1.0 was written
before that step. Its obstruction stops 7.5 um short of the east edge, from
x = 3520.47 um, covers every pin, and the macro has no ``SYMMETRY``.

Inside the block each SRAM has a 40 um halo with no cells, and the 100 um
channels between neighbouring SRAMs of a row hold a soft placement blockage.
These matter only to the block's own flow.

Views
-----

The views are built from the final database into ``build/views/``. ``make
views`` builds all of them, and ``make signoff`` builds them after the
sign-off run. Each file can also be made alone as its own target.

.. list-table:: Views and their targets
   :header-rows: 1

   * - view
     - file
     - built by
   * - layout
     - ``nprach_top.gds``
     - ``make final``, copied by ``make views``
   * - abstract
     - ``nprach_top.lef``
     - ``make build/views/nprach_top.lef`` (``flow/views_layout.tcl``)
   * - netlists, without and with supplies
     - ``nprach_top.v``, ``nprach_top.pg.v``
     - ``make build/views/nprach_top.v`` (``flow/views_layout.tcl``)
   * - parasitics
     - ``nprach_top.spef`` (nominal), ``nprach_top_slow.spef`` and
       ``nprach_top_fast.spef`` (capacitance scaled by 1.12 and 0.88, as the
       final stage and sign-off read them)
     - ``make build/views/nprach_top.spef`` and so on
       (``flow/views_layout.tcl``)
   * - timing models
     - ``nprach_top_slow.lib``, ``nprach_top_typ.lib``,
       ``nprach_top_fast.lib``
     - ``make build/views/nprach_top_slow.lib`` and so on
       (``flow/views_timing.tcl``)
   * - constraints
     - ``nprach_top_func.sdc``, ``nprach_top_shift.sdc``
     - written by ``flow/views_sdc.tcl`` from the block's constraints on the
       final database, as plain commands that need nothing beyond the
       hand-off set
   * - checks
     -
     - ``make views-check``: every port on its edge in the abstract
       (``views-ports``), the abstract's obstruction and symmetry
       (``views-abstract``), the hand-off set timed alone against the final
       stage (``views-sdc-check``) and the models against the routed block
       (``views-model-check``)

Timing models
-------------

The models are written by OpenSTA's ``write_timing_model`` from the final
database, one corner to a session, in functional mode: the slow model on the
slow SPEF, the typical model on the nominal SPEF and the fast model on the
fast SPEF. Each session reads a copy of the functional constraints without
``set_driving_cell``, because the model would otherwise count the driving
cell of the clock ports into every arc. ``make views-model-check`` reads
each model back and holds every port of the abstract to its direction,
capacitance and the arcs of its clock, and compares the arcs of the tone
inputs, report outputs and register port with the routed block's own timing
at the same corner, within the larger of 2% of the period and 5 ps.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints refer each port delay to the mean clock arrival
at the block's registers, which a Tcl procedure of the sign-off command
finds when they are read. The hand-off SDC writes every command out plainly
and names, as each delay's reference, the register whose clock pin is
nearest that mean, with the arrival at each corner in a comment. A single
number would not serve both corners, because the mean arrival differs
between them. The clocks are propagated, and every exception keeps its
written reason. ``make views-sdc-check`` times the netlist, corner SPEF and
hand-off SDC alone, in a fresh OpenSTA session, and compares the worst setup
and hold overall and at each port group with the final stage's timing of the
same database, in both modes at the slow and fast corners. The SDC names
netlist registers, so it is written again whenever the netlist changes.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Internal paths. Register-to-register and SRAM paths are not in any model,
  so the block's internal setup and hold margins are not visible at the chip
  level. They are signed off at block level.
* Derates. The models are written without the 5% derates of the block's
  constraints, and the chip's own derates apply to their arcs. At the slow
  corner the derated block needs 0.21 to 0.24 ns more on the ``clk`` ports
  than the model's arcs give (flow run 038).
* Scan shift. No model describes the shift mode, which the shift constraints
  cover. ``scan_en`` and ``scan_mode`` have no arcs, because they are held
  constant in functional mode, ``scan_in`` has only a setup arc on its
  chain's clock and ``scan_out`` a clock-to-output arc.
* Resets. ``write_timing_model`` gives ``rst_n`` and ``cfg_rst_n`` setup
  arcs, which the view script turns into recovery arcs. There is no removal
  arc, because the functional constraints check no hold from the resets.
* The earliest output. Only the latest clock-to-output is written, which
  here differs from the earliest by under 0.1 ps without derates.
* The input driver. The arcs assume an ideal input edge and not the
  ``buf_4`` of the constraints, which accounts for most of the 41 ps (``clk``)
  and 64 ps (``cfg_clk``) between model and block at the slow corner.
