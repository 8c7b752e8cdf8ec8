Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it. Each finding below gives
the failing case, its severity, the change made and the test or run that
covers it. Bench tests are named by their ``+test`` plusarg. A run in
``design.json`` can hold two of them (``+test=NAME,NEXT``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Beam A with shift 0 followed at once by beam B with shift 2 gives lane 0 two reads of group 2 in cycles 63 and 64. Every later slot of group 2 is then taken, and each write-back of B lands five cycles after its read. About half of all shift pairs do this.
     - serious
     - A group is never read in two consecutive cycles. The ingress leaves one cycle between packets, which keeps the last read of a beam and the first read of the next apart, and a write-back that meets a read waits one cycle, so the loop stays within four cycles. A beam pair takes 65 cycles.
     - bench ``test=boundary`` (all 16 pairs of shifts mod 4); assertions in ``ebla_bank_group`` (one access per group and cycle, write-back at most four cycles after its read); goal ``bench_beam_cycles`` from ``test=workload``
   * - 2
     - Beam A of cell 5 carries the last look and beam B of cell 5 follows at once. B's lookup comes before A's last write-back, so B is added into A's stack. A close at the look limit and a forced close followed at once by a beam of that cell fail the same way.
     - serious
     - A closing state, set in the table and its bypass as soon as the closing look, the look limit or the forced close is decoded. Beams of a closing, closed or draining cell wait.
     - bench ``test=close`` (each of the three closes, both output stacks checked)
   * - 3
     - Taking the reference exponent from the first look leaves no headroom. Full-scale looks give 2^23 per product and 256 looks reach 2^31, and a later look one step louder is scaled by 4, so Re and Im saturate after 64 looks.
     - serious
     - The reference is the first look's exponent plus a configured headroom (2 after reset), saturated at 15. Quieter looks are scaled down with rounding, louder looks are scaled up with saturation. The headroom is derived in the specification.
     - bench ``test=saturate`` (256-look full-scale stacks, exponents above and below the reference, saturation of each word)
   * - 4
     - A core reset alone while cell 9 is at beat 51 of 128 with ``m_axis_tready`` low. The flushed FIFO lets the next stack's TLAST end a packet of 179 beats that holds two cells. Clearing the output register instead drops ``m_axis_tvalid`` without a handshake, and an asynchronous cross clear can make the output register's load metastable.
     - serious
     - Each reset reaches the other domain as a synchronized flush request. An open output packet is ended with one beat that carries TLAST and a look count of zero, and ``m_axis_tvalid`` never falls without a handshake while ``rst_out_n`` is high.
     - bench ``test=reset_core`` and ``test=reset_out`` (each reset alone in mid-traffic with an output packet open and ``m_axis_tready`` low, then an access in the first cycle after the reset)
   * - 5
     - ``bist_en`` switches the SRAMs without the guard cycles of the SRAM datasheet, and BIST started during the initial sweep leaves its patterns in the banks, so first looks add to them.
     - serious
     - ``bist_en`` is registered before it drives the SRAMs' BIST enable, at every edge and without reset, so a core reset neither changes that enable between edges nor holds it past the guard cycles. BIST accesses are gated off while the core is in reset. The functional enables fall as soon as ``bist_en`` is seen and stay low for one cycle after its register falls. ``s_axis_tready`` is low during BIST, and leaving BIST clears the table and sweeps the banks again. The interface requires ``bist_men`` low in the guard cycles.
     - bench ``test=bist`` (BIST in mid-traffic and right after a reset, stacks checked afterwards); ``test=bist_after_reset`` (``bist_en`` first high at the 1st or 2nd edge after ``rst_core_n`` rises, or high through the reset, first access at the 3rd edge, data read back; BIST writes in reset and at the first two edges after it not taken); ``test=reset_during_bist`` (a core reset with ``bist_en`` falling after each of the first six edges of a BIST session and after the edge at which ``bist_en`` is first low)
   * - 6
     - The skew budget was spent twice. A 3.2 mm spine fed from one end spreads its taps by about 0.3 ns, SRAM clocks were to arrive 0.3 ns early, and gated against free branches adds about 0.1 ns, 0.7 to 0.9 ns in all against the 0.6 ns limit.
     - serious
     - The taps are fed by a balanced tree from the channel's centre, with at most 0.15 ns between taps. The skew budget is split into 0.15 ns between taps, 0.3 ns in the leaves and 0.1 ns gated against free, and SRAM clocks are balanced, not early.
     - ``make check-clock`` (``flow/check_clock.tcl``): insertion delay and skew at the slow corner over every ``clk_core`` sink, SRAM clock pins included, on the clock-tree database and on the final database with its extracted parasitics (run R2, and each release run since; for release 1.3 run R24: insertion 2.585 ns, skew 0.308 ns; for release 1.4 run R25: insertion 2.595 ns, skew 0.322 ns; its second layout, run R27: insertion 2.641 ns, skew 0.348 ns)
   * - 7
     - Hold at the SRAM inputs was not budgeted at the slow corner, where the SRAM's Liberty asks 0.7 to 1.0 ns, against 0.35 ns at the fast corner.
     - minor
     - Hold is met at both corners, with delay cells budgeted on the SRAM inputs and shared ahead of the BIST fan-out.
     - ``signoff run`` slack at the slow, typical and fast corners in both modes, on the routed and extracted database (run R2, and each release run since; for release 1.3 run R24: setup +0.275 ns, hold +0.140 ns; for release 1.4 run R25: setup +0.246 ns, hold +0.150 ns; its second layout, run R27: setup +0.263 ns, hold +0.146 ns)
   * - 8
     - The size figures disagreed. The unit table summed to about 28,600 cells, and 0.6 mm2 left under 9 um2 for each cell other than the flip-flops.
     - minor
     - The estimate is about 29,000 cells and 0.66 mm2, and the core about 8.8 mm2 (3.64 mm by 2.43 mm).
     - cell and area count at the first synthesis, in the run records
   * - 9
     - The drain stopped only on a full FIFO, with two reads in flight whose words were already cleared, so a bin could be lost.
     - minor
     - The drain issues a read only while a FIFO entry is free for it beyond those held for reads in flight.
     - bench ``test=backpressure`` (FIFO held full during a drain)

Second review
-------------

The plan was read again against the requirements for hazards at mode
changes, resets and port budgets. Each case below is stated as found, with
the outcome on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 10
     - The source has sent 20 beats of a beam when ``bist_en`` rises. It holds beat 21 and sends the rest once ``s_axis_tready`` rises after BIST. An ingress that restarts takes beat 21 as a header, and 44 beats go to a random cell or into the registers. A core reset alone does the same if the source keeps running.
     - serious
     - The ingress keeps the packet's framing through BIST and discards the rest of the packet. A first beat cannot be recognised by its content, so the interface makes ``rst_core_n`` the stream's AXI4-Stream reset, shared with the source.
     - bench ``test=bist`` (a beam interrupted by BIST, its rest sent afterwards); interface, Beam input stream
   * - 11
     - Cell 7 is draining with 40 of its 128 beats sent when ``bist_en`` rises. Without a flush the packet never gets TLAST and the next stack joins it, or the other 88 beats carry zeros under a valid look count.
     - serious
     - The drain stops on BIST entry and ends the open packet in the FIFO with an aborted beat.
     - bench ``test=bist`` (BIST during a drain with the FIFO full, one aborted beat required)
   * - 12
     - An SRAM access at the first clock edge after ``A_BIST_EN`` changes, which the SRAM datasheet forbids, on entry if the controller raises ``bist_men`` in the second BIST cycle and on exit if the functional enables rise one cycle after ``bist_en`` falls. A plain SRAM model does not show it.
     - serious
     - The functional enables stay low until the second edge after the registered BIST enable falls, and the interface requires ``bist_men`` low in the first two cycles of ``bist_en`` and the cycle in which it falls.
     - assertion in ``ebla_sram_2048x64`` (no access at the edge before or after a change of the BIST enable) in every bench run; bench checks of ``bist_men`` in the guard cycles; bench ``test=bist_after_reset`` and ``test=reset_during_bist`` (guard cycles across a core reset)
   * - 13
     - A core reset clears the FIFO's write pointer and starts the flush request together. If the pointer crosses first, the read side sends a stale entry whose TLAST closes the open packet with no aborted beat.
     - serious
     - The flush request crosses on two stages and the pointer on four, and the request blocks reads in the cycle in which it arrives, so the read side sees the request at least one edge ahead of the pointer's step even with a cycle lost to metastability.
     - assertion in ``ebla_async_fifo`` (while reads are open, the synchronized write pointer never moves back and never passes the read pointer by more than the depth) in every bench run; bench ``test=reset_core``, and ``test=out_clock_stop`` (``clk_out`` stopped for 2,000 to 8,000 ``clk_core`` cycles in mid-drain and restarted)
   * - 14
     - With port delays counted from the clock pin, the output budget of 2.4 ns for ``s_axis_tready`` and ``bist_dout`` is shorter than the tree's insertion delay of 2.6 ns.
     - none
     - Port delays count from the mean clock arrival at the block's registers, because the front-end's clock has the same insertion delay. What binds is the spread of the port registers' arrivals, which sign-off holds to 500 ps of the mean.
     - ``signoff run`` timing and clocks checks, both modes; integration notes, Clocks and port timing

One-lane change
---------------

Trial synthesis gave 44,009 cells with two lanes and 31,758 with one,
against about 32,000 instances, so the block moved to one lane at one beam
pair per 128 cycles (run S1, specification, Data flow). The changed plan was
reviewed in the same way. Rows 1 and 8 above describe the two-lane plan, and
the one-lane schedule below replaces the fix of row 1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Beam A (shift 0) reads bins 125 to 127 in groups 1 to 3 in cycles 125 to 127, and beam B (shift 1) follows at once and reads bins 1 to 3 in the same groups in cycles 128 to 130. All three of A's write-backs lose their slots, and in cycle 131 group 3 must write A's bin 127 while group 1 writes B's bin 1. The lane register holds each sum for one cycle only.
     - serious
     - Each bank group has a write-back register beside its SRAMs. A write-back whose slot is taken by a read is held there and written one cycle later, so the lane-to-group bus carries one word per cycle. The register keeps every write-back of its group, and the forward select reads it and the lane's result register.
     - bench ``test=boundary`` (back-to-back beams over all 16 pairs of shifts mod 4, exact 128-cycle spacing checked); assertions in ``ebla_bank_group`` (one access per group and cycle, write-back at most four cycles after its read, no write-back while one is held); goal ``bench_beam_cycles`` at most 128 from ``test=workload`` (127.92)
   * - 16
     - A beam packet that ends early lets three beams meet within four cycles. A (shift 0) reads group 2 in cycle 126, a one-beat packet (shift 1) reads it in cycle 129 and C (shift 2) in cycle 130, so A's write-back lands five cycles after its read, and a C of A's cell reads A's word outside the forward window.
     - serious
     - Every beam packet takes a window of 128 lane cycles from its first beat. The ingress accepts no packet before the window of the last beam lets the next first beat follow, so missing and out-of-range bins are idle cycles.
     - bench ``test=boundary``, short-packet section (a short packet of 1, 2, 31 or 63 beats between two full beams, all 16 combinations of shift steps mod 4, stacks checked, the review's case on one cell); every run checks that no packet is accepted inside a beam's window
   * - 17
     - The middle stage's longest run is about 2.2 mm, not 1.4 mm: A_DOUT bit 0 of the west column and bit 63 of the east column are each about 1.7 mm from the lane at the middle, plus about 0.5 mm across the channel. The write-back runs as far.
     - minor
     - The timing budgets state 2.2 mm for both loop stages.
     - both loop stages read at the slow corner in the first placement of the one-lane design (run P3)
   * - 18
     - Sections outside the changed one still described two lanes. An assertion of the two-lane rule (no group read in consecutive cycles) fires at every boundary with a shift step of 3 mod 4.
     - minor
     - The specification, micro-architecture and interface are rewritten for one lane. Only the assertions of one access per group and cycle and of a write-back within four cycles stay.
     - every bench run, with the assertions on
   * - 19
     - No planned run reaches the forward select. Beams of one cell meet on a pending word only when the second shift exceeds the first by 125 to 127, which the runs over shifts mod 4 and across closes do not pick.
     - minor
     - The bench adds back-to-back beams of one cell with shift steps of 125, 126 and 127.
     - bench ``test=boundary``, forward section (264 beams with steps of 127, 126 and 125 from first shifts 0, -1, -2, -3, -62 and -125, pending words on all four groups at each distance, near misses in cell and word that must not be forwarded)
