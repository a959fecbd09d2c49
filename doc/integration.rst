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

These notes are for release 2.0, built from commit 5599eb6 by run r24. Release 2.0
is a new layout of both levels from RTL that holds release 1.1's LAST_JOB
register as ordinary logic and reads ID revision 3, with islands of spare
cells at both levels for a later fix in metal and vias alone (Pastorale-HBS
specification, section 11) and rail feeders in the top's grid, with
further feeders and eight cell-free strips where rows end at the store's
memory halos (section 9.1). The outlines, pins, pin order and supply taps of both levels are
release 1.1's, so the chip's floorplan and grid take the block unchanged.
Figures name the run that made them.

2 Views
=======

2.1 Files
---------

``make handoff`` writes the views below for each level into
``build/handoff/LEVEL``, all from the final layout of one rebuild, and
then checks the constraints as described in section 2.2. The text views
are also committed under ``handoff/LEVEL``, and each level's sign-off
fails when a committed view differs from the one just rebuilt. The top's
views stand alone for chip timing. The cluster's are needed only to read
the top's GDS, netlist or parasitics below the top level.

.. table:: Hand-off views of each level

   ===================  =========  ============================================================
   File                 Committed  Content and origin
   ===================  =========  ============================================================
   ``LEVEL.lef``        yes        abstract (outline, pins, obstructions and supply taps),
                                   written from the final database
   ``LEVEL_slow.lib``   yes        timing view at 1.08 V, 125 C
   ``LEVEL_typ.lib``    yes        timing view at 1.20 V, 25 C
   ``LEVEL_fast.lib``   yes        timing view at 1.32 V, -40 C
   ``LEVEL_func.sdc``   yes        constraints of the function mode, stand-alone
   ``LEVEL_shift.sdc``  yes        constraints of the scan shift mode, stand-alone
   ``LEVEL.gds``        no         layout, the final DEF merged with the layouts of the kit's
                                   cells, the SRAMs and, in the top, the clusters, written
                                   without time stamps
   ``LEVEL.v``          no         routed netlist, with scan
   ``LEVEL.spef``       no         parasitics of the routed nets, extracted with the kit's
                                   rules at nominal wire values
   ===================  =========  ============================================================

Each timing view is written in a session of its own corner, from the
function constraints without their driving cells, so that its
clock-to-output and port arcs are that corner's alone. The cluster's views
also leave out the hold exception on ``rst_n``, so that the top's own
exception acts on the pin. The timing views and the abstract begin with a
line that names their generator. The size and SHA-256 of each GDS, netlist
and parasitics file of the release are given in the release notes.

2.2 Constraints
---------------

The hand-off constraints of each mode are read from the level's committed
constraints on the final layout, with the clock tree built, and written
again with every value resolved. The result sources no file, sets no
variable and contains no loop, so that any timer reads it alone. Its
comments are those of the committed constraints. Clocks are propagated.

The port budgets count from the mean clock arrival at the level's
registers. In the hand-off constraints each port delay therefore refers
to one register clock pin (``-reference_pin``), the one whose arrival
lies nearest the mean at all three corners. The header of each file names
that pin and gives its arrival next to the mean. Note that a timer reading
these constraints with the timing views alone has no such pin: at chip
level the views' port arcs already include the block's clock insertion,
and the budgets of section 8 apply at the pins.

``make handoff`` checks each hand-off constraint file in a fresh timer
session on the level's netlist, parasitics and Liberty files of the three
corners. The file must read without a warning, name no sourced file and
no installed path, and give exactly the constraints of the committed file
(ports, delays, clocks, case settings and exceptions, compared as the
timer writes them back), with the reference pin's arrival within 5 ps of
the one that the committed file picks in the same session. The layout
tool and the timer time the tree with different delay calculators and put
the registers nearest the mean up to 2 ps apart, which is far inside
budgets given to 0.1 ns. The check in r16's build passed for both modes
of both levels with the counts below, equal for the committed constraints.

.. table:: Hand-off constraints as checked on r16's views

   =====================  ============  =============  ==========  ===========
   File                   Input delays  Output delays  Exceptions  Case values
   =====================  ============  =============  ==========  ===========
   ``hbs_top_func.sdc``   394           376            7           2
   ``hbs_top_shift.sdc``  394           376            6           2
   ``hbs_cluster_*.sdc``  332           590            2           2
   =====================  ============  =============  ==========  ===========

