Ebla-DDS micro-architecture
===========================

The core domain is one pipeline from the beam input to the accumulator banks:
ingress, aligner, lane and bank groups, with the cell table beside the
ingress. The drain, the output FIFO and the output stream sit at the far end
of the channel. Every register but the two BIST enable registers has an
asynchronous reset, and every combinational path that crosses the channel
between the two ends starts and ends at a register.

Pipeline
--------

Edges are counted from the edge at which a beat is accepted on
``s_axis_tdata``. The second bin of a beat follows the first one cycle later
through every stage from the aligner on.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Unit
   * - a
     - captured beat, header decision of a first beat (a+1 for a first beat that met ready already high)
     - ``ebla_ingress``
   * - a+1
     - stack bin, group, word address, samples, exponent difference of the first bin
     - ``ebla_aligner``
   * - a+2
     - lane input registers, beside the lane
     - ``ebla_lane``
   * - a+3
     - eight 12 x 12 products; these registers drive the bank read
     - ``ebla_lane``
   * - a+4
     - SRAM captures the read address; sums P1, P2, Re, Im, the decoded shift and the forward match at distance 1; the forward select of the group
     - ``ebla_bank_group``, ``ebla_lane``
   * - a+5
     - read-data registers and the group's forward select; scaled products
     - ``ebla_bank_group``, ``ebla_lane``
   * - a+6
     - group select, forward select, 32-bit add and saturation into the result register
     - ``ebla_lane``
   * - a+7
     - SRAM captures the write-back, or the write-back register holds it when a read takes the slot
     - ``ebla_bank_group``
   * - a+8
     - SRAM captures a held write-back
     - ``ebla_bank_group``

The second bin's last write-back is done one edge later, so the last
write-back of a beat is done eight edges after the beat leaves the captured
register. ``LANE_LATENCY`` in the package holds that figure.

Ingress
-------

``s_axis_tready`` comes from a register. It is low in the cycle after every
accepted beat, in which the aligner sends the beat's second bin. During the
low cycle after a packet the header on ``s_axis_tuser`` is registered, so the
first beat of the next packet is accepted in the following cycle and decided
in the same cycle.

A 7-bit window counter is loaded with 127 when the first beat of a beam
packet leaves the captured register, and counts down to zero. Ready rises for
a new packet only once the counter is at 2 or below and no first beat of a
beam waits in the captured register, so the next first beat leaves the
captured register at least 128 cycles after the last one, however short the
packet was. A burst of full beam packets is accepted at one packet every 128
cycles, with no idle cycle of the lane between beams.

Between packets, ready rises for a beam header on the pins only when the cell
table reports its cell neither closing, closed nor draining, no drain holds or
is about to take the banks, and no sweep or BIST runs. The check covers a
close that is decided but not yet written, so a beam for a busy cell is not
accepted at all and every later packet waits behind it. A configuration header
passes the check at once. With no header on the pins, ready is high only while
every cell could take a beam.

A first beat that arrives while ready is already high has no registered
header. The header is registered with the beat and decided in the next cycle,
and the beat leaves the captured register in that same cycle. For this one
beat the aligner takes the cell and shift from the header register and the
exponent difference from the cell-table lookup, instead of from the context
registers that the decision loads. All three sit at the west end of the
channel. Ready stays high, so the second beat is accepted while the first is
decided and the packet takes no extra cycle. Ready was high with no header on
the pins only while every cell could take a beam and the banks were free, so
the decision cannot fail, and an assertion checks it. When such a first beat
is also the last beat of its packet, ready stays low for one more cycle, so
that the entry check of the next header sees the decision through the commit
bypass.

A first beat whose registered header fails its decision is held in the
captured register with ready low until the decision goes. The entry check
keeps this from happening, and an assertion checks that the hold never lasts
beyond one cycle.

Beam beats past the 64th are accepted and dropped. ``short_packets`` and
``long_packets`` are counted when the last beat of the packet leaves the
captured register. Configuration writes take effect one edge after their beat
is captured, in stream order.

Cell table
----------

Each of the 64 entries holds a state, a look count and a reference exponent.
The header decision reads the entry of the header's cell, and the entry is
written one edge later. Because the ingress leaves a cycle between packets,
the next header is decided after that write. A ``CLOSE`` write is applied to
its entry one edge after its beat is captured, which also precedes the next
header decision. The entry check of a header on the pins comes one cycle
earlier, so it takes a close that is decided but not yet written from a bypass
of the commit register and of the ``CLOSE`` decode.

