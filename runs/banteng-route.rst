banteng routing
===============

First routed top
----------------

The top was placed, given its balanced clock tree, repaired one corner a session, and routed at commit 1380854, on
the partition's views from its second pass (runs/egress_port-route.rst) and eight threads. The port buffers of
commit b8741ff are not in it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 481.032 x 240.57 um, 56 um memory column, 30.78 um band; the memory stack's top at 189.264 um, on the
       M4 grid
   * - Clock tree
     - the partition's clock latency from its view is 370 ps at SS; every clk_1g branch's latest leaf net within
       12 ps of the partitions' 594 ps mean; 9 delay buffers out, 39 clock buffers in on clk_1g, 15 on clk_reg
   * - Repair, five sessions
     - 5,571 hold buffers (1,739 at SS, 2,586 at FF, 1,246 in shift mode at FF); clk_1g +49.0 ps, hold +24.0 ps
   * - Global route
     - no overflow; -10.1 ps before its repair, +24.2 ps after; hold -22.2 ps at SS
   * - Detailed route
     - 498 s, no violation after the fifth iteration; 369,245 um of wire at global route
   * - Fill and stream-out
     - clk_1g +137.5 ps, clk_reg +876 ps, transmit clocks +1,890 ps or more at SS on the kit's extraction rules;
       the flow's own hold figure -72 ps on clk_1g; 89,785 um2 of instances with the four partitions, of which the
       top's own cells and memories take 5,509 um2 by the flow's count (the utilization report counts 3,300 um2 of
       cells and 2,047 um2 of memories, 17.0% of the core outside the partitions)

Two earlier attempts at this commit's predecessors did not route. With the packet-number memory turned to face the
band, its pins had no access point (DRT-0073). Upright but with the stack's top at 189.27 um, none of the memories'
pins lay on an M4 track (DRT-0419 on every one of them) and the router stopped with DRT-0255 on a packet-number
write-data net and a lookup clock leaf.

Port buffers and the routed ECO
-------------------------------

``buffer_ports`` on every port (376 inputs and 372 outputs, BUFx4, commit b8741ff) raised global-route demand from
556,270 to 717,227 and left 1,051 overflow on M2 and M4, so the floorplan went back to the routed state above
(commit 46de99e). The 23 ports that the sign-off run finds meeting logic or a partition pin directly stay open.

The ECO stage (``make eco-banteng``) was tried on the routed top above. The flow's own extraction found 317 hold
endpoints at SS and repair inserted 10 buffers; after legalisation 1,799 nets were to be routed again, the
incremental global route could not restore the guides of nets whose pins had moved (GRT-0304) and ended congested,
and detailed routing crashed at 30% with 339,151 violations. No result of it is used.
