Ebla-DDS interface
==================

Ebla-DDS takes range-compressed Doppler beams of two receive chains on one
AXI4-Stream input, stacks their products by ground cell and sends each closed
stack on an AXI4-Stream output in its own clock domain. This document states
what is seen at every port and register, and is the reference for the
testbench and the Python model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 85 MHz in ``func``, 25 MHz in ``shift``
   * - ``clk_out``
     - in
     - 1
     - Output clock, 50 MHz in ``func``, 25 MHz in ``shift``, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core domain reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``rst_out_n``
     - in
     - 1
     - Output domain reset, active low, asserted asynchronously, released through a two-stage synchronizer

Both clocks must run while either reset is asserted and for at least 16 cycles
of ``clk_out`` after either reset is released. Outside these windows either
clock may stop and restart. Each reset must stay low for at least 8 cycles of
``clk_out``, because the flush of the output FIFO relies on the other domain
seeing it. The two resets can be asserted and released in any order.

Beam input stream
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted when high together with ``s_axis_tvalid``; driven from a register
   * - ``s_axis_tdata``
     - in
     - 96
     - Samples, or one configuration write
   * - ``s_axis_tuser``
     - in
     - 20
     - Packet header, read on the first beat of each packet only
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet

All inputs are sampled on the rising edge of ``clk_core``. A beat is
transferred in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The first beat after reset, and the first beat after a beat with
``s_axis_tlast`` high, starts a packet.

A first beat cannot be told from any other by its content, so the beam
source must share ``rst_core_n`` as its AXI4-Stream reset (ARESETn). It is
reset with the core and starts with a new packet afterwards. BIST does not
reset the source, which holds its beat while ``s_axis_tready`` is low, and the
rest of a packet interrupted by BIST is accepted and discarded (see Memory
BIST).

Header, ``s_axis_tuser`` on the first beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - kind
     - 0 beam packet, 1 configuration packet
   * - 6:1
     - cell
     - ground cell, 0 to 63
   * - 14:7
     - shift
     - range-migration correction in bins, two's complement, -128 to 127
   * - 18:15
     - exponent
     - block exponent of the beam, 0 to 15
   * - 19
     - last
     - last look of the cell

Fields other than kind are ignored in a configuration packet.

Beam packet
~~~~~~~~~~~

A beam packet has 64 beats. Beat k (k = 0 to 63) carries input bins 2k and
2k+1 of both chains. Each sample is a 12-bit two's complement I and Q pair.

.. list-table::
   :header-rows: 1

   * - ``s_axis_tdata`` bits
     - Sample
   * - 11:0, 23:12
     - chain 1, bin 2k, I and Q
   * - 35:24, 47:36
     - chain 1, bin 2k+1, I and Q
   * - 59:48, 71:60
     - chain 2, bin 2k, I and Q
   * - 83:72, 95:84
     - chain 2, bin 2k+1, I and Q

A packet that ends before beat 64 is short: the bins that it did not carry
add nothing, the beam still counts as a look, and the counter
``short_packets`` is incremented. A packet whose beat 64 has ``s_axis_tlast``
low is long: its beats after the 64th are accepted and discarded up to and
including the one with ``s_axis_tlast`` high, and the counter
``long_packets`` is incremented. A packet abandoned by BIST counts in
neither counter, and neither does the discarded rest of it.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each beat of a configuration packet is one register write, with the address
in ``s_axis_tdata[39:32]`` and the data in ``s_axis_tdata[31:0]``. Other bits
are ignored. A packet may have any number of beats. Writes take effect in
stream order: a write applies to every beam packet that follows it on the
stream and to none that precedes it.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``m_axis_tvalid``
     - out
     - 1
     - Beat valid, driven from a register
   * - ``m_axis_tready``
     - in
     - 1
     - Beat accepted when high together with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - One range bin of a stack, or the status words
   * - ``m_axis_tuser``
     - out
     - 20
     - Packet header, the same on every beat of a packet
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a packet

