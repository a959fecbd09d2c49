.. ------------------------------------------------------------------
.. integration.rst   integration notes of the Pastorale-HBS top level
.. ------------------------------------------------------------------

================================
Pastorale-HBS integration notes
================================

1 Block
=======

Pastorale-HBS is handed to chip integration as one hardened block,
``hbs_top``, of 6,981.12 x 4,363.38 um in IHP SG13G2. It holds four
copies of the hardened cluster ``hbs_cluster`` and eight SRAMs of its own.
Signals use Metal1 to TopMetal1, and TopMetal2 carries only the supply
grid. Ports, formats, registers and resets are given in the Pastorale-HBS
interface specification, and the design, clocks, floorplan and grid in the
Pastorale-HBS specification.

2 Views
=======

``make handoff`` writes the views below for each level into
``build/handoff/LEVEL``, after ``make signoff`` has built and signed off
both levels. The top's views stand alone for chip timing. The cluster's
are needed only to read the top's GDS, netlist or parasitics below the top
level.

.. table:: Hand-off views of each level

   ===========================  ================================================================
   File                         Content
   ===========================  ================================================================
   ``LEVEL.gds``                layout, with the clusters and SRAMs merged into the top's
   ``LEVEL.lef``                abstract: outline, pins, obstructions and supply taps
   ``LEVEL_slow.lib``           timing view at 1.08 V, 125 C
   ``LEVEL_typ.lib``            timing view at 1.20 V, 25 C
   ``LEVEL_fast.lib``           timing view at 1.32 V, -40 C
   ``LEVEL.v``                  routed netlist, with scan
   ``LEVEL.spef``               parasitics of the routed nets
   ``LEVEL_func.sdc``           constraints of the function mode
   ``LEVEL_shift.sdc``          constraints of the scan shift mode
   ``boundary.sdc``             the function constraints without driving cells, from which the
                                timing views are written
   ===========================  ================================================================

Each timing view is written in a session of its own corner, from
constraints without driving cells, so that its clock-to-output and port
arcs are that corner's alone. The port budgets that the views assume are
those of the function constraints: 3.3 ns on ``job_`` ports, 2.9 ns on
``end_`` ports and 10 ns on ``reg_`` ports, each at both ends of a path.

3 Supply
========

VDD and VSS enter only at the ten TopMetal2 taps below, each a 25 um
square on the die's edge. The chip's core ring must join the block at
these squares alone. Every other top-metal supply shape keeps 5 um from
the die's edges. Positions are the tap's west and east edges from the
die's west edge, and the block's peak workload draws about 0.21 A a rail
at 1.08 V, which the taps share.

.. table:: Supply taps

   ======  =====  ===============  ===============
   Net     Edge   West edge (um)   East edge (um)
   ======  =====  ===============  ===============
   VSS     north  1,117.10         1,142.10
   VDD     north  1,154.90         1,179.90
   VDD     north  3,411.62         3,436.62
   VSS     north  3,449.42         3,474.42
   VSS     north  5,770.46         5,795.46
   VDD     north  5,808.26         5,833.26
   VDD     south  1,712.18         1,737.18
   VSS     south  1,749.98         1,774.98
   VDD     south  5,189.78         5,214.78
   VSS     south  5,227.58         5,252.58
   ======  =====  ===============  ===============

The block's own static drop is held to 2% of the supply at 1.25 times
the peak workload power, measured from these taps, so the core ring's own
drop comes on top of it. Current is held under 70% of the kit's DC limit
at the same power, on every strap, via array and tap. The kit's
technology LEF gives these limits without a unit. They are read as the
SG13G2 Process Specification, Rev. 1.2, section 2.15 (Maximum Current
Densities) gives them, per micron of line width for the metals and per
via for the cut layers (10 mA a TopVia2 cut), and hold for 11 years at
105 C. The ring's stubs and vias at the taps must carry the tap currents
below within the same limits.

The figures below come from run r12. Sign-off's drops and currents at
the workload power are multiplied by 1.25, since a static analysis is
linear, and the grid of the top and the four clusters merged into one is
analysed at 1.25 times the power, fed at the ten taps alone.

.. table:: Supply figures at 1.25 times the workload power, run r12

   ==================================  ===========  ===========
   Figure                              VDD          VSS
   ==================================  ===========  ===========
   block power                         288.3 mW     288.3 mW
   current through the taps            267 mA       267 mA
   worst tap                           60.7 mA      59.2 mA
   static drop, merged grid            0.701%       0.728%
   static drop, sum of both levels     0.821%       0.824%
   ==================================  ===========  ===========

A tap's 25 um of TopMetal2 is allowed 400 mA, so the worst tap uses
15.2% of it.

4 Clocks and test
=================

``clk`` enters on the west edge as its lowest pin and drives a scripted
trunk from the south-west corner, and ``host_clk`` enters beside the
register port with a small tree of its own. The insertion from each pin to
the registers is in the timing views. In shift mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 40 ns; the 88 chains are driven
from ``scan_in`` and read at ``scan_out`` on the south edge.