Delays and exceptions are counted as the timer writes them, one delay per
port and bound, and with exceptions of one kind merged where they share
their points.

2.3 Views to use
----------------

Use the committed text views in ``handoff/hbs_top`` and
``handoff/hbs_cluster`` with the GDS, routed netlists and parasitics that
``make handoff`` writes into ``build/handoff``. The views of releases
1.0.1 and 1.1 are built from their own commits (d25aef8 and 29e713a).
The abstracts' outlines and pins equal release 1.1's (``make
views-compare``, run r24), while the obstructions, antenna figures,
timing views, netlists, parasitics and GDS are new. Test patterns must be
made again for the new chains, which ``build/LEVEL/scan_chains.rpt``
lists, since the chains hold spare flip-flops (section 7).

2.4 ID revision and spare cells
-------------------------------

ID reads 0x48425303 (revision 3). The register map is release 1.1's, so
software tells 2.0 silicon from 1.1 by this revision alone, and software
that uses LAST_JOB checks for revision 2 or higher (Pastorale-HBS
interface specification, section 5.2).

Both levels carry islands of 13 spare cells: two scan flip-flops with
reset, two NAND2, two NOR2, two inverters, a MUX2, an AOI21 or OAI21, a
BUF4 and their own tie-high and tie-low cells. Every function cell stands
within 150 um of an island in the cluster and within 200 um at the top.
Their inputs are tied through the island's ties, their outputs are open
but for the flip-flops' scan outputs, and the flip-flops sit on ``clk``
leaves (one island of the top on ``host_clk``) and in the scan chains.
ID bits 7:0 come from a tie-high and tie-low cell per bit, side by side.
A later release can therefore fix a small fault, or set another
revision, in metal and vias alone, with the transistor and contact layers
of this release kept. The plan, its reach and cost are given in the
Pastorale-HBS specification, section 11.

2.5 Release 2.1, the metal fix
------------------------------

Release 2.1 changes 2.0's top in metal and vias alone, with the same
transistor, contact and TopMetal2 layers, so that 2.0's masks of those
layers serve it. It reads ID 0x48425304 (revision 4) and adds STATUS
bit 9 (``waited``), which is set in every ``clk`` cycle in which
``job_valid`` is 1 and ``job_ready`` 0 and cleared by a write of 1
(Pastorale-HBS interface specification, sections 3.2 and 5.2). Software
that uses the bit checks for revision 4 or higher. Note that the bit is
set in normal streaming whenever the next descriptor follows the last
beat of one within three cycles. The cluster does not change.

``make eco-handoff`` writes the fixed top's views into
``build/handoff/hbs_top_eco`` under the design's own name ``hbs_top``,
and ``make eco-handoff-commit`` copies the text views into
``handoff/hbs_top_eco``. Use them in place of ``handoff/hbs_top`` for
2.1, with the cluster's views of 2.0. The abstract's outline and its 393
pins equal 2.0's (``make eco-views-compare``). The scan chains keep
2.0's order and length, but the flag's flip-flop now captures its logic,
so test patterns must be made again for 2.1.

The fix uses eight spare cells of island 65 at the top (a flip-flop,
two NAND2, a NOR2, an inverter, the OAI21, the MUX2 and the BUF4) and
moves the nets of ID bits 0 to 2 between their tie pairs (Pastorale-HBS
specification, section 11.9). The top keeps 255 spare flip-flops, 254
NAND2, 255 NOR2, 255 inverters, 127 MUX2, 63 OAI21, 64 AOI21 and 127
BUF4 in 128 islands. Around island 65 the nearest NAND2, MUX2 and BUF4
now stand up to 296.7 um away and the nearest OAI21 up to 425.4 um, so a
later fix there reaches further than the plan's 200 um.

3 Supply
========

