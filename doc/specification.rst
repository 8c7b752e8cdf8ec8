Ebla-DDS specification
======================

Ebla-DDS is the delay-Doppler beam stacker and multilooker of an
interferometric SAR altimeter processor. The two receive chains deliver
range-compressed Doppler beams, each tagged with the ground cell that it
views. The block shifts each beam pair by its integer range-migration
correction, forms four products per range bin (chain-1 power, chain-2 power,
and the real and imaginary parts of the cross product) and adds them into the
stack of that cell. A closed stack is read out, cleared and sent on the
output stream in the output clock domain.

The block is one flat level, ``ebla_dds``, on IHP SG13G2. It holds eight
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` SRAMs and about 32,000 standard-cell
instances. The ports, packets, registers and reset behaviour are specified
in the Ebla-DDS interface document. This document gives the
micro-architecture, the sizes and margins derived from it, the floorplan and
the clocking.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk_core``
     - 85 MHz (11.76 ns), setup uncertainty 0.35 ns, hold 0.05 ns
   * - ``clk_out``
     - 50 MHz (20 ns), asynchronous, setup uncertainty 0.6 ns, hold 0.05 ns
   * - ``shift`` mode
     - both clocks at 25 MHz (40 ns)
   * - corners
     - setup at slow (1.08 V, 125 C), hold at slow and fast (1.32 V, -40 C), 5% on-chip variation
   * - beam input delay
     - 4.7 ns outside the block
   * - output delay
     - 9.0 ns outside the block, both directions on ``m_axis_``
   * - ``clk_core`` insertion delay
     - at most 2.7 ns at the slow corner
   * - ``clk_core`` skew
     - at most 0.6 ns over every sink, SRAM clock pins included
   * - throughput
     - mean of at most 128 ``clk_core`` cycles per beam pair in a burst
   * - outline
     - a rectangle of 1.5:1 at 52% starting utilization, fixed at RTL freeze
   * - static IR drop
     - at most 3% of the supply on each rail
   * - routing
     - Metal1 to TopMetal1; TopMetal2 belongs to the chip's power grid

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``ebla_ingress``
     - AXI4-Stream slave with a registered ``s_axis_tready``, packet parsing, configuration registers, error counters
   * - cell table
     - ``ebla_cell_table``
     - 64 entries of state, look count and reference exponent, with a bypass for back-to-back beams of one cell, and the closed-stack queue
   * - aligner
     - ``ebla_aligner``
     - stack bin from input bin and shift, out-of-range bins as idle cycles, exponent difference, the two bins of a beat in consecutive cycles
   * - lane
     - ``ebla_lane``
     - products, exponent scaling, the accumulate loop with forwarding and saturation
   * - bank groups
     - ``ebla_bank_group`` (4 copies)
     - two SRAM wrappers, port arbitration, read-data registers, the write-back register and its forward select
   * - drain
     - ``ebla_drain``
     - read and clear of closed stacks, gather, status packets, FIFO write with credits
   * - output FIFO
     - ``ebla_async_fifo``
     - 8 entries of 149 bits, Gray pointers, flush requests
   * - output stream
     - ``ebla_out_stream``
     - ``clk_out`` side, AXI4-Stream master register, aborted beats
   * - BIST bus
     - ``ebla_bist_bus``
     - registered BIST enable, guard cycles, read-data select
   * - wrappers
     - ``ebla_sram_2048x64``, ``ebla_clock_gate``, ``ebla_sync``, ``ebla_reset_sync``
     - the SRAM macro, the clock gate cell and the synchronizers

The lane count ``LANES`` is the sizing parameter. Trial synthesis gave
44,009 cells with two lanes and 31,758 with one, against the stated size of
about 32,000 instances, so ``LANES`` is 1 and a beam pair takes 128 cycles,
as the requirements allow for one lane. The two-lane build was taken to a
routed layout in run R2 and is kept in the run records only.

Word sizes
----------

Samples are 12-bit two's complement, -2048 to 2047. Each product lies within
-2^23 to 2^23 (P1 reaches 2^23 with I1 = Q1 = -2048), so a product needs 25
bits. The accumulators are 32 bits.

The reference exponent of a stack is the first look's exponent plus
``HEADROOM`` (2 after reset), saturated at 15. A look at the first look's
exponent is then d = 2 steps below the reference and is scaled by 2^-4, so a
full-scale product is 2^19 and 256 such looks reach 2^27. That leaves a
factor of 16 before a word saturates, which covers looks up to one exponent
step louder than the first (2^21 each, 2^29 after 256 looks). At two steps
louder a look is taken unscaled, and 256 full-scale looks would reach 2^31
and saturate on the last. Scaling down rounds to nearest, halves toward plus
infinity, so the rounding error of one product is at most half a step and
has no bias for symmetric data.

Accumulator banks
-----------------

Group g holds stack bins b with b mod 4 = g, so two adjacent bins never meet
in a group and the lane visits the four groups in turn. The word address
is cell * 32 + b / 4, which fills the 2,048 words exactly (64 cells, 32
words per cell and group).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits 63:32
     - Bits 31:0
   * - power, ``u_group<g>.u_sram_power``
     - P2
     - P1
   * - cross, ``u_group<g>.u_sram_cross``
     - Im
     - Re

Both SRAMs of a group are read and written together at the same address
with full-word writes, so the byte masks are tied to all ones.

The lane reaches the four groups through a one-to-four crossbar. Its read
address and write-back word are broadcast to all four groups with a request
line for each, and each group returns its read data on its own bus.

Accumulate loop
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - t
     - the SRAM captures the read address
   * - t+1
     - read data is registered beside the SRAM's pins
   * - t+2
     - group-to-lane mux, forward select, 32-bit add and saturation, registered in the lane
   * - t+3
     - the SRAM captures the write-back from the lane, or the group's write-back register captures it
   * - t+4
     - the SRAM captures a write-back held for one cycle

The lane takes one stack bin per cycle in stack order, so within a beam a
group is read every fourth cycle and its write-back at t+3 falls in a free
slot. Every beam packet takes exactly 128 lane cycles, since bins shifted out
of range and bins missing from a short packet stay as idle cycles. A beam
boundary therefore starts on a multiple of four cycles from the previous one,
and no more than two beams meet within the four cycles of the loop.

Let beam A read in cycles 0 to 127 and beam B in cycles 128 to 255, with
shifts sA and sB. The read in cycle c of beam A hits group (c + sA) mod 4,
and that of beam B group (c + sB) mod 4. With the shift step
k = (sB - sA) mod 4, the last read of a group by A and its first read by B
are apart by the cycles below.

.. list-table::
   :header-rows: 1

   * - Step k
     - Distance of the last read by A and first read by B of each group
     - Write-backs of A
   * - 0
     - 4 in every group
     - all at t+3, before B's reads
   * - 1
     - 3 in three groups (A's reads in cycles 125, 126, 127), 7 in the fourth
     - the three write-backs due in cycles 128, 129, 130 meet B's reads and are written one cycle later from the write-back registers
   * - 2
     - 2 in two groups (cycles 126, 127), 6 in two
     - all at t+3, in the two groups at distance 2 one cycle after B's read
   * - 3
     - 1 in one group (cycle 127), 5 in three
     - all at t+3, in the group at distance 1 two cycles after B's read

With k = 1, the write-back of A's read in cycle 127 leaves its group's
register in cycle 131, while the write-back of B's read in cycle 128 leaves
the lane for another group in the same cycle. The lane-to-group bus so
carries one word per cycle, and each group takes at most one access per
cycle.

A write-back register in each group captures every write-back of its group
at t+3, with its address, and marks it owed when a read takes the slot. An
owed word is written at t+4, the next read of that group being four cycles
after the one that took the slot. RTL assertions in each bank group check
that no group takes two accesses in one cycle and that no write-back comes
later than four cycles after its read.

A read of a word whose write-back is still pending takes the pending value
through the forward select. Within one beam no word is read twice, so this
happens only where two beams of one cell follow each other and the second
shift exceeds the first by 125 to 127. The first beam's read of that word
then lies d = 128 - (sB - sA) cycles before the second beam's read, and the
pending value is found as below at the second read's add, in the cycle
after t+1.

.. list-table::
   :header-rows: 1

   * - Distance d
     - Shift step sB - sA
     - Pending value at the add
   * - 1
     - 127
     - the lane's result register, loaded at the add of the first read
   * - 2
     - 126
     - the group's write-back register, loaded at t+1 while the SRAM is written
   * - 3
     - 125
     - the group's write-back register, loaded at t and owed, written at t+1
   * - 4 or more
     - 124 or less
     - already in the SRAM at t

The lane compares the group and address of each read with those of the reads
one, two and three cycles earlier, which stand in its sum, scaled and result
registers. A match at distance 1 selects the result register in the lane. A
match at distance 2 or 3 is sent to the group with the read, and the group
registers it to select its write-back register in place of its read-data
registers, so that the select adds no wire to the loop's middle stage.

A beam pair therefore takes 128 cycles in a burst, with no idle cycle
between beams, and the cell-table lookup of the next beam is hidden behind
the pipeline of the current one. The pipeline of each unit, register by
register, is given in the Ebla-DDS micro-architecture document.

Stacks and drain
----------------

The stack states, the three kinds of close and the drain order are given in
the interface document. A closing state is set in the table and in its
bypass as soon as the closing beam or the forced close is decoded, so a
back-to-back beam of the same cell sees it and waits. The cell becomes
closed once the last write-back of its stack is done and then joins the
closed-stack queue.

The drain reads one bin per cycle, one group at a time, and writes zero to
the word in the next free slot of that group. It gathers the power and
cross words into one beat of 128 bits with the 20-bit ``m_axis_tuser`` and
``m_axis_tlast``, 149 bits in all. It issues a read only while the FIFO has
a free entry for it beyond those held for reads already in flight, so no
read word is ever lost to a full FIFO.

Output FIFO
-----------

The FIFO holds 8 entries of 149 bits with Gray-coded pointers. A beat written
at ``clk_core`` reaches the read side after the 4-stage pointer synchronizer
(80 ns at 50 MHz), and the freed entry returns after 4 ``clk_core`` cycles (47
ns) and the drain's read latency of three cycles (35 ns). With
``m_axis_tready`` held high at 85 and 50 MHz, the first to the last beat of a
stack take 143 ``clk_out`` cycles (2.86 us, about 243 ``clk_core`` cycles), as
measured in the testbench's workload test. This rate puts the whole round trip
at about 180 ns, nine ``clk_out`` cycles, so eight entries keep the output at
about eight beats in nine cycles.

Each reset reaches the other domain as a synchronized flush request, never
as an asynchronous clear. The request crosses through two stages and the
pointers through four, so the receiving side always sees the request before
the pointer of the reset side jumps to zero. On a core reset the read side
stops reading at once, and once the request falls it sets its read pointer
to zero, while the write side stays empty during its 2,048-cycle sweep. On an
output reset the write side stops writing, sets its write pointer to zero and
lets the drain in progress clear its stack without sending it. The minimum
reset width of 8 ``clk_out`` cycles in the interface gives each side time to
see the other's request and pointer.

Clock domains and crossings
---------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer to ``clk_out``
     - Gray code, 4-stage synchronizer
   * - FIFO read pointer to ``clk_core``
     - Gray code, 4-stage synchronizer
   * - FIFO words
     - held data, qualified by the synchronized write pointer
   * - ``rst_core_n`` to ``clk_out``
     - 2-stage synchronizer, flush request
   * - ``rst_out_n`` to ``clk_core``
     - 2-stage synchronizer, flush request
   * - ``rst_core_n``, ``rst_out_n`` in their own domain
     - asynchronous assertion, release through a 2-stage reset synchronizer, bypassed by ``scan_mode``

Test
----

Every flip-flop is a scan flip-flop, in nine chains: eight on ``clk_core``
and one on ``clk_out``, stitched by location after global placement. No
chain ends on the first stage of a synchronizer. ``scan_mode`` bypasses the
reset synchronizers, and ``scan_en`` opens every clock gate through the
gate's test enable. In ``func`` both are held low, and in ``shift`` both
high.

The chip's memory BIST controller runs on ``clk_core``, which also drives
each SRAM's ``A_BIST_CLK``. ``A_DLY`` is tied high, as the SRAM datasheet
requires.

Floorplan
---------

The SRAMs stand in two rows of four against the north and south core edges.
The north row is unflipped and the south row mirrored, so every SRAM's pins
face a central channel of about 1.1 mm. Each column is one group, with its
power SRAM to the north and its cross SRAM to the south, in the order group
0, 1, 2, 3 from west to east. The lane sits at the middle of the channel,
between groups 1 and 2. With a one-to-four crossbar every group exchanges
the same traffic with the lane, so the lane is placed at the centre of the
four columns, and the order of the columns only sets which group takes the
longest run. Two outer columns at equal distance are the shortest worst case
for any order, and the natural order keeps the bus bits in sequence along
the channel.

The bank groups' registers are placed by query before global placement and
held there while it runs. Each read-data register goes to the A_DOUT pin
that it loads from, and each write-back register bit to the A_DIN pin that
it feeds, in the rows next to the SRAM's pin edge. Each BIST input pin of
each SRAM gets its own buffer at the pin, so that the BIST bus reaches every
column on strong drivers. The lane registers each bin on arrival from the
aligner, so that the run to the lane takes a cycle of its own wherever the
two units are placed.

The other units are placed by the global placer. The plan put the ingress,
cell table and aligner within about 200 um of the west edge and the drain
and FIFO at the east end. Run P3 placed them so, by scaling or moving each
unit into a box after global placement, and the global route of that
placement needed 14.7 m of wire against 7.0 m for the free placement, with
32,769 overflows left after two rounds. The units therefore stay where the
placer puts them, which is near the middle of the channel for the cell
table, drain and FIFO. The run records give their positions.

The column gaps of about 100 um carry the south-edge signals and the clock.
Soft placement blockages keep them free of logic other than buffers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_``, within the channel's height
   * - east
     - ``m_axis_``, ``clk_out``, within the channel's height
   * - south
     - resets, ``scan_``, ``bist_``, and ``clk_core`` at the south-west corner

The block routes on Metal1 to TopMetal1.

Size and outline
----------------

Starting utilization is the area of the standard cells in the netlist that
the floorplan reads, plus the SRAM area, over the core area. The SRAMs are
784.48 um by 626.70 um, 3.933 mm2 for eight. With one lane the netlist
holds about 0.49 mm2 of cells, which gives a core of about 8.5 mm2 at 52%,
or 3.58 mm by 2.38 mm at 1.5:1, and column gaps of 100 um with about 70 um
at each side. The outline is derived again from each synthesis by the
floorplan script, and fixed at RTL freeze. The figures of each run are in
the run records.

Clocks
------

``clk_core`` enters on the south edge at the south-west corner. A placed
trunk runs north on TopMetal1 to the channel and east along it to the
channel's centre. From there a balanced tree of placed buffers drives tap
buffers spread along the channel, and the tree builder makes the leaves
below the taps, with the kit's fanout limit of 8. SRAM clock pins are
balanced with the registers, not scheduled early.

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion delay
     - Skew
   * - trunk to the channel's centre
     - 1.0 ns
     -
   * - balanced tree to the taps
     - 0.6 ns
     - 0.15 ns between taps
   * - leaves and clock gates
     - 1.0 ns
     - 0.3 ns within the leaves, 0.1 ns gated against free
   * - total at the slow corner
     - 2.6 ns, limit 2.7 ns
     - 0.55 ns, limit 0.6 ns

Run R4 measured 2.979 ns of insertion delay and 0.484 ns of skew after
extraction. Its latest branch was group 3's write-back register, whose one
clock gate drove registers at the pins of both SRAM rows, spread over
1.7 mm by 1.1 mm, so its leaves overran their budget. The flow now copies every
clock gate whose registers spread over more than 400 um in x or y, about
the size of a register tap's region, and gives each copy the registers of
one part, halved by position until each part fits. Each copy has the same
enable and test enable as its gate, so the gated registers keep their
function. Applied to R4's placed database (a probe recorded with run R5), the copies alone moved the
latest sink before extraction from 3.077 ns to 2.505 ns. Run R5, with the
copies and the estimate's capacitance fitted again (higher on Metal3 and
TopMetal1), made 94 copies and gave 2.718 ns before extraction.

The clock gates of ``clk_core`` and their copies hang on one gate tap beside the root, through placed
buffers that each drive at most eight gates, because the tree builder's
buffer every 200 um cost about 0.6 ns between a gate tap and its gates.
Gated and free branches are then evened out by buffers ahead of the highest
tree buffer that the early branches share, and registers far from their
cluster get a buffer chain of their own, so that no leaf wire is long.

``clk_out`` enters on the east edge and serves only the FIFO's read side and
the output register.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path at the slow corner
     - Estimate
   * - SRAM clock to read-data register
     - 9.05 ns clock to output from the SRAM's Liberty, plus 0.45 ns derate and 0.35 ns uncertainty, leaves about 1.9 ns for setup, wire and skew
   * - loop middle stage across the channel
     - 5 to 7 ns for up to 2.2 mm of wire (A_DOUT bit 0 of the west column or bit 63 of the east column, 1.7 mm along the channel and 0.5 mm across it), the forward select, two muxes, the adder and saturation
   * - write-back to SRAM inputs
     - 2 to 3 ns for up to 2.2 mm of wire, against an SRAM setup of about -0.9 ns
   * - bin from the aligner to the lane
     - one cycle for up to 1.8 mm of wire into the lane's input registers
   * - beam inputs
     - 4.7 ns outside, so the first register is within 200 um of the west edge
   * - ``s_axis_tready``
     - 9.0 ns outside leaves about 2.4 ns, so it comes from a register beside its pin
   * - ``m_axis_``
     - 9.0 ns outside of 20 ns, both directions

Port delays count from the mean clock arrival at the block's registers,
because the front-end's clock has the same insertion delay as the block's
tree (see the integration notes). The tree's insertion delay therefore does
not shorten a port budget. What binds is the spread of the port registers'
clock arrivals, which sign-off holds to 500 ps of the mean in a block with
macros, so the ``bist_dout`` registers need not stand at the south edge.

Hold is checked at the slow and the fast corner. The SRAM inputs need up to
1.0 ns of hold at the slow corner and 0.35 ns at the fast one, so delay
cells are budgeted on the SRAM inputs. Each SRAM BIST pin has a buffer of
its own at the pin, and every repair in the flow ends under a wire-length
limit of 800 um, so that no delay cell is left driving a long wire.

The first placement of the one-lane design (run P3) read both loop stages at
the slow corner with ideal clocks: the middle stage at +1.07 ns on its
longest run (``u_group0.cross_read[0]`` to the lane's result register) and
the write-back at +3.08 ns.

Power
-----

Metal1 carries the rails. Metal5 stripes run east to west across the cells
and over the SRAMs' Metal4 supply pins, and TopMetal1 stripes run north to
south. The block's supply pins are its TopMetal1 stripes. The chip's TopMetal2
straps feed them at their crossings only, at the pitch given in the
integration notes. Static IR drop must stay under 3% on each rail.