A cell becomes closing at the decision of its closing beam or at its
``CLOSE`` write, and it enters the closed-stack queue one edge later. Every
closing cell becomes closed in a cycle in which the lane is idle, that is no
beam packet is in progress and the last write-back of the last beam is done.
Stacks therefore become closed in closing order, and the queue holds them in
that order.

Aligner
-------

The aligner adds the shift to the input bins 2k and 2k+1 and sends both to
the lane in consecutive cycles, in stack bin order. A stack bin outside 0 to
127 keeps its cycle as an idle one. The aligner must sit near the cell
table, because the exponent difference of a first beat comes from the
cell-table lookup in the same cycle.

Lane
----

The lane registers each bin on arrival, so that the run from the aligner,
whose sample registers stand by the beam inputs on the west edge, has a
cycle of its own. The products take one stage and their
sums a second. The sums stage also decodes the exponent difference into a
direction and a shift amount, so that the scaling stage starts from
registers. For d > 0 the sum is shifted right by 2d - 1, incremented and
shifted by one more bit, which rounds halves up. For d < 0 it is shifted left
by -2d and saturated to 32 bits.

The product registers drive the read request of the bin's group and the word
address to all four groups. In the same cycle the lane compares the bin's
group and address with those of the three bins before it, which stand in the
sum, scaled and result registers. A match with the sum register (distance 1)
is carried with the bin and selects the result register at the add. A match
with the scaled or result register (distance 2 or 3) is registered as a
forward request to the bin's group. The result register drives the
write-back word, its address and the request of its group, three edges after
the read.

Each word that saturates in the scaling or in the add sets a flag for one
cycle, and the drain counts up to one per word per cycle.

Bank groups
-----------

A group's two SRAMs share the address and enables. A lane read, a write-back
from the lane, a held write-back, a drain read and a drain or sweep write
select the port, and the functional memory enable is gated by the BIST guard.
A write-back from the lane that meets a lane read of the same group is
captured in the 139-bit write-back register (128 data bits and the address)
and written at the next edge. The register captures every write-back of its
group, not only the held ones, so that it holds the newest word for the
forward select. The group registers the lane's forward request and then
returns the write-back register in place of its read-data registers. The
request is registered four times, once for each 32-bit word of the mux, so
that no select net spans the whole crossbar.

The read-data registers are loaded, through a clock gate, in the cycle after
a read, including a BIST read. The drain and the BIST bus read them directly,
not through the forward select. Each group checks that it takes one access
per cycle, that a held write-back never meets another write-back, and that
each write-back comes three or four cycles after its read.

Drain
-----

The drain requests the banks while it is idle, the queue is not empty, no
status packet waits and the output side is not in reset. The ingress grants
the banks when the lane has been idle for two cycles and no beam that its
cell can take waits at the input. Request and grant are registers, because
the two units sit at opposite ends of the channel, and the ingress takes no
beam in the cycle after a grant.

A drain reads bins 0 to 127 one per cycle and writes zero to each word in the
next cycle. The FIFO word is written two cycles after the read, from the
group's read-data register through a four-way select. A read is issued only
while the FIFO has a free word for it beyond the reads still in flight (at most
three). The cell becomes idle when the FIFO word of bin 127 is written.

A status request waits while a stack is drained and goes ahead of any later
stack. The counters are captured and, when requested, cleared in the cycle in
which the status word is written. Counter events are registered once before
they reach the counters, so an event is counted two cycles after it happens.

The sweep of all 2,048 words in every group also belongs to the drain. It
runs after a core reset and after BIST, and ``s_axis_tready`` stays low until
it has finished.

Output FIFO and resets
----------------------

The FIFO holds eight words of 149 bits (data, ``TUSER`` and ``TLAST``) with
Gray pointers crossing on four stages. Each side sees the other side's reset
as a flag on a two-stage synchronizer, so the flag arrives ahead of any
pointer jump. The flag is taken from the other side's synchronized reset, not
from its pin, so that it falls only once that side has left reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Output side
   * - core reset
     - write pointer cleared; nothing is written during the sweep
     - reads stop while the flag is high; the read pointer is cleared when it falls; an open packet is ended by one aborted beat after the presented beat is accepted
   * - output reset
     - while the flag is high the write pointer is held at zero, the read pointer is ignored, nothing is written and no drain starts; a drain in progress goes on clearing without writing
     - pointer, output register and FIFO words cleared

