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
     - One endpoint: ``s_axis_tuser[1]`` to ``u_ingress.tready``, the entry check.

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

Result of E9
------------

.. list-table::
   :header-rows: 1

   * - Item
     - E1
     - E9
   * - setup WNS at slow
     - +0.327 ns
     - -0.135 ns (one endpoint)
   * - read-data register to its A_DOUT pin, worst
     - 1,306 um
     - 78 um
   * - ingress registers, median x
     - 1,348 um
     - 319 um (beam data registers at 20 um)
   * - cell table registers, x
     - 1,562 to 2,136 um
     - 359 to 547 um
   * - FIFO registers, median x
     - 2,568 um
     - 3,439 um (core edge at 3,583 um)

The loop's two long stages at the slow corner in E9::

  loop middle stage at slow: slack, startpoint, endpoint
     1.072  u_group0.cross_read[0]$_DFF_PN0_/Q    u_lane.result_data[65]$_DFF_PN0_/D
  loop write-back to SRAM inputs at slow: slack, startpoint, endpoint
     3.079  u_lane.result_group[1]$_DFF_PN0_/Q    u_group2.u_sram_cross.u_macro/A_ADDR[0]
  loop write-back to write-back registers at slow: slack, startpoint, endpoint
     8.159  u_lane.result_data[59]$_DFF_PN0_/Q    u_group3.held_data[59]$_DFF_PN0_/D

E9 is within 5% of the period (0.59 ns) at its one failing endpoint. The
ingress box reaches 556 um from the west edge. The beam data registers sit
within 20 um of it, the control and header registers at 320 to 400 um and
the cell table at 350 to 570 um, because the entry check (``s_axis_tuser``
through the cell table to ``s_axis_tready``) binds, and a narrower box makes
the table taller. That is farther than the 200 um that the plan gave the
whole ingress.
