Ebla-DDS integration notes
==========================

Ebla-DDS is delivered as a hard block with its GDS, an abstract LEF, a
Liberty timing model for each corner, the routed netlist and the SDC that
signed it off. These notes give what the chip around it must provide. The
ports and their behaviour are in the Ebla-DDS interface document, and the
figures of the signed-off layout in the run records.

Supply
------

The block's supply pins are its TopMetal1 stripes, 2.2 um wide, running
north to south. A stripe of each net repeats every 37.8 um. The block routes
nothing on TopMetal2, which belongs to the chip's power grid.

The chip's TopMetal2 straps must cross the block east to west, VDD and VSS
alternating, with a strap of each net every 100 um. The first VDD strap
lies 25 um and the first VSS strap 75 um above the block's south edge, and
a TopVia2 array joins each strap to every stripe of its net that it crosses.
The block's static IR drop is signed off with its supply fed only at these
crossings, at most 3% of the supply on each rail.

Clocks and port timing
----------------------

``clk_core`` enters at the south-west corner and ``clk_out`` on the east
edge. The port budgets of the interface (4.7 ns on the beam inputs and
9.0 ns on the outputs outside the block, 9.0 ns both ways on ``m_axis_``)
count from the mean clock arrival at the block's registers, because the
front-end's clock carries the same insertion delay as the block's tree. The
chip's clock tree must therefore deliver ``clk_core`` to the front-end's
port registers with the block's insertion delay, within the skew limit of
0.6 ns, and ``clk_out`` to the receiver of ``m_axis_`` likewise. The
Liberty views state the clock-to-output and setup of each port against the
clock pin, with the block's own insertion delay included.

Resets
------

``rst_core_n`` is the AXI4-Stream reset of the beam stream, so the beam
source must be reset with it and start with a new packet afterwards. Each
reset must stay low for at least 8 cycles of ``clk_out`` while both clocks
run, and both clocks must run for 16 cycles of ``clk_out`` after its release.

Memory BIST
-----------

``bist_en`` is registered inside the block before it switches the SRAMs.
The other BIST inputs drive the SRAMs without registers and are timed as
inputs on ``clk_core``. The controller must hold ``bist_men`` low in the first
two cycles in which ``bist_en`` is high and in the cycle in which it falls,
because the SRAMs allow no access at the clock edge before or after their
BIST enable changes. A read at edge t appears on ``bist_dout`` after edge
t+2, selected by ``bist_sel`` at edge t+2.

Test
----

``scan_en`` and ``scan_mode`` are held low in functional operation. The
nine chains, their lengths and their order are listed in the scan report of
the signed-off run. Shift runs at 25 MHz on both clocks.

Antennas
--------

Every input port has an antenna diode beside its first cell, because the
abstract carries no antenna figures and a long chip-level wire can reach
the port. Outputs are driven by buffers of the block.