``lost_stacks`` is counted once when the output-reset flag rises while a
drain is active or the FIFO is not empty. The FIFO words are cleared by the
output reset and not by the core reset, because only the output side reads
them and a core reset must not change a word that the output side may be
loading. Their clock gates are not opened during reset.

BIST
----

``bist_en`` is registered once and drives every ``A_BIST_EN``. The register
and its one-cycle copy take no reset, so that the BIST enable changes only
just after an edge, also when a core reset is asserted or released, and the
controller's guard cycles hold. ``bist_men`` reaches the SRAMs through a gate
on the synchronized core reset, so no BIST access is taken during reset. The
functional memory enables are low while ``bist_en`` or its register is high
and for one cycle after the register falls, and ready is loaded low from the
same condition. The rest of the core reacts one cycle after ``bist_en`` is
first sampled high: the captured beat, the aligner and the lane are flushed,
the packet in progress is marked to be discarded after BIST, the closed-stack
queue is emptied and every cell becomes idle. A drain in progress is ended in
the FIFO by an aborted beat as soon as the FIFO has a free word. The
registers, the counters and a waiting status request are kept. ``bist_dout``
is loaded, through a clock gate, while BIST is active.

Clock gates
-----------

Clock gates serve the captured beat, the look-limit and headroom registers,
the look count and reference of each cell, the closed-stack queue, each
counter, the aligner and lane data stages, the read-data registers, the FIFO
words, the output register and ``bist_dout``. ``scan_en`` opens every gate.
A gate is also open during reset, so that the registers behind it take their
reset value at a clock edge even when a simulation gives the reset no falling
edge. The FIFO words are the exception given above.

Size
----

The first synthesis with two lanes (run S1, flow/synth.tcl) gave 44,009
cells and 0.62 mm2 of standard cells, with 5,741 flip-flops and 107 clock
gates. The flip-flops divide between the units as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - ``ebla_async_fifo``
     - 1,238
   * - ``ebla_cell_table``
     - 1,065
   * - ``ebla_lane`` (each)
     - 885
   * - ``ebla_drain``
     - 600
   * - ``ebla_ingress``
     - 176
   * - ``ebla_out_stream``
     - 158
   * - ``ebla_bank_group`` (each)
     - 130
   * - ``ebla_aligner``
     - 118
   * - ``ebla_bist_bus``
     - 66

The frozen one-lane RTL gave 32,238 cells and 5,237 flip-flops, the lane
with its input registers holding 701 of them and each bank group 276 with
its write-back register (run R4). The copies of the forward select bring
each bank group to 279 flip-flops and the block to 5,249, in 33,001 cells
(run R5).

The assertions are not part of the netlist, so synthesis must remove them
(``chformal -remove``) before mapping, and the registers that only feed them
go with them. Each block of assertions checks only once its reset has acted,
from a flag that an initial statement clears and the reset sets. A simulation
that holds the reset low from time zero gives no falling edge, so the first
clock edge would otherwise check random register values.

The 32-bit add and saturation of the accumulate loop need a delay-driven
adder. Mapped for area, it becomes a ripple of about 28 gates, and the stage
then takes about 9.6 ns at the slow corner before any wire, which leaves no
room for the crossing of the macro field.

Port behaviour in corner cases
------------------------------

- ``s_axis_tready`` comes from a register, so it can still be high in the
  first cycle in which ``bist_en`` is high. A beat accepted in that cycle
  belongs to the packet in progress and is discarded with it.
- A packet in progress when BIST begins is not counted as short or long.
- A drain ended by BIST before it had written a beat still writes its aborted
  beat, which then forms a packet of one beat.
- ``lost_stacks`` counts an output reset that finds only a status word in the
  FIFO.
- Stacks are drained in closing order. This is the order in which they become
  closed, because every closing stack becomes closed in the same idle cycle.
- A one-beat packet whose beat met ready already high is followed by two
  cycles of low ready.
