.. ------------------------------------------------------------------
.. r05_cluster_channel.rst   first global route of the hash cluster
.. ------------------------------------------------------------------

=========================================
r05 Hash cluster, memory channel overflow
=========================================

1 Run
=====

The cluster's first clock tree, repair and global route ran on the
placement of r01, with the new stages of the flow (``make hbs_cluster``
on the working tree over commit 30af77f, eight threads). The tree and
the repair after it met their targets, and global routing then stopped
with overflow at the mouth of the memory channel.

2 Cause
=======

The router's report names the channel between the two stacked memories::

   [WARNING GRT-1285] 578 nets must cross the edge of the area from
   (0.0, 115.2) to (784.8, 208.8) um, but at these settings the router
   counts 306 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The channel's only opening is its east end, 80 um tall, whose horizontal
tracks on Metal3 and Metal5 carry every wire that leaves it. The
congestion map listed mostly nets of the queue's write buffer, tags and
row registers (``u_queue.beat_data``, ``g_buffer_row``, ``row_data``),
which global placement had packed into the channel beside the memories'
own read and write registers. A count of the nets with pins in the
channel gave about 560 leaving it: 183 read register outputs, 137 write
register inputs, 90 resets and the rest buffers and delay cells.

3 Fix
=====

Three changes, each judged at global route:

- a soft placement blockage over the channel, so that global placement
  leaves it to the memories' registers and ties, which are moved in
  afterwards beside their pins;
- the channel widened from 80 um to 160 um, the height that the wires of
  both memories need at the mouth, with the outline unchanged;
- the global router's Metal3 adjustment lowered to 0.2 inside the
  channel, which holds few cells and so few local wires.

The blockage alone, tried first, left 571 nets on the same 306 tracks,
because the memories' own registers, resets and delay cells need most of
them. With all three the global route finished without overflow (``GRT-9010``: 476
gcell edges over the adjusted capacity, all with free tracks), and the
detailed route ended with no violation.

.. table:: Global route before and after

   ==========================  ==================  ==================
   Figure                      80 um channel       160 um channel
   ==========================  ==================  ==================
   nets across the mouth       578, then 571       about 570
   tracks across the mouth     306                 about 680
   global route                overflow, stopped   no overflow
   router violations           n/a                 0
   ==========================  ==================  ==================

4 Open
======

The 80 um channel of the plan's floorplan section is now 160 um. The
cluster outline did not change, because the channel's area was counted
in the core already. The floorplan check reads the new width from the
settings.
