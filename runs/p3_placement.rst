Run P3: placement of the one-lane design
========================================

The one-lane RTL (``LANES`` 1, write-back registers in the bank groups, the
128-cycle beam window) was synthesized and placed with ``make place
THREADS=8`` in a scratch build folder, changing one cause at a time. All
figures are from ``reports/place.rpt`` at the slow corner with ideal clocks,
after the placement stage's repair. Hold at this stage is not repaired.

Synthesis gave 32,214 standard cells (31,991 without buffers and ties),
494,625.6 um2, and 5,170 flip-flops. The floorplan script derived a core of
3,575.52 um by 2,381.40 um and a die of 3,590.88 um by 2,396.52 um
(8,605,690 um2), inside the locked die-area goal of 8,440,000 to
8,660,000 um2.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Setup WNS / TNS (ns)
     - What the reports showed
   * - E1
     - stock placement of the flow, columns 0 to 3
     - +0.327 / 0
     - Units drift to the channel's middle: ingress registers at a median x of 1,348 um, FIFO at 2,568 um of 3,583. Read-data registers median 35 um from their A_DOUT pin, but 157 of 512 farther than 100 um, the worst 1,306 um.
   * - E2
     - OpenROAD regions and groups for ingress, lane and drain
     - none
     - ``GPL-0305`` divergence. The log counts the dummies of every SRAM row and halo into each region's fixed area (549,974 um2 fixed in a 330,036 um2 region, utilization -72%).
   * - E3
     - units scaled into their boxes after global placement, then a second global placement with the units fixed
     - none
     - ``GPL-0305`` again in the second placement, over the overlapping fixed cells.
   * - E4
     - scaled units legalized without a second placement, gates joined over four passes
     - -2.983 / -2,947
     - Aligner registers at the west edge feed the multipliers across 1.7 mm. Read-data registers within 102 um of their pins.
   * - E5
     - aligner moved to the lane's box
     - -4.224 / -5,071
     - Deep gates of the multipliers and adders not yet joined stay where the first placement left them.
   * - E6
     - gates joined until no more join, free gates moved to their neighbours' mean
     - -2.851 / -2,947
     - ``u_ingress.captured_data[36]`` to ``u_cell_table.state[119]`` through a gate placed between the west and east boxes, and the header lookup feeding the aligner now 1.4 mm away.
   * - E7
     - aligner back at the west end, lane input registers in the RTL
     - -1.150 / -997
     - ``scan_mode`` through the reset tree (timed from a 4.7 ns input budget in the flow), a ``sum_amount`` fan-out on a chain of sg13g2_buf_1, and the entry check of ``s_axis_tuser``.
   * - E8
     - ``scan_mode`` held at its functional value in the flow's own mode, ingress box square
     - -1.421 / -243
     - ``u_ingress.header[1]`` to ``u_cell_table.state[137]`` through a nand4 at x = 2,722 um, joined to no unit because its inputs come from both ends, and ``scan_en`` to every scan enable pin from its 4.7 ns input budget.
   * - E9
     - gates join the unit of their loads first, no setup from ``scan_en`` in the flow's own mode, a buffer at each SRAM BIST pin, wire-length limit of 800 um in repair
     - -0.135 / -0.135
     - One endpoint: ``s_axis_tuser[1]`` to ``u_ingress.tready``, the entry check. The clock tree on this placement (make cts) reached 3.138 ns at the latest sink before extraction, against 2.630 ns in R2, and the first global route needed more than nine rerouting rounds (stopped).
   * - E10
     - units moved whole into their boxes instead of scaled
     - +0.067 / 0
     - Global-route probe (two rerouting rounds): 14.7 m of wire, 45.6% of the resources, 32,769 overflows.
   * - E11
     - no unit boxes; bank-group registers at their pins, BIST pin buffers, the lane input registers and the constraint changes of E7 to E9 kept
     - +0.328 / 0
     - Global-route probe: 7.0 m of wire, 20.4% of the resources, 21 overflows after two rounds. Read-data registers within 40 um of their pins.

Cause and fix
-------------

