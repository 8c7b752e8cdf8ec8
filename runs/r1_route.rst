R1: first route
===============

The clock-tree database of the RTL at commit 5c3cfe3 (44,415 synthesized
cells) was taken through the new global-route, detailed-route and final
stages at 6 threads, streamed to GDS and given to ``signoff run`` with every
check but the mutants. The estimate still used the kit flow's per-layer RC.
The run decided the RC calibration, the clock wire figures, the split of
clock nets over the fanout limit and the scan input buffers of run R2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - no overflow; Metal2 32.9%, Metal3 32.4%, Metal4 12.7%, Metal5 11.3%, TopMetal1 3.1% used; 163 s
   * - antenna repair at global route
     - 459 violations, 643 jumpers on 453 nets and 20 diodes, then none
   * - detailed route
     - 18,463 violations after the first pass, none after the last; three antenna rounds (96, 10 and 3 nets) each rerouted; 2,671 s, 6.0 GB
   * - GDS
     - 19 via kinds resolved, 15 s

Timing
------

Setup was read at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - clock tree, placement estimate
     - +0.122
     - +0.100
   * - global route estimate, after repair
     - +0.145
     - +0.046
   * - extracted (flow)
     - -0.878
     - -0.105
   * - extracted (``signoff run``)
     - -0.962
     - -0.068

The setup misses are BIST inputs to the far SRAM row, from the south edge to
the north SRAMs of group 3::

   -0.878  bist_din[44]  u_group3.u_sram_power.u_macro/A_BIST_DIN[44]
   -0.463  bist_din[47]  u_group3.u_sram_power.u_macro/A_BIST_DIN[47]
   -0.292  bist_ren      u_group3.u_sram_power.u_macro/A_BIST_REN

The clock check on the extracted database read 3.114 ns of insertion delay
and 0.831 ns of skew, against 2.430 and 0.348 ns at the clock tree stage.
The slowest sinks sit behind the clock gate of group 0's power read data,
whose leaf nets carried 0.40 pF extracted against 0.19 pF estimated.

Sign-off
--------

``signoff run`` passed design, size, structure, equiv, crossings, antenna,
placement, grid, bench, macros, parasitics, corners, coverage, constrained,
exceptions, clocks, sdc, power, routing, gatesim, lvs, rtl, ir, drc (without
the kit's extra rules) and goals. It failed slack and electrical::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_group2.u_sram_power.u_macro/A_BIST_DIN[6] 0.6722 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clock_tap_6_net/X 16 (at most 8)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_si[0], scan_si[1], scan_si[2], scan_si[3], scan_si[7]

Static IR drop was 0.036% (0.43 mV) with the supply fed at the crossings
with the chip's straps, and power 45.0 mW.

Correlation
-----------

``flow/correlation.py`` fitted the extraction's resistance and capacitance
per um of each layer over 8,508 routed signal nets of 100 um or more (clock
nets and nets with a non-default rule left out), with the vias' resistance
taken from the technology LEF. Metal1 carries no signal route and TopMetal1
only two signal nets, so neither is fitted.

.. list-table::
   :header-rows: 1

   * - Layer
     - R estimate (kohm/um)
     - R extracted
     - ratio
     - C estimate (pF/um)
     - C extracted
     - ratio
   * - Metal2
     - 2.54e-3
     - 4.37e-4
     - 5.80
     - 1.69e-4
     - 1.18e-4
     - 1.44
   * - Metal3
     - 1.54e-3
     - 4.41e-4
     - 3.50
     - 1.83e-4
     - 1.45e-4
     - 1.26
   * - Metal4
     - 6.31e-4
     - 4.37e-4
     - 1.45
     - 1.66e-4
     - 1.43e-4
     - 1.16
   * - Metal5
     - 6.84e-4
     - 4.41e-4
     - 1.55
     - 8.57e-5
     - 1.87e-4
     - 0.46

Every layer missed the 10% limit. The net totals agreed better (median
capacitance ratio 1.04, resistance 0.96), because the errors of the layers
cancel on a typical net. They do not cancel on the long Metal5 nets of the
BIST bus and the clock leaves, which the estimate gave half their
capacitance.

Fixes carried into R2
---------------------

- The estimate takes the fitted figures for Metal2 to Metal5 and the
  technology LEF's via resistances; the wire figures before global routing
  take the median per um of the extracted signal and clock nets.
- A clock net that the tree builder leaves over the fanout limit of 8 is
  split by position among new buffers.
- Each scan chain starts at a buffer beside its scan input.
