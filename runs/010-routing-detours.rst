Runs 010 and 011: detours at global routing
===========================================

Run 010 is the first run on the RTL with the prefix update counter
(``83f9270``) and on the frozen outline (die 3528.00 x 880.74 um, 52.94% at
the start with this netlist). Metal5 kept 90% of its tracks at global
routing instead of 85%, against the overflow of run 009. Run 011 is the same
with the global placer's ban on small buffers lifted again.

Both were fine up to the clock tree and fell apart at global routing:

.. list-table:: Setup WNS at the slow corner (ns)
   :header-rows: 1

   * - stage
     - run 010
     - run 011
   * - placement, ideal clocks
     - +0.888
     - +0.458
   * - tree, after repair
     - +0.240
     - -0.121
   * - global route, before repair
     - -0.635
     - -2.007
   * - global route, after repair
     - -3.432
     - -3.384

Run 010 went on through antenna repair (1,571 s for the stage) and ended at
-1.092 ns with 1.76 ns of TNS. Every failing path runs through the
gatherer's accumulator read, from the registered one-hot select to the
accumulator registers::

  u_gather.select_1[85]/Q      load 0.269 pF   slew 1.381 ns  1.327 ns
  _205696_/Y (sg13g2_inv_1)    load 0.340 pF   slew 2.240 ns  2.399 ns
  _221985_/Y (sg13g2_nand4_1)  load 0.143 pF   slew 2.541 ns  2.166 ns

One of these inverters drives a neighbour 180 um away with 0.36 pF, about
ten times the wire that distance needs, so global routing had sent the net
on a long detour. The congestion map (``010-congestion.png``) shows why.
The gatherer's registers landed in the middle of the corridor (x = 1,000 to
2,000 um) instead of the east end, and the middle is at or near full
capacity over about 1.2 mm. The clock tree adds 2,750 clock nets and 1,440
hold cells to that area, which is why the detours appear only after the
tree.

Metal5 was not the cause. The tree of run 011, routed again at 85% of the
Metal5 tracks, read -3.334 ns before repair instead of -2.007 ns, so the
detours move from one try to the next. On the placed database of run 011
with ideal clocks, global routing read -0.139 ns. Run 012 works on the
placement.