VDD and VSS enter only at the ten TopMetal2 taps below, each a 25 um
square on the die's edge. The chip's core ring must join the block at
these squares alone. Every other top-metal supply shape keeps 5 um from
the die's edges. Positions are the tap's west and east edges from the
die's west edge, and the block's workload draws about 0.22 A a rail at
1.08 V, which the taps share.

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
the workload power, measured from these taps, so the core ring's own
drop comes on top of it. Current is held under 70% of the DC limit at
125 C at the same power in the cluster, and under 35% of it at the top,
which is 70% of the limit derived with a current exponent of 1, on every
strap, via array and tap. The kit's
technology LEF gives the limits without a unit. They are read as the
SG13G2 Process Specification, Rev. 1.2, section 2.15 (Maximum Current
Densities) gives them, per micron of line width for the metals and per
via for the cut layers (10 mA a TopVia2 cut), and hold for 11 years at
105 C. The limit at 125 C is estimated from them by Black's equation
(current exponent 2, activation energy 0.9 eV) as 0.4997 times the kit's
value (Pastorale-HBS specification, section 9): 8.0 mA/um of TopMetal2
and 5.0 mA a TopVia2 cut. The ring's stubs and vias at the taps must
carry the tap currents below within the same limits.

Sign-off's drops and currents at the workload power are multiplied by
1.25, since a static analysis is linear, and the grid of the top and the
four clusters merged into one is analysed at 1.25 times the power, fed at
the ten taps alone. The figures below are r24's, each level's drop from
its own sign-off and the rest from ``tests/grid``.

.. table:: Supply figures at 1.25 times the workload power, run r24

   ==================================  ===========  ===========
   Figure                              VDD          VSS
   ==================================  ===========  ===========
   block power                         295.7 mW     295.7 mW
   worst tap                           60.7 mA      62.6 mA
   static drop, top                    0.627%       0.727%
   static drop, cluster                0.138%       0.110%
   static drop, sum of both levels     0.765%       0.838%
   static drop, merged grid            0.723%       0.724%
   ==================================  ===========  ===========

