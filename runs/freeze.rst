RTL freeze
==========

The RTL of the one-lane design is frozen at commit 8c413d9, the last commit
that changed rtl/. The first placement of that RTL (run P3, step E11) met
setup at the slow corner with +0.328 ns, so the freeze condition of a
placement within about 5% of the period holds. The two-lane RTL was frozen
earlier at eeb4319 and taken to a routed layout in run R2. The change to one
lane after that freeze follows from run S1 and is recorded in the design
review's rows 15 to 19.

The figures below come from the synthesis of the frozen RTL in run R4
(``build/ebla_dds/reports/synth_stat.txt`` and the floorplan log), with
``LANES`` 1.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells
     - 32,238 (32,015 without buffers and ties), 5,237 flip-flops
   * - standard-cell area
     - 497,801.2 um2
   * - SRAM area, eight macros
     - 3,933,068.9 um2
   * - starting utilization
     - 52.0%
   * - core
     - 3,572.64 um by 2,385.18 um (1.498:1), 8,521,389 um2
   * - die
     - 3,588.00 um by 2,400.30 um, 8,612,276 um2, with a margin of 7.68 um in x and 7.56 um in y

The die lies inside the locked goal of 8,440,000 to 8,660,000 um2. The
requirements give the block's size as about 32,000 instances, and the
synthesized netlist has 32,238 standard cells. The floorplan script derives
the outline from the netlist, so the frozen RTL gives this outline on every
rebuild.
