Ebla-DDS integration notes
==========================

Ebla-DDS is a hard block of one flat level, ``ebla_dds``, on IHP SG13G2. It
holds eight ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` SRAMs in two rows of four
against its north and south edges, with the logic in the channel between
them. The chip carries one instance. The block routes on Metal1 to TopMetal1 and takes
its supply from the chip's power grid on TopMetal2. What is seen at the ports
is specified in the Ebla-DDS interface document, and the floorplan and clock
tree in the Ebla-DDS specification. Release 1.0 of the block is signed off
with run R14, and the figures of layout, clock and scan in the tables below
come from that run; they equal those of the earlier run R11. Release 1.1 is
signed off with run R16, and release 1.2, which adds decap cells, with run
R18, on the same outline, pins and RTL. Their supply figures are given
beside R14's. R18's clock figures: insertion delay 2.608 ns and skew
0.392 ns at slow, mean arrivals of ``clk_core`` 2.247 ns at slow and
1.014 ns at fast, of ``clk_out`` 1.074 ns and 0.482 ns.

Outline and pins
----------------

The outline is a rectangle of 3,588.00 um by 2,400.30 um, with the core
inset by 7.68 um in x and 7.56 um in y. The origin is the south-west corner
of the outline. The block is placed in R0, so that the beam inputs face the
front-end on the west edge, the output stream and ``clk_out`` leave on the
east edge, and the resets, test and BIST ports are on the south edge. The
north edge has no signal pin.

Every signal pin is 0.2 um wide and reaches 0.72 um in from the die edge, on
Metal3 on the west and east edges and on Metal2 on the south edge. The pins
lie on the kit's tracks counted from the origin, 0.48 um apart in x on Metal2
and 0.42 um apart in y on Metal3, so an origin on these pitches keeps them on
the chip's tracks. The west and east pins are spread over the height of the
channel. The south pins stand about 1.44 um apart in the five openings beside
the SRAM columns, so a bus whose range spans a column has no pin over it.

Positions below are pin centres in um from the origin, along x on the south
edge and along y on the west and east edges. The first pin is bit 0 and the
last pin the highest bit.

.. include:: pin_map.rst

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - south edge, at the south-west corner
     - 85 MHz (11.76 ns)
     - 25 MHz (40 ns)
     - 0.35 ns
     - 0.05 ns
   * - ``clk_out``
     - east edge, north of the output stream
     - 50 MHz (20 ns), asynchronous to ``clk_core``
     - 25 MHz (40 ns)
     - 0.6 ns
     - 0.05 ns

``clk_core`` comes from the front-end's divider beside the ADC interface, so
the block's south-west corner is placed next to it. Inside the block a
trunk runs north on TopMetal1 to the channel, where a balanced tree drives
every register and the SRAMs' clock pins, ``A_BIST_CLK`` included.
``clk_out`` serves only the output FIFO's read side and the output register.

Port delays count from the mean arrival of the port's clock at the block's
registers, since the front-end's clock carries the same insertion delay as
the block's tree. The chip's clock tree must therefore clock the front-end's
port registers with the block's mean ``clk_core`` arrival, and the receiver
of ``m_axis_`` with the block's mean ``clk_out`` arrival, both measured from
the block's clock pins. Any difference between the two arrivals comes out of
the port budgets below, in setup on one side of a port and in hold on the
other. Sign-off holds the clock arrival at every port register to within
0.5 ns of the mean. The mean arrivals below are those from which sign-off
counts the port budgets, with an ``sg13g2_buf_4`` at the clock pin and 5%
on-chip variation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run R14
   * - ``clk_core`` insertion delay, slow corner
     - 2.7 ns
     - 2.575 ns
   * - ``clk_core`` skew over every register and the 16 SRAM clock pins, slow corner
     - 0.6 ns
     - 0.272 ns
   * - ``clk_core`` mean arrival at the registers, slow corner
     -
     - 2.333 ns
   * - ``clk_core`` mean arrival at the registers, fast corner
     -
     - 1.041 ns
   * - ``clk_out`` mean arrival at the registers, slow corner
     -
     - 1.033 ns
   * - ``clk_out`` mean arrival at the registers, fast corner
     -
     - 0.468 ns

The budgets are the delay outside the block in ``func``. In ``shift`` every
port has 16.0 ns both ways, and the minimum delay of every port is 0.0 ns in
both modes. Each input is assumed to be driven by an ``sg13g2_buf_4`` and
each port to carry 50 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
     - ``clk_core``
     - 4.7
     -
   * - ``s_axis_tready``
     - ``clk_core``
     -
     - 9.0
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``, ``bist_sel``
     - ``clk_core``
     - 4.7
     -
   * - ``bist_dout``
     - ``clk_core``
     -
     - 9.0
   * - ``scan_si[7:0]``, ``scan_so[7:0]``, ``scan_en``, ``scan_mode``
     - ``clk_core``
     - 4.7
     - 9.0
   * - ``m_axis_tready``
     - ``clk_out``
     - 9.0
     -
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk_out``
     -
     - 9.0
   * - ``scan_si[8]``, ``scan_so[8]``
     - ``clk_out``
     - 4.7
     - 9.0

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_out_n`` the
``clk_out`` domain. Both are active low, asserted asynchronously and released
through a two-stage synchronizer inside the block, which holds each reset
tree within one ``clk_core`` period of its pin. Each reset must stay low for
at least 8 cycles of ``clk_out``, because the flush of the output FIFO relies
on the other domain seeing it. Both clocks must run while either reset is
asserted and for at least 16 cycles of ``clk_out`` after either is released.
Outside these windows either clock may stop and restart. The two resets can
be asserted and released in any order.

A first beat of the beam stream cannot be told from any other by its content,
so the beam source must share ``rst_core_n`` as its AXI4-Stream reset
(ARESETn). It is reset with the core and starts with a new packet afterwards.

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_core_n`` low alone
     - ``rst_out_n`` low alone
   * - ``s_axis_tready``
     - low while asserted, and after release until the banks are swept (2,048 cycles and the synchronizer)
     - unaffected
   * - ``m_axis_tvalid``
     - a beat presented within three cycles of ``clk_out`` after ``rst_core_n`` falls stays until accepted, an open packet is then ended by an aborted beat, and the rest of the FIFO content is discarded
     - low while asserted, and after release until new data reaches the output
   * - ``bist_men``
     - ignored while asserted and at the first two rising edges of ``clk_core`` after release
     - unaffected
   * - ``bist_dout``
     - 0 while asserted
     - unaffected
   * - stacks and counters
     - all stacks, counters and registers are lost
     - the stack in the FIFO or being drained is lost, its drain still clears it, and ``lost_stacks`` is incremented

An aborted beat has ``m_axis_tlast`` high, a looks field of 0, the cell of the
packet that it ends, and its other fields and data 0. Where the two resets
overlap, each domain acts as for its own reset.

Memory BIST
-----------

The chip's memory BIST controller runs on ``clk_core`` and reaches the eight
SRAMs through the ``bist_`` ports on the south edge. SRAM index n is bank
group n / 2, with n even for the power SRAM and n odd for the cross SRAM. The
controller must keep to the following rules.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``bist_en``
     - registered once in the block before it drives the SRAMs' BIST enable, at every edge and also during a core reset
   * - other BIST inputs
     - drive the SRAMs without registers, through a buffer at each SRAM pin, so an access at a rising edge of ``clk_core`` takes the inputs set up before it
   * - guard cycles
     - ``bist_men`` is held low in the first two cycles in which ``bist_en`` is high and in the cycle in which it falls, whatever the resets do, because the SRAMs allow no access in the cycle before or after their BIST enable changes
   * - core reset
     - BIST accesses are taken from the third rising edge of ``clk_core`` after ``rst_core_n`` rises, and ignored before
   * - read latency
     - a read at edge t appears on ``bist_dout`` after edge t+2
   * - ``bist_sel``
     - selects the SRAM whose read data drives ``bist_dout``, and is sampled at edge t+2 for a read at edge t
   * - read data
     - each SRAM's read data, as ``bist_dout`` shows it, is held until the next read of that SRAM, and is 0 from a core reset until its first read

Entering BIST stops the block. ``s_axis_tready`` falls, a beam in progress is
abandoned, and a stack packet being drained is ended by an aborted beat.
Leaving BIST acts on the stacks as a core reset does, but keeps the counters,
and ``s_axis_tready`` rises once the banks are swept. BIST does not reset the
beam source, which holds its beat while ``s_axis_tready`` is low. The rest of
a packet that was in progress when BIST began is accepted after BIST and
discarded.

Scan
----

Every flip-flop is a scan flip-flop, in nine chains stitched by location in
the layout, so only the final netlist carries the chains. ``scan_en`` and
``scan_mode`` are low in functional operation and high during shift, which
runs at 25 MHz on both clocks. ``scan_en`` also opens every clock gate, and
``scan_mode`` bypasses the reset synchronizers, so both resets must be held
high during shift. The chain order is in
``build/ebla_dds/reports/scan_chains.txt``, and the lengths below are those
of run R14.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flip-flops
   * - 0
     - ``clk_core``
     - ``scan_si[0]``
     - ``scan_so[0]``
     - 632
   * - 1
     - ``clk_core``
     - ``scan_si[1]``
     - ``scan_so[1]``
     - 633
   * - 2
     - ``clk_core``
     - ``scan_si[2]``
     - ``scan_so[2]``
     - 633
   * - 3
     - ``clk_core``
     - ``scan_si[3]``
     - ``scan_so[3]``
     - 633
   * - 4
     - ``clk_core``
     - ``scan_si[4]``
     - ``scan_so[4]``
     - 633
   * - 5
     - ``clk_core``
     - ``scan_si[5]``
     - ``scan_so[5]``
     - 633
   * - 6
     - ``clk_core``
     - ``scan_si[6]``
     - ``scan_so[6]``
     - 633
   * - 7
     - ``clk_core``
     - ``scan_si[7]``
     - ``scan_so[7]``
     - 633
   * - 8
     - ``clk_out``
     - ``scan_si[8]``
     - ``scan_so[8]``
     - 186

Supply
------

The block's supply pins are its TopMetal1 stripes of ``VDD`` and ``VSS``,
which run north to south over the full height of the outline. Below them
Metal5 stripes of each net run east to west every 75.6 um, and Metal1
carries the cell rails.

.. list-table::
   :header-rows: 1

   * - Item
     - Block's TopMetal1 stripes
     - Chip's TopMetal2 straps
   * - direction
     - north to south
     - east to west
   * - width
     - 2.2 um
     - set by the chip
   * - pitch of each net
     - 37.8 um, ``VDD`` and ``VSS`` alternating
     - 100 um, ``VDD`` and ``VSS`` alternating
   * - first of each net
     - ``VSS`` at x = 17.13 um, ``VDD`` at x = 36.03 um
     - ``VDD`` at y = 25 um, ``VSS`` at y = 75 um
   * - count
     - 95 ``VSS``, 94 ``VDD``
     - 24 of each

Positions are centres from the block's origin. A TopVia2 array must join
each strap to every stripe of its net that it crosses. The block's static IR
drop is checked with its supply fed at these crossings only, so the chip's
straps must keep this pitch and these offsets over the whole outline.

Static drops add through the levels, so the chip's IR-drop limit is shared.
The block is allowed 3% of the supply on each rail, from the crossings to its
cells, and takes the figure given below. The chip's grid, from its supply to
the crossings over the block, is left with the chip's limit less the block's
figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run R14
     - Run R16
     - Run R18
   * - static IR drop on ``VDD``, fed at the crossings
     - 3%
     - 0.044% (0.53 mV)
     - 0.045% (0.539 mV) on the worst rail
     - 0.045% (0.540 mV) on the worst rail
   * - static IR drop on ``VSS``, fed at the crossings
     - 3%
     - 0.028% (0.33 mV)
     - per rail not kept
     - per rail not kept
   * - power at 85 MHz on the testbench's sustained workload, typical corner
     -
     - 38.49 mW
     - 38.63 mW
     - 38.65 mW
   * - worst supply segment or via against its DC current limit
     - 1
     - 0.139
     - 0.0971 (``VDD``, Metal1)
     - 0.0971 (``VDD``, Metal1)

In run R16 the worst segment carries 0.0971 of its limit, again on ``VDD``
Metal1. The current density of the grid in run R14 was checked with ``make
check-current`` against the DC average limits of the technology LEF. No
segment or via carries more than 0.139 of its limit, found on a ``VDD``
Metal1 segment between two cell supply pins that is taken at the narrower
pin's width of 0.26 um, and every layer above Metal1 stays below 0.014. The
currents are those of the static IR analysis at the 38.49 mW of the
sustained workload, so they rise in proportion with the block's power.

Spare cells
-----------

The flow after release 1.2 gives the block 805 spare cells in its base
layers, so that a late functional change can be made in the metal and via
layers alone (Metal1 to TopMetal1). ``flow/spares.tcl`` inserts them after
global placement, and every later stage keeps them in place. Run R22 is the
first to route them, and release 1.3 (commit a42ffc7, run R24) holds the
same layout (``runs/r19_release.rst``); releases 1.0 to 1.2 have no spare
cells. Release 1.4 holds 784 in both its layouts (run R25, of release 1.3's
flow, and run R27, of commit 5e598e2).

.. image:: spares.png
   :alt: spare cells of run R22

The picture (``doc/spares.png``, written by ``flow/spares_picture.py`` from
run R22's detailed-route database, at 4 um a pixel) shows the SRAMs in grey,
the logic as light dots by its density, spare gates in blue and spare
flip-flops in red.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a change
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 149
     - a new register, the design's own scan flip-flop with asynchronous reset
   * - inverter
     - ``sg13g2_inv_2``
     - 153
     - polarity, and a second inverter as a buffer
   * - NAND2
     - ``sg13g2_nand2_2``
     - 127
     - gating and qualifying a condition, any function with inverters
   * - NOR2
     - ``sg13g2_nor2_2``
     - 72
     - active-low conditions and clears
   * - MUX2
     - ``sg13g2_mux2_2``
     - 63
     - a select, a hold or load path, saturation to a limit
   * - XOR2 and XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 61 and 48
     - a sum or carry bit of the 32-bit accumulation, a compare
   * - AOI21 and OAI21
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 55 and 41
     - the carry and majority terms of an add, and-or logic of a condition
   * - buffer
     - ``sg13g2_buf_2``
     - 36
     - a long new wire or an added load

The mix follows the logic that a change is most likely to touch: the
accumulation's 32-bit adds and their saturation (XOR/XNOR, AOI/OAI, MUX2),
control conditions (NAND2, NOR2, inverters) and a register more or less.
The cells come in clusters of three to twelve from the head of one list, so
every cluster holds a flip-flop, a NAND2 and an inverter, and the larger ones
every other kind. Clusters stand on a grid of 150 um at the centre of the
logic of each square, sized at 2% of that logic, so the dense channel along
the accumulate loop and the crossbar, the ingress at the west end and the
drain and FIFO side get the most; 22 more clusters stand where a register
was still over 100 um from one. The 805 cells are 1.99% of the 40,457 logic
cells at global placement (2.4% of the 33,001 synthesized cells); with
their tie cells they take 22,917.7 um2. On run R19's global-route database
(commit 2aa8aee) the farthest register is 98.2 um from a spare, and the
core's utilization with the spares is 57.5% (cells without fill and decap,
SRAMs included).

Each spare has its own ``sg13g2_tielo`` beside it, whose one net holds all
its data inputs low; outputs are open. The gates are ``dont_touch``, so no
repair resizes, moves off or removes them. The flip-flops take their clock
pin on the clock tree, as a register of the design does (the clock tree
builder needs them free of ``dont_touch``), and their ``RESET_B`` on the
synchronized reset tree of their clock; D, SCD and SCE are tied low, and no
spare is on a scan chain. The cluster nearest the ``clk_out`` registers
holds its flip-flops on ``clk_out`` and its reset; all others are on
``clk_core``.

A metal-only change takes a spare near the logic it changes: the wires from
its tie cell are cut at its inputs, which are then joined to the nets that
the new function reads, and its output is joined to the pin it now drives.
A spare flip-flop needs only its D and Q wired, since its clock arrives with
the tree's skew and its reset with the reset tree. A new register on a spare
is not scanned unless the change also moves a chain link. The base layers
(active, poly and contacts) do not change. ``make check-spares`` checks on a
database that every spare named in the insertion report is placed in the
core, that each data input is held by one tie cell that drives nothing else,
that no output has a load, that the gates are ``dont_touch``, that the
flip-flops have a clocked ``CLK`` and a driven ``RESET_B`` and stand on no
scan chain, and that no register is farther than 110 um from a spare; ``make
check-spares-faults`` breaks four spares on purpose and must see each.

Chip layout over the block
--------------------------

The abstract blocks Metal1 to TopMetal1 over the whole outline, pins
included, and holds no shape on TopMetal2. The chip routes nothing on Metal1
to TopMetal1 over the block, reaches every pin from outside the outline, and
uses TopMetal2 over the block for the power straps only.

The GDS of releases 1.0 and 1.1 fills every free site with filler cells and
holds no decoupling capacitance. The flow after release 1.1 places 1 nF of
decap cells before detailed routing where the static drop is highest, and
fills the rest: in run R17, 26,430 ``sg13g2_decap_8`` (35.46 fF each) and
3,504 ``sg13g2_decap_4`` (17.92 fF each), 1,000.0 pF in all, with DRC and LVS
clean. Release 1.2 (run R18) holds the same cells. The flow after it placed
26,391 ``sg13g2_decap_8`` and 3,581 ``sg13g2_decap_4`` in run R19, again
1,000.0 pF, 26,367 and 3,628 in run R22 and in release 1.3 (run R24,
the same layout), 26,316 and 3,729 in release 1.4's first layout (run R25), and 26,307 and
3,747 in its second (run R27), whose ranking feeds the static drop analysis at
sign-off's 2,256 VDD feed points.
Their leakage, from the kit's Liberty, is gate leakage and follows the
supply voltage, so it is highest at the fast corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - R19's decap cells
     - R22's decap cells
   * - slow (1.08 V, 125 C)
     - 197 pW
     - 99 pW
     - 5.56 uW
     - 5.55 uW
   * - typical (1.2 V, 25 C)
     - 791 pW
     - 396 pW
     - 22.30 uW
     - 22.29 uW
   * - fast (1.32 V, -40 C)
     - 2,937 pW
     - 1,469 pW
     - 82.78 uW
     - 82.77 uW

The GDS holds no metal fill. The chip's metal fill must cover the block's area on every layer, so
that the density rules hold there as elsewhere. The kit's extra rules were
run once on the signed-off layout and pass; density was not checked, and the
SRAMs were not checked inside.

Every input port has an antenna diode beside its first cell, because the
abstract carries no antenna figures and a long chip-level wire can reach the
port. Outputs are driven by buffers of the block.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/ebla_dds/views``, and ``make check-views`` reads them back. The check
loads the LEF and the three Liberty files in OpenROAD with the block as the
one instance of a wrapper, compares every port's presence and direction with
the netlist, and compares each port group's slack with the group's own worst
path in the flat design on the same SPEF. The flat design's worst setup and
hold must equal sign-off's, which it reads from ``make signoff``, or alone
from a run of ``make check-views-timing`` first. ``make pin-map`` writes the
pin map above again from the final database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ebla_dds.gds``
     - the layout that sign-off reads
   * - ``ebla_dds.lef``
     - abstract with pins, supply stripes and whole-layer obstructions
   * - ``ebla_dds.v``
     - final netlist without the physical-only cells (fill and antenna diodes)
   * - ``ebla_dds_physical.v``
     - final netlist with every cell and the supply connections
   * - ``ebla_dds_slow.lib``, ``ebla_dds_typ.lib``, ``ebla_dds_fast.lib``
     - timing models of the ``func`` mode, one corner each
   * - ``ebla_dds_slow.spef``, ``ebla_dds_typ.spef``, ``ebla_dds_fast.spef``
     - the final extraction at each corner
   * - ``ebla_dds_func.sdc``, ``ebla_dds_shift.sdc``
     - the constraints of each mode, written as plain SDC

The fast SPEF and the fast Liberty of run R14 were written from an
extraction with 0.786 times the nominal capacitance, where the fast corner
takes 0.88 times, as sign-off does. ``ebla_dds_typ.spef`` is the nominal
extraction, and scaled by 0.88 in capacitance it gives sign-off's fast
parasitics, on which the block's worst hold is 0.149 ns (0.117 ns on the fast
SPEF as delivered). The flow extracts each corner at its own scale since
commit 41c5aa6. ``make views`` on R14's final database with that flow (run
R14b) gives a fast SPEF of 980.02 pF, equal to sign-off's, and views whose
flat hold at fast is 0.149 ns; a chip team should take its views from such
a run.

The Liberty models state each port's clock-to-output and setup against the
clock pin, with the block's insertion delay included. They carry no derates
and no port drivers, which a chip-level run applies itself, and no minimum
clock-to-output, so hold at the outputs and the ``shift`` mode are timed at
the chip on the netlist with its SPEF and the mode's SDC.