Placed freely, every unit is pulled to the middle of the channel, where the
lane and the bank groups meet, and the registers behind each clock gate
spread over the channel. The flow's regions could not be used, because the
global placer of this OpenROAD counts the SRAM rows' dummies into every
region and diverges. The units are therefore scaled into their boxes after
one global placement, which keeps each unit's own arrangement.

The boxes exposed three paths that the free placement had hidden. The
aligner's registers feed the multipliers, and the aligner must stay beside
the cell table, whose lookup of a first beat feeds it in the same cycle. The
lane therefore registers each bin on arrival, and the run from the west end
takes a cycle of its own. A gate whose inputs come from two units was left
between them, which put a 3 mm detour into the cell table's update. Such a
gate now joins the unit of its loads, since every path between units starts
at a register. Last, the flow's own constraints timed ``scan_mode`` and
``scan_en`` from an input budget, although both are constant in each
sign-off mode. The flow now holds ``scan_mode`` at 0 and repairs no setup
from ``scan_en``, and keeps ``scan_en`` free for hold repair on the shift
paths.

Global-route probes
-------------------

Each placement was routed globally with the flow's layer adjustments and two
rerouting rounds (``global_route -congestion_iterations 2
-allow_congestion``), to judge it before the clock tree.

.. list-table::
   :header-rows: 1

   * - Placement
     - Wirelength
     - Resources used
     - Overflow
   * - R2, two lanes, free placement
     - 5.6 m
     - 15.6%
     - 1
   * - E9, units scaled into boxes, after the clock tree
     - 19.3 m
     - 57.1%
     - 120,969
   * - E10, units moved into boxes
     - 14.7 m
     - 45.6%
     - 32,769
   * - E11, free placement with the bank-group registers at their pins
     - 7.0 m
     - 20.4%
     - 21

Half of the wire of E9 and E10 was on buffers that repair added to long
nets. The cause was not found in the time at hand, beyond the long runs that
the plan's unit positions imply between the bank groups and a drain at the
east end.

Result
------

E11 is the placement of record. The unit boxes are left out of the flow and
the plan's unit positions are not met: the cell table sits at x = 1,578 to
2,271 um, the drain at 1,789 to 2,472 um and the FIFO at 2,542 to 3,063 um,
while the aligner's sample registers and the ingress's beam data registers
stand at the west edge (median x of 75 um for the aligner). The
bank-group registers, the BIST pin buffers and the lane input registers
stay.

.. list-table::
   :header-rows: 1

   * - Item
     - E1
     - E11
   * - setup WNS at slow
     - +0.327 ns
     - +0.328 ns
   * - read-data register to its A_DOUT pin, worst
     - 1,306 um
     - 40 um
   * - global-route wirelength, two rounds
     - not probed
     - 7.0 m

The loop's two long stages at the slow corner in E9::

  loop middle stage at slow: slack, startpoint, endpoint
     1.072  u_group0.cross_read[0]$_DFF_PN0_/Q    u_lane.result_data[65]$_DFF_PN0_/D
  loop write-back to SRAM inputs at slow: slack, startpoint, endpoint
     3.079  u_lane.result_group[1]$_DFF_PN0_/Q    u_group2.u_sram_cross.u_macro/A_ADDR[0]
  loop write-back to write-back registers at slow: slack, startpoint, endpoint
     8.159  u_lane.result_data[59]$_DFF_PN0_/Q    u_group3.held_data[59]$_DFF_PN0_/D

and in E11, the placement of record::

  loop middle stage at slow: slack, startpoint, endpoint
     3.457  u_group3.held_data[0]$_DFF_PN0_/Q     u_lane.result_data[16]$_DFF_PN0_/D
  loop write-back to SRAM inputs at slow: slack, startpoint, endpoint
     6.160  u_lane.result_group[0]$_DFF_PN0_/Q    u_group1.u_sram_power.u_macro/A_DIN[4]
  loop write-back to write-back registers at slow: slack, startpoint, endpoint
     8.380  u_lane.result_data[61]$_DFF_PN0_/Q    u_group3.held_data[61]$_DFF_PN0_/D

Both stages pass at the slow corner with ideal clocks. The RTL is frozen at
this placement (runs/freeze.rst).
