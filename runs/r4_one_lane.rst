Run R4: the one-lane design to GDS
==================================

The frozen one-lane RTL (commit 8c413d9) was taken from synthesis to GDS
and the hand-off views with ``make views THREADS=8`` in the working
checkout, with the flow at commits af95938 to 1dc9d6f as the stages below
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

Detailed route, ECO and final
-----------------------------

Detailed routing took 2,130 s and ended with no violation, after two
antenna rounds (79 nets, then 5). The ECO read its own extraction of the
routed database::

  [INFO FLW-0070] routed, extracted: setup wns -2.099 tns -83.603 at slow, hold wns 0.046 at fast and 0.199 at slow
  [INFO FLW-0089] 37 slew and capacitance violations on the extracted database

Every setup miss ran from a bank group's ``forward_select`` register, which
selects 128 bits at once, through the middle stage into the lane's
``result_data`` and ``saturated`` registers. The ECO stepped up 12 drivers,
mended the slew and capacitance misses, added 77 hold buffers and resized 76
cells, which gave +0.203 ns on the extracted parasitics before the reroute.
Rerouting the 431 changed nets cost that gain again::

  [INFO FLW-0070] final, extracted: setup wns -0.194 tns -2.208 at slow, hold wns 0.096 at fast and 0.304 at slow

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at slow (ns)
     - Hold WNS at fast (ns)
   * - global route, estimate
     - -0.244 / -0.244
     - +0.047
   * - routed, flow's extraction
     - -2.099 / -83.603
     - +0.046
   * - after the ECO, flow's extraction
     - -0.194 / -2.208
     - +0.096

The global-route figure lies 1.855 ns from the extracted one, far outside
the 0.3 ns that the flow deliverables allow, while R2 had been within
0.045 ns. The cause was not found in the time at hand. The misses sit on the
high-fanout select of the forward select, whose buffer trees the detailed
router and the antenna rounds lengthen.

A second ECO round on the first round's routed database was tried and
stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21981/X' and net 'net21980' at grid (3272400, 1198800): found route to 1 pins,

The flow keeps one round. The fix at the cause is in the RTL: a copy of each
group's ``forward_select`` register for each 32-bit word, which cuts its
fan-out from 128 to 32. That is a change after the freeze and would go in
as an ECO patch; it was not made.

Clock
-----

``make check-clock`` on the final database with the slow extraction::

  insertion delay   2.979 ns  limit 2.700  u_group3.held_address[5]$_DFF_PN0_/CLK
  earliest          2.495 ns          u_drain.queue[3]$_DFFE_PN0P_/CLK
  mean              2.723 ns
  skew              0.484 ns  limit 0.600
  widest clock net      8 pins  limit 8

The latest sinks are group 3's write-back register, whose single clock gate
drives registers at the pins of both SRAM rows of its column, 1.1 mm apart.
Skew passes with 0.116 ns to spare, short of the 0.15 ns aimed at.

Sign-off
--------

``signoff run signoff/ebla_dds.toml -j 6 --record`` on R4's final database,
in a clone of commit 1dc9d6f with the feed points generated again for the
one-lane die (41 minutes)::

  SIGNOFF FAIL ebla_dds (not signed off): 24 passed; failed: routing, drc, slack; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - fail: setup -0.194 ns at slow in ``func``, 17 of 12,333 endpoints, 2.208 ns in all, from ``u_group2.forward_select``; hold +0.100 ns at fast and +0.304 ns at slow; ``shift`` setup +0.962 ns, hold +0.100 ns; typical and fast setup +1.134 and +1.561 ns
   * - electrical
     - open: 12 slew pins at slow in each mode (worst ``_43444_/C`` 2.657 ns against 2.507 ns), 8 capacitance pins at slow and 2 at typical (worst ``hold26898/X`` 352 fF against 300 fF)
   * - drc
     - fail: 3 M5.b and 3 M5.e Metal5 spacing errors near (1891, 1279) and (1837, 1401) um, between ``_19992_`` and the clock net ``clock_gate_group_0_2_net``; main rules only
   * - routing
     - fail: the same 6 Metal5 spacing violations in the router's check
   * - lvs, antenna, grid, ir, power, placement, macros
     - pass: static IR drop 0.043% (0.51 mV), fed at 2,256 VDD and 2,280 VSS crossings; power 37.95 mW on the workload run
   * - clocks, crossings, sdc, constrained, exceptions, corners, parasitics
     - pass: port-register skew 0.160 ns; mean ``clk_core`` arrival 2.593 ns at slow and 1.161 ns at fast
   * - design, bench, coverage, mutants, equiv, gatesim, rtl, structure, size
     - pass: beam_cycles 127.92, lines 99.7%, branches 96.4%, mutants 90%
   * - goals
     - pass: die 8,612,276 um2, SRAM area 3,933,069 um2, beam_cycles 127.92

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R4's final database
   * - ``make check-clock`` (slow extraction)
     - fail: insertion delay 2.979 ns against 2.7 ns; skew 0.484 ns passes
   * - ``make scan-shift``
     - pass: 9 of 9 chains shifted through the final netlist (272 s)
   * - ``make four-state``
     - pass
   * - ``make check-floorplan``
     - pass: starting utilization 0.5200, die aspect 1.4948, columns 0 to 3
   * - ``make check-power-sources``
     - pass after the feed points were generated again for the one-lane die
   * - ``make correlation``
     - fail: Metal3 and TopMetal1 capacitance (``runs/correlation.rst``); stage margins fail at placement and the clock tree
   * - ``make check-views``
     - pass (``runs/views.rst``)

The build folder of the clone had its placement stages rebuilt by mistake
while the sign-off run read its final database: a check started with
``THREADS=4`` changed the stamps and began a new placement, and was stopped.
Sign-off reads the final database, GDS and netlist, which were not touched,
and the own checks ran on the working checkout's build.