All outputs change on the rising edge of ``clk_out`` and are driven from
registers. Once ``m_axis_tvalid`` is high, it and the other outputs hold
until the beat is accepted, while ``rst_out_n`` is high.

``m_axis_tuser``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - kind
     - 0 stack packet, 1 status packet
   * - 6:1
     - cell
     - ground cell of the stack
   * - 15:7
     - looks
     - number of looks in the stack, 1 to 256; 0 marks an aborted packet
   * - 19:16
     - reference
     - reference exponent of the stack

A stack packet has 128 beats, one per stack bin from bin 0 to bin 127, with
``m_axis_tlast`` on bin 127. Each beat holds the four accumulators of the bin
as 32-bit two's complement words.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tdata`` bits
     - Word
   * - 31:0
     - P1, chain-1 power
   * - 63:32
     - P2, chain-2 power
   * - 95:64
     - Re, real part of the cross product
   * - 127:96
     - Im, imaginary part of the cross product

A status packet is one beat with ``m_axis_tlast`` high, kind 1 and the other
``m_axis_tuser`` fields zero. It carries the 16-bit counters, each of which
stops at 65535.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tdata`` bits
     - Counter
     - Counts
   * - 15:0
     - ``short_packets``
     - beam packets shorter than 64 beats
   * - 31:16
     - ``long_packets``
     - beam packets longer than 64 beats
   * - 47:32
     - ``sat_p1``
     - updates in which P1 saturated
   * - 63:48
     - ``sat_p2``
     - updates in which P2 saturated
   * - 79:64
     - ``sat_re``
     - updates in which Re saturated
   * - 95:80
     - ``sat_im``
     - updates in which Im saturated
   * - 111:96
     - ``bad_writes``
     - configuration writes to an address that is not in the register map
   * - 127:112
     - ``lost_stacks``
     - output resets that found a stack or a status word in the FIFO, or a stack being drained; a beat already in the output register may count or not

An aborted packet ends with one beat whose ``m_axis_tlast`` is high, whose
looks field is 0, whose cell is that of the packet it ends, and whose other
fields and data are 0.

Registers
---------

Registers are written by configuration packets and are reset by
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``LOOK_LIMIT``
     - 8:0
     - 256
     - looks at which a stack closes; 0 and values above 256 act as 256
   * - 0x01
     - ``HEADROOM``
     - 3:0
     - 2
     - steps added to a stack's first exponent to give its reference exponent
   * - 0x02
     - ``CLOSE``
     - 5:0
     - none
     - forced close of the cell written
   * - 0x03
     - ``STATUS``
     - 0
     - none
     - requests a status packet; with bit 0 set the counters are cleared once captured

Unused bits are ignored. ``LOOK_LIMIT`` and ``HEADROOM`` read back only
through their effect.

Stacking
--------

Products
~~~~~~~~

For each input bin, with chain-1 sample (I1, Q1) and chain-2 sample (I2, Q2):

.. list-table::
   :header-rows: 1

   * - Word
     - Product
   * - P1
     - I1 * I1 + Q1 * Q1
   * - P2
     - I2 * I2 + Q2 * Q2
   * - Re
     - I1 * I2 + Q1 * Q2
   * - Im
     - Q1 * I2 - I1 * Q2

Each product is exact, within -2^23 to 2^23.

Shift
~~~~~

Input bin i of a beam with shift s adds into stack bin i + s. Stack bins
outside 0 to 127 are dropped.

Exponent scaling
~~~~~~~~~~~~~~~~

The first look of a stack sets its reference exponent R to the look's
exponent plus ``HEADROOM``, or 15 if the sum is larger. A look with exponent
e has d = R - e. For d > 0 each product p is scaled to
floor((p + 2^(2d-1)) / 2^(2d)), that is rounded to nearest with halves toward
plus infinity. For d = 0 it is taken as it is. For d < 0 it is multiplied by
2^(-2d) and saturated to the 32-bit range -2^31 to 2^31 - 1.

