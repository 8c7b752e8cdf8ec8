RTL freeze
==========

The RTL is frozen at commit eeb4319. The figures below come from the
synthesis of that RTL in run R2 (``build/ebla_dds/reports/synth_stat.txt``
and the floorplan log), with ``LANES`` 2.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells
     - 44,537 (44,314 without buffers and ties), 5,743 flip-flops
   * - standard-cell area
     - 624,046.5 um2
   * - SRAM area, eight macros
     - 3,933,068.9 um2
   * - starting utilization
     - 52.0%
   * - core
     - 3,628.32 um by 2,415.42 um (1.502:1), 8,763,917 um2
   * - die
     - 3,643.68 um by 2,430.54 um, 8,856,110 um2, with a margin of 7.68 um in x and 7.56 um in y

The core follows from the netlist's cell and SRAM area at 52% and an aspect
of 1.5:1, rounded to the site and row grid. These are the figures that the
chip's floorplan can take as the block's outline. The floorplan script
derives the outline from the netlist, so the frozen RTL gives this outline
on every rebuild.
