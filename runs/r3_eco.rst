R3: electrical ECO on R2's routed database
==========================================

R2's ECO stage mended slew and capacitance misses with ``repair_design`` on
the extracted parasitics. Its new buffers sit on new nets that have no
extracted parasitics, so the repair took them for ideal wires: one
``sg13g2_buf_1`` was left driving 900 um. The flow's extraction counted 12
slew and capacitance misses before the ECO, and sign-off 14 after it. The stage now steps up the driver of each
net that breaks a limit, which keeps the extracted parasitics of every net
valid, and uses ``repair_design`` only for what that leaves. The repaired
nets are then checked again on their global routes.

The new ``flow/8_eco.tcl`` was run on R2's ``8_drt.odb`` and SPEF in a
working folder at 8 threads, followed by ``flow/9_final.tcl`` and ``signoff run --only slack,electrical``
on the result. Slack passed all 39 items (setup +0.364 ns, hold +0.094 ns,
as in R2). Electrical still failed::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_group2.u_sram_cross.u_macro/A_BIST_DIN[43] 0.6863 ns (at most 0.5952), u_group2.u_sram_cross.u_macro/A_BIST_DIN[42] 0.6713 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_group0.u_sram_power.u_macro/A_DOUT[1] 69.85 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_group3.u_sram_cross.u_macro/A_BIST_MEN 0.5023 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_group3.u_sram_cross.u_macro/A_BIST_MEN 0.4159 ns (at most 0.38)

The shift mode fails on the same pins. The other checks were not run on R3.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - R2
     - R3
   * - setup WNS at slow
     - +0.230 ns
     - +0.230 ns
   * - hold WNS at fast
     - +0.101 ns
     - +0.101 ns
   * - slew misses
     - 10, worst 1.70 ns at ``u_group0.u_sram_power.u_macro/A_BIST_ADDR[4]``
     - 4, worst 0.69 ns at ``u_group2.u_sram_cross.u_macro/A_BIST_DIN[43]``
   * - capacitance misses
     - 4 (``u_group2.cross_read`` flip-flops, 0.31 pF)
     - 1 (``u_group0.u_sram_power.u_macro/A_DOUT[1]``, 0.07 pF against 0.06)
   * - drivers stepped up
     -
     - 7 on the extracted parasitics, 2 twice on global routes
   * - nets rerouted
     - 104
     - 129
   * - stage time
     - 928 s
     - about 900 s

The slew limit at the SRAM inputs is 0.595 ns at the slow corner. Three of
the four misses left are BIST data inputs of the group 2 cross SRAM, each
driven over a long wire by a hold delay cell (``sg13g2_dlygate4sd3_1``),
which has no stronger size. The fourth is the group 3 cross SRAM's
``A_BIST_MEN``, already driven by an ``sg13g2_buf_16``. The capacitance miss is an SRAM data output, which
cannot be resized. Both want a buffer beside the pin, placed with the
extracted load in view, which the ECO does not do yet.