The worst tap is the larger of the top's own analysis and the merged
grid's. A tap's 25 um of TopMetal2 is allowed 200 mA at 125 C (400 mA at
105 C), so the worst tap uses 31.3% of it (15.7% of the kit's value).

4 Pins
======

The signal pins of ``hbs_top`` are listed below by port. Buses alternate
between the two layers named, bit by bit. Positions are those of the pin
centres along their edge, measured from the die's west edge on the north
and south edges and from its south edge on the west and east edges, from
bit 0 to the highest bit. The pin shapes are in the abstract.

.. Pin map generated by doc/pin_table.py from build/hbs_top/11_final.def; do not edit by hand.

.. table:: Pin map of hbs_top

   ===============  ======  =====  ==============  ====================
   Port             Dir     Edge   Layers          Position (um)
   ===============  ======  =====  ==============  ====================
   clk              input   west   Metal3          60.06
   host_clk         input   west   Metal3          1,187.34
   host_rst_n       input   west   Metal5          1,194.06
   reg_req          input   west   Metal3          1,200.78
   reg_write        input   west   Metal5          1,207.50
   reg_addr[7:0]    input   west   Metal3, Metal5  1,214.64 to 1,262.10
   reg_wdata[31:0]  input   west   Metal3, Metal5  1,268.82 to 1,480.08
   reg_ack          output  west   Metal3          1,487.22
   reg_rdata[31:0]  output  west   Metal3, Metal5  1,493.94 to 1,705.20
   job_valid        input   west   Metal5          1,711.92
   job_last         input   west   Metal3          1,718.64
   job_data[63:0]   input   west   Metal3, Metal5  1,725.36 to 2,155.02
   job_ready        output  west   Metal5          2,161.74
   end_valid        output  east   Metal3          1,187.34
   end_last         output  east   Metal5          1,202.04
   end_data[63:0]   output  east   Metal3, Metal5  1,216.74 to 2,147.04
   end_ready        input   east   Metal3          2,161.74
   rst_n            input   south  Metal2          60.00
   test_mode        input   south  Metal4          61.92
   scan_en          input   south  Metal2          63.84
   scan_in[87:0]    input   south  Metal4          66.24 to 416.16
   scan_out[87:0]   output  south  Metal2          68.16 to 418.08
   ===============  ======  =====  ==============  ====================

.. End of the generated pin map.

The map is generated from the top's final DEF by
``doc/pin_table.py build/hbs_top/11_final.def doc/integration.rst``.

5 Clocks
========

5.1 Pins and trees
------------------

``clk`` enters on the west edge as its lowest pin, at the south-west
corner. A scripted trunk on wide Metal5 and TopMetal1 wires, with a
sg13g2_buf_16 every 1.5 mm, carries it to the centre of the four clusters'
clock pins, where an H feeds the clusters and a branch feeds the root of
the top's own tree. Each clock gate of the RTL is copied beside its
registers before that tree is built, so that no long wire lies below a
gate, and every clock net of both modes is held to a transition of
0.30 ns (``set_max_transition -clock_path``). The design of the trees and
their budget are given in the Pastorale-HBS specification, section 8.2.
``host_clk`` enters beside the register port with a small tree of its
own. Both clocks are propagated in every hand-off constraint file.

The insertion of ``clk`` from its pin at the slow corner in the function
mode, measured flat over both levels on sign-off's netlists and
slow-corner parasitics (``tests/clock_tree``, r24), runs from 3.296 to
3.810 ns. The top's own registers and SRAMs see 3.296 to 3.761 ns, and the
clusters' clock pins 1.952 to 2.016 ns. The last sink lies 1.290 ns inside
the specification's 5.1 ns. The flat skew is 0.514 ns against 0.8 ns, and
0.329 ns within each cluster against 0.6 ns. The cluster's own tree takes
1.502 to 1.831 ns from its pin when the cluster is timed alone, within its
2.1 ns share. The worst transition over the clock network pins of both
levels is 0.240 ns at the slow corner and 0.184 ns at the fast corner, in
both modes. Every spare flip-flop hangs on an ungated leaf of its level's
tree.

5.2 Latency seen by the chip
----------------------------

The chip's clock tree sees each clock pin of the block as one sink. Its
latency is the mean arrival at the block's registers, from which the port
budgets count. The table gives that mean as sign-off measured it and as
the headers of the hand-off constraints give it (rising edge, with an
ideal edge at the pin).

.. table:: Clock latency of hbs_top (r24)

   ============  ======  ==============  ===============
   Clock         Corner  Mean, sign-off  Mean, hand-off
                                         constraints
   ============  ======  ==============  ===============
   ``clk``       slow    3.319 ns        3.236 ns
   ``clk``       typ     2.177 ns        2.112 ns
   ``clk``       fast    1.521 ns        1.463 ns
   ``host_clk``  slow    0.592 ns        0.581 ns
   ``host_clk``  typ     0.377 ns        0.374 ns
   ``host_clk``  fast    0.259 ns        0.259 ns
   ============  ======  ==============  ===============

The port registers lie within 0.149 ns of sign-off's mean on ``clk`` at
the slow corner (sign-off's port skew, against 0.5 ns). The hand-off
constraints' mean is about 0.06 to 0.08 ns lower on ``clk`` at every corner,
because the layout tool computes it on its own extraction and delay
calculation and sign-off on its own. Release 1.1's top had 3.451, 2.254
and 1.574 ns on ``clk`` by sign-off, so the chip's clock tree sees the
block about 0.13 ns earlier.

6 Resets
========

Both resets are asserted asynchronously and released through two-flop
synchronizers, ``rst_n`` in the top and in each cluster and
``host_rst_n`` in the register port. Both clocks must run during a reset.
The core leaves reset two ``clk`` cycles after ``rst_n`` rises. The
resets may be asserted together from any state and released in either
order, with the minimum lengths below.

.. table:: Minimum reset lengths

   ================  =====================================================
   Reset             Minimum low time
   ================  =====================================================
   ``rst_n``         4 ``clk`` cycles and 3 ``host_clk`` cycles (60 ns)
   ``host_rst_n``    4 ``host_clk`` cycles (80 ns)
   ================  =====================================================

At power-up the chip holds both resets low with both clocks running for
at least these times and then releases them. Every control output is
known after the resets (``tests/reset_x``, r16, with the core reset
released first, the host reset first, and both together). In the
constraints each reset pin is bounded to one period of the clock it
resets, with ``-ignore_clock_latency``, and has no hold check. In the
shift mode ``test_mode`` bypasses the synchronizers, so each reset pin
drives its own domain's flip-flops directly, bounded to one shift period.
What each reset does at the ports is given in the Pastorale-HBS interface
specification, section 6.

7 Test
======

In the shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run
at 40 ns. The stream and register ports are not used in shift mode, and
function mode starts again with both resets (Pastorale-HBS interface
specification, section 6.3). The 88 chains are driven from ``scan_in``
and read at ``scan_out`` on the south edge. Every chain of both levels shifted
through in ``tests/scan_shift`` on r24's netlists after scan stitching,
88 chains of the top and 20 of the cluster, the longest of 447 and 399
flip-flops. The chains hold the spare flip-flops (100 in each cluster,
256 at the top, two of them on ``host_clk``).

.. table:: Scan chains of hbs_top (r24)

   ===========  ============  ===============  ================================
   Chains       Clock         Flip-flops       Path
   ===========  ============  ===============  ================================
   0 to 79      ``clk``       up to 447 each   through one cluster chain, 0 to
                                               19 in ``u_cluster0``, 20 to 39
                                               in ``u_cluster1`` and so on
   80 to 86     ``clk``       up to 447 each   top only
   87           ``host_clk``  83               top only
   ===========  ============  ===============  ================================

Each cluster has 20 chains of 398 or 399 flip-flops, which the top's
chains 0 to 79 enter and leave through a top flip-flop beside the
cluster's pin strip. No chain starts at a spare flip-flop, so every scan
input has its port buffer. ``build/LEVEL/scan_chains.rpt`` lists every
chain with its ends. In the function mode ``test_mode`` and ``scan_en``
are held at 0 by case analysis.

8 Port budgets
==============

The budgets below are those of the hand-off constraints. Minimum delays
are 0, inputs are driven by sg13g2_buf_4 and outputs drive 10 fF. Every
budget counts from the mean clock arrival of section 5.2 and applies at
both ends of a path.

.. table:: Port budgets of hbs_top

   ============  =====  ==================  ==================
   Ports         Mode   Input delay         Output delay
   ============  =====  ==================  ==================
   ``job_``      both   3.3 ns of clk       3.3 ns of clk
   ``end_``      both   2.9 ns of clk       2.9 ns of clk
   ``reg_``      both   10 ns of host_clk   10 ns of host_clk
   ``scan_``     func   1.0 ns              1.0 ns
   ``scan_``     shift  10 ns               10 ns
   ============  =====  ==================  ==================

Scan ports are timed on their chain's clock, ``host_clk`` for chain 87
and ``clk`` for the others. The register port crossing is bounded to one
period of the receiving clock in each direction and has no hold check.

9 Power
=======

The block draws 236.57 mW at the slow corner (1.08 V, 125 C) on the top
testbench's workload run (``+test=workload``, two key generations back to
back) over its saturated window, 2.50 to 342.39 us of the run, in which
every lane of every cluster is busy, in the function mode, with the
activity of that run annotated on every pin (sign-off, r24). Each cluster
counts with the 47.32 mW of its own bench's window (1.35 to 173.47 us).
In r23 the top's clock network drew 11.4 mW, and the spare cells 3.11 mW
of the block's power, the clock power of their flip-flops; neither was
measured again in r24. Release 1.1
drew 227.53 mW over the same window (r20). The static drop at this power
is given in section 3.

10 Open items
=============

Both levels passed sign-off in r24, with the release bars, every
project check of the run passed, and the kit's extra DRC rules passed on
the top's final GDS. No item of the release is open. The items below stay
listed as weaknesses.

.. table:: Weaknesses of the release

   ===============================  ===================================================
   Item                             State
   ===============================  ===================================================
   top's current density            30.35% of the limit at 125 C (60.74% with exponent
                                    1) against 35% (70%); eight strips of the store's
                                    rows are kept free of cells, since the other
                                    net's spines leave no room for feeders there
   clusters' rails in the merged    40.56% of the limit (81.17% with exponent 1),
   grid                             within the cluster's 70%
   unit of the cut layers' limits   the kit's LEF gives no unit, and the limits are
                                    read per via, as the process specification gives
                                    them, not per square micron of cut
   DC limits at 125 C               an estimate from the kit's 105 C values by Black's
                                    equation (n = 2, Ea = 0.9 eV); the cluster's worst
                                    rail reads 65.00% with an exponent of 1
   hold slack at sign-off           +0.083 ns at the top and +0.084 ns in the cluster,
                                    both at the fast corner, after 0.05 ns of
                                    uncertainty; +0.059 ns flat over both levels
   test patterns                    the chains hold the spare flip-flops, so patterns
                                    made for 1.1 do not apply
   ===============================  ===================================================
