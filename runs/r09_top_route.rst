.. ------------------------------------------------------------------
.. r09_top_route.rst   reset trees, routing and GDS of the top level
.. ------------------------------------------------------------------

=============================================
r09 Top level, reset trees, route and GDS
=============================================

1 Run
=====

The top ran from floorplan to GDS on the routed cluster's views of r06
(``make hbs_top`` on the working tree over commit 10afc9a, eight threads
on processors 0 to 7). The cluster itself was not built again. Five
builds decided the changes below: the first routed with the reset trees
and did not close its detailed route, the second closed it and missed
setup, the third met setup in the flow and was judged by sign-off, and
the fourth and fifth took up what sign-off found. The fifth is the
layout that the figures below describe.

2 Reset trees
=============

Setup repair after the clock tree of r07 left the reset paths failing
through chains of 35 to 40 buffers. The chains come from timing-driven
placement and the repairs before the tree, which buffer the reset nets
one long wire at a time::

   rst_n (in)                                  0.04 ^
   rebuffer12939/X (sg13g2_buf_1)              0.16 ^
   ... 36 buffers ...
   max_length19266/X (sg13g2_buf_2)            8.63 ^
   u_cluster3/rst_n (hbs_cluster)              8.76 ^   -0.71 (VIOLATED)

The clock stage now strips every buffer between a reset pin (a register's
``RESET_B`` or a cluster's ``rst_n``) and the first cell that is not a
buffer, by name, and builds the trees again:

- ``rst_n`` rises beside the clock trunk and runs east under it to each
  cluster's pin on ``sg13g2_buf_16`` repeaters 500 um apart, with a
  branch of its own to the reset synchronizer.
- The synchronized core reset (6,526 loads) and the host reset (38) get
  a fan-out tree: the loads are halved across their longer side until a
  group fits one buffer of fan-out 8, each buffer stands at the centre of
  its group, and longer wires get repeaters.

Setup repair then runs once before the trees are rebuilt and once after.
Run only after them, the repair was undone as a whole by its final check
although it had met the period, which left -1.49 ns at
``u_scheduler.fast_valid``.

The figures below are the clock stage's, on placement estimates at the
slow corner. Those of the reset paths are taken after the trees are
rebuilt, before the second setup repair.

.. table:: Clock stage before and after the reset trees

   ==================================  ============  ============
   Figure                              r07           r09
   ==================================  ============  ============
   ``rst_n`` to ``u_cluster3/rst_n``   -0.71 ns      +4.14 ns
   recovery, core reset                -0.21 ns      +0.76 ns
   clk, worst setup                    -0.12 ns      +0.013 ns
   hold, fast corner                   +0.065 ns     +0.065 ns
   buffers on reset nets               1,305         1,637
   ==================================  ============  ============

3 Route
=======

The first detailed route stopped after six rounds with 3,296 violations,
2,683 of them shorts on Metal5 over the store's memories::

   Violations left: 2683 Short on Metal5, 449 Metal Spacing on Metal5, ...
     21 at ( 3398.30 1693.76 ) - ( 3415.62 1709.38 ): more nets than tracks

Over a turned memory the grid joins its Metal4 supply pins to the
TopMetal1 straps, 20 um apart, through via stacks, 816 a memory, whose
Metal5 pads block many of the horizontal tracks there. The global router
does not count these pads and had found no overflow. The global router
now keeps 60% of Metal5 over every memory. The route then closed but for
one short on TopMetal2, where a north supply tap of VDD overlapped the
VSS tap next to it (x = 3490 and 3497 um). Beside the channels between
clusters two TopMetal1 straps stand 6.8 um apart, and the grid script put
the two taps of a site in the two middles there. It now picks only a
pair of middles at least one tap width and 5 um apart.

The second build routed clean and missed setup by 0.99 ns at the store's
write data. Wires from the return registers to the memories go round
them now, and the global routes showed it (-2.73 ns), but only limits
were repaired there. Setup is now repaired on the global routes too.

Sign-off read the third build (``--only timing,layout``) 0.52 ns worse
than the flow, because it extracts the slow corner with 12% more
capacitance than the flow's rules, and found four more faults::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.49447 ns, 28 of 14572 endpoints miss
   FAIL  electrical   capacitance: 8 pins over; worst rebuffer28507/X 647.4 fF (at most 600)
                      slew: 4 pins over; worst _32639_/A2 2.709 ns (at most 2.507)
                      port_buffers: host_rst_n meets logic with no buffer or pad between
   FAIL  antenna      _07322_ on Metal2 at u_cluster2/disp_data[49] (ratio 205.90, at most 200.00)

The stripping of the reset chains had taken the port buffer of
``host_rst_n`` too, and now keeps it. Slew and capacitance keep 25% of
their limits in hand on routed wires, in the ECO stage as well. The ECO
stage aims at 0.5 ns of setup slack on the top, and repairs antennas
after its last detailed route, which had left the one net above. The
fourth build also aimed the repair on the global routes at 0.5 ns, and
it reached only -1.46 ns there. The fifth aimed at 0.05 ns again and
reached -2.64 ns, against +0.28 ns in the third. The ECO stage brought
both to about +0.24 ns. The worst path at the global route is the
same in both, from ``u_return.write_pointer[0]`` to the store's write
data, and it needs a period of 9.99 ns there.

.. table:: Route before and after

   ==========================  ==========  ==========  ==========  ==========  ==========
   Figure                      Build 1     Build 2     Build 3     Build 4     Build 5
   ==========================  ==========  ==========  ==========  ==========  ==========
   global route, repaired      -1.03 ns    -1.78 ns    +0.282 ns   -1.457 ns   -2.640 ns
   edges over free tracks      1           1           0           0           0
   router violations           3,296       0           0           0           0
   antenna violations, routed  1,001 nets  0           0           0           0
   setup after ECO, slow       n/a         -0.994 ns   +0.026 ns   +0.251 ns   +0.237 ns
   hold after ECO, fast        n/a         +0.075 ns   +0.061 ns   +0.077 ns   +0.077 ns
   ==========================  ==========  ==========  ==========  ==========  ==========

Build 1 did not close and was stopped in its ECO stage. Its routed setup
before the ECO repair was -0.563 ns.

4 Result
========

The figures below come from ``11_final.rpt`` and ``12_report.rpt`` of
build 5, on the flow's extraction at the slow corner. The clusters' sinks
are their clock pins' arrival plus the shortest and longest clock tree
path of their slow view (1.127 and 1.411 ns).

.. table:: Top level, routed

   ==========================  ==================  ==================
   Figure                      Target              r09
   ==========================  ==================  ==================
   worst setup slack, slow     0 or more           +0.237 ns
   worst hold slack, fast      0 or more           +0.077 ns
   recovery, core reset        0 or more           +1.41 ns
   trunk, port to cluster pin  2.0 ns              2.68 to 2.76 ns
   top register arrival                            3.36 to 3.75 ns
   memory arrival                                  3.33 to 3.45 ns
   cluster sinks                                   3.81 to 4.17 ns
   insertion                   5.1 ns or less      4.17 ns
   skew across the hierarchy   0.8 ns or less      0.83 ns
   router violations           0                   0
   cells                                           46,587
   cell area                                       789,113 um2
   utilization                                     30.5%
   ==========================  ==================  ==================

The GDS merges the clusters' and memories' layouts into the final DEF.
The skew across the hierarchy misses by 0.03 ns. The routed trunk is
slower than its estimate, the clusters' pins spread over 0.075 ns after
the ECO stage, and the top's memories are clocked early.

5 Supply sources
================

Both configurations now take their ``[power]`` sources from the top's
final grid, written by ``make power-sources``. The top is fed at its ten
TopMetal2 taps, five a net. A cluster is fed where the top's TopMetal2
straps cross its TopMetal1 straps, 242 points on VDD and 253 on VSS, the
same for all four copies. Each level's ``--only ir`` ran again with them.

.. table:: Static drop at workload power

   ==============  =========  ==========================  ===================
   Level           Limit      All pins fed (r06)          Real feed points
   ==============  =========  ==========================  ===================
   hbs_cluster     0.4%       0.091%                      0.097% (1.05 mV)
   hbs_top, VDD    1.2%       n/a                         10.42% (112.5 mV)
   hbs_top, VSS    1.2%       n/a                         7.54% (81.4 mV)
   ==============  =========  ==========================  ===================

The top's worst drop lies inside ``u_cluster1`` (VDD) and ``u_cluster3``
(VSS). Its 230 mW, 197 mW of it in the clusters and memories, enters at
ten 10 um stubs, each joined only to the outermost 6 um TopMetal2 strap
of its net, and spreads over 6 um straps 100 um apart and 2.2 um
TopMetal1 straps. The grid is far too thin for the ten taps and must be
designed again.

6 Open
======

The top is not signed off. Its setup misses at sign-off on the store's
write data (section 7), its static drop is about eight times its share
(section 5), and its skew across the hierarchy is 0.03 ns over. The
whole sign-off run, with the function, logic and deck checks, did not
finish in this session, so DRC, LVS, equivalence, the bench on the
final netlist and the levels check are unchecked. The stricter antenna
deck on the merged GDS was not run. The cluster's abstract carries
antenna values on every pin (gate area on its inputs, diffusion on its
outputs), so the router's antenna check sees the nets that cross its
edge, and no diodes were put at its pins. Current density was not
checked. The reset trees add about 1,640 buffers, most of them
``sg13g2_buf_16``, which a smaller leaf cell would reduce.

7 Sign-off
==========

Sign-off ran with ``--only timing,layout`` on builds 3 to 5 (runs p1 to
p3, six to eight cores), with the supply sources of section 5. The function,
logic and deck checks were left out of these runs.

.. table:: Sign-off of the top, timing and layout groups

   ==================================  ==============  ==============  ==============
   Check                               Build 3 (p1)    Build 4 (p2)    Build 5 (p3)
   ==================================  ==============  ==============  ==============
   setup, func, slow                   -0.494 ns       -0.354 ns       -0.452 ns
   endpoints that miss                 28              98              106
   hold, worst                         +0.047 ns       +0.025 ns       +0.046 ns
   electrical                          fail            pass            pass
   antenna                             fail, 1 net     pass            pass
   routing                             pass            pass            pass
   clocks, constrained, sdc            pass            pass            pass
   static drop, VDD                    10.42%          10.42%          10.42%
   ==================================  ==============  ==============  ==============

The worst setup path of builds 4 and 5 runs from the return unit's
write pointer to the store's write data. In build 4, three cells on it
drive long wires that go round the memories and take 3.8 ns of the path::

   rebuffer8969/X (sg13g2_buf_2)     255.6 fF   0.74 ns
   _31656_/Y (sg13g2_nand2_2)        213.6 fF   1.39 ns
   remap29059/Y (sg13g2_a22oi_1)      99.9 fF   1.70 ns
   u_store.u_bank1_sram0.u_macro/A_DIN[20]      -0.354 ns (VIOLATED)

The ECO stage did not rebuffer these nets, which it found crowded.

.. image:: pictures/hbs_top_route.png
   :width: 600
