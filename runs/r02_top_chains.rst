.. ------------------------------------------------------------------
.. r02_top_chains.rst   top scan stitch with 84 chains
.. ------------------------------------------------------------------

=================================
r02 Top level, 84 scan chains
=================================

The first top-level run stopped in the scan stitch. Each of the 80 cluster
chains must start and end on a top flip-flop, and the top's own 6,640
flip-flops had to share the remaining room. With 84 chains the longest
chain came out over 450 flip-flops, so the stitch refused to write the
database.

The chain count was derived again from the synthesized registers: 4 x
7,879 cluster flip-flops and 6,640 top flip-flops in chains of at most 450
need at least 86 chains. ``hbs_pkg::TOP_SCAN_CHAINS`` was set to 88, which
gives 80 chains through the clusters, 7 of top flip-flops alone and one of
the host clock, with the longest at 438. The interface specification was
changed to match. Run r03 is the rerun.
