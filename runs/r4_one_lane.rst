Run R4: the one-lane design to GDS
==================================

The frozen one-lane RTL (commit 8c413d9) was taken from synthesis to GDS
and the hand-off views with ``make views THREADS=8`` in the working
checkout, with the flow at commits af95938 to 6f1c1c3 as the stages below
were mended, each stage restarted from the database of the stage before.
The placement is P3's E11.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow
     - Hold WNS at fast
     - Notes
   * - placement
     - +0.328 ns (ideal clocks)
     - not repaired
     - 1,144 SRAM BIST input buffers, read-data registers within 40 um of their pins
   * - scan stitching
     - +0.306 ns
     - -0.194 ns
     - nine chains: eight of 631 or 632 flip-flops on ``clk_core``, one of 186 on ``clk_out``
   * - clock tree
     - +0.227 ns
     - +0.099 ns
     - latest ``clk_core`` sink 3.077 ns before extraction, 187 balance buffers
   * - global route
     - -0.244 ns (one endpoint)
     - +0.047 ns
     - 22.5% of the routing resources, no overflow, 2,058 hold buffers

Global route
------------

Three attempts at the global-route stage failed before the fourth passed.

1. The slew and capacitance repair with the new wire-length limit of 800 um
   had not ended its first pass after 30 minutes on global-route
   parasitics. The limit now applies at placement only.
2. Hold repair on global-route parasitics found 1,492 endpoints below the
   0.15 ns margin and had not ended its first pass after 25 minutes. A stack
   taken with gdb showed every delay cell rerouting its nets through the
   router's maze (``RepairHold::makeHoldDelay`` to
   ``GlobalRouter::updateDirtyRoutes`` to ``FastRouteCore::getOverflow2Dmaze``).
   R2 had repaired 1,468 endpoints in the same step within its 563 s stage,
   on a less crowded placement. Hold is now repaired on placement parasitics.
3. With the repair outside the router's incremental mode, the detailed
   placement that follows crashed in ``GlobalRouter::addDirtyNet`` (signal
   11) on a net that the repair had made. The router now enters incremental
   mode before the hold repair, so that it takes the new nets.

The one setup miss at global route is ``u_group3.forward_select`` to
``u_lane.saturated[2]``, the middle stage through group 3's forward select,
which drives the select of 128 bits.
