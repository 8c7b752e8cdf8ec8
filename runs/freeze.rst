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

Change after the freeze
-----------------------

Run R4 missed setup by 0.194 ns on 17 paths, every one from a bank group's
forward-select register, whose one net drove the 128 selects of the
read-data mux along the crossbar (1.08 ns from the register's clock to its
output, then a chain of small buffers). After R4 the select register is
copied once for each 32-bit word (``g_forward[0..3].select`` in
``ebla_bank_group``), with a keep attribute that synthesis honours. The
function is the same. ``signoff run --only lock,design,bench`` passed on the
changed RTL (16 of 16 bench items, ``bench_beam_cycles`` 127.92).

To keep the frozen outline, the floorplan now takes the core of the
freeze from ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk``. The
changed netlist would have given a core 3,576.48 um wide.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL (R4)
     - Changed RTL (R5)
   * - standard cells
     - 32,238
     - 33,001
   * - without buffers and ties
     - 32,015
     - 32,778
   * - flip-flops
     - 5,237
     - 5,249
   * - standard-cell area
     - 497,801.2 um2
     - 502,651.3 um2
   * - starting utilization in the frozen core
     - 52.0%
     - 52.1%

ABC maps the changed netlist afresh, so its cell count moves by more than
the twelve registers (2.4%).