Accumulation
~~~~~~~~~~~~

Each scaled product is added into its 32-bit word with saturation to
-2^31 to 2^31 - 1. A word that saturates in the scaling or in the addition of
one bin increments its counter by one. With the default headroom a
full-scale product is 2^19 after scaling, so 256 full-scale looks at the
first look's exponent reach 2^27 without saturation.

Stack states
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
   * - idle
     - after reset, after BIST, and when its drain has cleared the last word
   * - open
     - a beam packet arrives for an idle cell; the look count is 1
   * - closing
     - a beam packet carries the last flag, or brings the look count to ``LOOK_LIMIT`` or above, or ``CLOSE`` names an open cell
   * - closed
     - the last update of a closing stack has been written
   * - draining
     - its drain has started

A beam packet for an open cell adds to its stack and increments its look
count. A beam packet with the last flag for an idle cell opens and closes a
stack of one look. ``CLOSE`` for a cell that is not open has no effect. A
beam packet for a cell that is closing, closed or draining is not accepted
until that cell is idle again. It stalls the stream, and every later packet
waits behind it.

Drain
~~~~~

Closed stacks are drained one at a time, in the order in which they became
closed. A drain reads each bin of the stack from bin 0 to bin 127, sends it
as one beat and writes it to zero. The drain of a stack starts only while no
beam packet is being processed and none waits at the input that can be
accepted. Once started, it runs to the end of its stack, and beam packets
wait for it.

Status
~~~~~~

A write to ``STATUS`` requests one status packet. The counters are captured
when the packet enters the output FIFO, after the stack being drained at the
time of the write, if any, and before any later stack. Requests made while
one waits are merged into it, and their clear bits are combined by OR. A
status packet holds the events of the packets ahead of the write.
Saturations of the last beam packet before the write can be counted in the
next status packet instead.

Throughput
~~~~~~~~~~

The block accepts at most one beat every second cycle of ``clk_core``, since
the lane takes the two bins of a beat in consecutive cycles. Every beam packet
takes a window of 128 lane cycles from its first beat, even when it ends
early, and no packet of either kind is accepted before the window of the last
beam packet lets its first beat follow at once. In a burst of back-to-back
beam packets (each first beat valid from the cycle after the last beat of the
packet before) for open or idle cells, the first beat of each beam packet is
therefore accepted exactly 128 cycles after that of the one before, with
``s_axis_tready`` low in every second cycle and high in the others. This meets
the mean of at most 128 cycles per beam pair. A first beat whose
``s_axis_tvalid`` rises later can be accepted a cycle later. After a short
beam packet, the first beat of the next packet, of either kind, is accepted no
earlier than 128 cycles after the short packet's first beat. A configuration
packet takes no window, so the packet after it is accepted as soon as the gap
after its last beat and the window of the last beam packet allow.

The output carries at most one beat per cycle of ``clk_out``, and a stack
packet can have idle cycles between its beats.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_core_n`` low alone
     - ``rst_out_n`` low alone
   * - ``s_axis_tready``
     - low while asserted, and after release until the banks are swept (2,048 cycles and the synchronizer)
     - unaffected
   * - ``m_axis_tvalid``
     - a beat presented within three cycles of ``clk_out`` after ``rst_core_n`` falls stays until accepted; an open packet is then ended by an aborted beat; the rest of the FIFO content is discarded
     - low while asserted, and after release until new data reaches the output
   * - ``bist_men``
     - ignored while asserted and at the first two rising edges of ``clk_core`` after release
     - unaffected
   * - ``bist_dout``
     - 0 while asserted
     - unaffected
   * - stacks and counters
     - all stacks, counters and registers are lost
     - the stack in the FIFO or being drained is lost; its drain still clears it; ``lost_stacks`` is incremented

A packet is open at the output from the presentation of its first beat until
the presentation of its beat with ``m_axis_tlast``. Each reset reaches the
other domain as a synchronized flush request. While ``rst_out_n`` is low and
for the synchronizer's delay after it rises, no drain starts, and closed
stacks wait.

Where the two resets overlap, each domain acts as for its own reset.
``lost_stacks`` counts a stack only if the core has written it to the FIFO,
or was draining it, since the last reset of either domain.

Memory BIST
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``bist_en``
     - in
     - 1
     - BIST mode
   * - ``bist_men``
     - in
     - 8
     - memory enable of each SRAM
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - write and read enable, shared
   * - ``bist_addr``
     - in
     - 11
     - word address, shared
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - write data and bit mask, shared
   * - ``bist_sel``
     - in
     - 3
     - SRAM whose read data drives ``bist_dout``
   * - ``bist_dout``
     - out
     - 64
     - read data, driven from a register

SRAM index n is group n / 2, with n even for the power SRAM ({P2, P1}) and
n odd for the cross SRAM ({Im, Re}). Word address cell * 32 + bin / 4 of
group bin mod 4 holds stack bin ``bin`` of ``cell``, with P1 or Re in bits
31:0.

``bist_en`` is registered once before it drives the SRAMs' BIST enable, at
every rising edge of ``clk_core`` and also while ``rst_core_n`` is low. The
BIST inputs other than ``bist_en`` drive the SRAMs without registers, so a
BIST access at a rising edge of ``clk_core`` takes the inputs set up before
it. The SRAMs must see no access in the cycle before and the cycle after their
BIST enable changes, so the controller must hold ``bist_men`` low in the first
two cycles in which ``bist_en`` is high and in the cycle in which it falls,
whatever the resets do. BIST accesses are taken only while the core is out of
reset, from the third rising edge of ``clk_core`` after ``rst_core_n`` rises.
A BIST access at an edge close to the fall of ``rst_core_n`` can be cut, and
the word that it addresses is then undefined. A read at edge t appears on
``bist_dout`` after edge t+2, selected by ``bist_sel`` at edge t+2. Each
SRAM's read data, as ``bist_dout`` shows it, is held until the next read of
that SRAM, and is 0 from a core reset until its first read.

Entering BIST stops the block: the functional memory enables fall in the
cycle in which ``bist_en`` is first seen high and stay low for one cycle
after the registered enable falls, ``s_axis_tready`` is low, a beam in
progress is abandoned, and a stack packet that was being drained is ended in
the FIFO by an aborted beat. Leaving BIST acts on the stacks as a core reset
does: every cell becomes idle, the counters are kept, and the banks are
swept before ``s_axis_tready`` rises. The rest of an input packet that was in
progress when BIST began is accepted after BIST and discarded. Because
``s_axis_tready`` comes from a register, a beat can still be accepted at the
first rising edge at which ``bist_en`` is high. That beat belongs to the
packet in progress, or starts one, and is discarded with it.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode; bypasses the reset synchronizers
   * - ``scan_si``
     - in
     - 9
     - chain inputs, chains 0 to 7 on ``clk_core``, chain 8 on ``clk_out``
   * - ``scan_so``
     - out
     - 9
     - chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are low. Chains are
stitched in the layout, and ``scan_so`` is low in the RTL.

Orders that are free
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two beams of one cell, back to back
     - both are added; an update reads the value that the previous one writes
   * - a beam and the drain
     - the drain never overlaps a beam; a drain in progress finishes first, a waiting beam starts first
   * - a beam and a configuration write
     - stream order
   * - a beam for a cell closed by the previous packet
     - waits until that cell's drain has ended
   * - BIST and traffic
     - BIST wins at once; see Memory BIST
   * - status request and a drain
     - the status packet follows the drain in progress
   * - the two resets
     - either order, together or apart
