R2: first full pass
===================

The frozen RTL (commit eeb4319) was taken from synthesis to GDS by
``make signoff THREADS=8`` at commit bafd111, with the estimate calibrated in
run R1, twice: once in the working checkout and once in a clean clone. The
clone's make was stopped once after detailed routing by a stray kill, and
resumed with the same command, which took it on from the routed database.
The two builds' logs agree line for line through detailed routing and the
ECO. The sign-off figures below are from the working checkout's build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placement, ideal clocks
     - +0.307
     - -0.210 (not repaired)
     - 44,537 synthesized cells
   * - clock tree, placement estimate
     - +0.139
     - +0.099
     - 1,673 hold buffers, 184 balancing buffers
   * - global route
     - +0.167
     - +0.039
     - no overflow; Metal2 33.1%, Metal3 32.1% used
   * - detailed route, extracted by the flow
     - +0.122
     - +0.041
     - no router violation; three antenna rounds (102, 12 and 3 nets); 2,696 s
   * - timing ECO, extracted by the flow
     - +0.230
     - +0.101
     - 14 buffers for 12 slew and capacitance misses, 37 hold buffers, 3 cells resized, 104 nets rerouted
   * - ``signoff run``
     - +0.364
     - +0.094
     - func at slow and fast; shift +4.254 and +0.094

Setup is read at the slow corner, hold at the fast one.

Sign-off
--------

``signoff run`` passed lock, design, size, structure, equiv, placement,
grid, crossings, antenna, bench, slack (39 items: setup and hold in func
and shift at slow, typical and fast), corners, coverage, macros, routing,
power, exceptions, clocks, constrained, sdc, gatesim, lvs, drc (without
the kit's extra rules), rtl, mutants, ir and goals. It failed electrical
and record::

   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_group0.u_sram_power.u_macro/A_BIST_ADDR[4] 1.7 ns (at most 0.5952), u_group0.u_sram_power.u_macro/A_BIST_ADDR[5] 1.293 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_group2.cross_read[27]$_DFF_PN0_/Q 308.3 fF (at most 300), u_group2.cross_read[28]$_DFF_PN0_/Q 307.5 fF (at most 300)
   error run: runs/signoff.csv has no row for ebla_dds: run once with --record, and commit it

A second whole ``signoff run --record`` on the working checkout's R2
database wrote the 14 main figures to ``runs/signoff.csv``. With the
electrical misses in ``signoff/pending`` it read electrical as open and
failed only on the pending row of the record itself, which was then
removed.

The ECO's slew repair split the net of ``bist_addr[4]`` with a new
``sg13g2_buf_1`` (``fanout29190``) that drives 900 um to the next buffer.
The new net had no extracted parasitics during the repair, so the weak
driver was not seen until the final extraction. The ECO stage now checks
the repaired nets again on their global routes and steps up the driver of
each net that still breaks a limit (run R3).

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - Limit
   * - ``clk_core`` insertion delay, extracted, slow (``make check-clock``)
     - 2.607 ns
     - 2.7 ns
   * - ``clk_core`` skew over 5,557 registers and 16 SRAM clock pins
     - 0.386 ns
     - 0.6 ns
   * - widest clock net
     - 8 pins
     - 8
   * - static IR drop, fed at the chip's straps
     - 0.046% (0.55 mV)
     - 3%
   * - power at 85 MHz, typical
     - 48.0 mW
     -
   * - placed cells, without fill
     - 59,081, 926,592 um2
     -
   * - utilization after routing
     - 55.5%
     -
   * - wire, vias
     - 5,264,918 um, 418,668
     -
   * - coverage
     - 99.7% of lines, 96.7% of branches
     - 90%
   * - ``bench_beam_cycles``
     - 64.92
     - 66

Correlation
-----------

With the estimate of R1's fit, the final database of R2 gave (``make
correlation``, 7,929 signal nets over 100 um)::

   layer            est R       ext R  R ratio       est C       ext C  C ratio  result
   Metal2      4.3700e-04  4.3740e-04    0.999  1.1800e-04  1.1751e-04    1.004    pass
   Metal3      4.4100e-04  4.4240e-04    0.997  1.4500e-04  1.4633e-04    0.991    pass
   Metal4      4.3700e-04  4.3531e-04    1.004  1.4300e-04  1.4155e-04    1.010    pass
   Metal5      4.4100e-04  4.4163e-04    0.999  1.8700e-04  1.8889e-04    0.990    pass

The fit comes from R1's layout, so this shows that it holds on another
placement and route of the same block, not an independent calibration.

Global-route setup WNS (+0.167 ns) lay 0.045 ns from the flow's extraction
of the routed database before the ECO (+0.122 ns) and 0.197 ns from
sign-off's after it (+0.364 ns), both within the limit of 0.3 ns. Stage
margins against sign-off (``flow/stage_slack.py``)::

   stage            setup    lost  margin    hold    lost  margin  result
   placement        0.307  -0.057   0.300  -0.537  -0.631   0.000    pass
   clock tree       0.139  -0.225   0.200   0.099   0.005   0.100    pass
   global route     0.167  -0.197   0.100   0.039  -0.055   0.150    pass

The margins are those the stages repair to: 0.3 ns of setup at placement,
0.2 and 0.1 ns at the clock tree, and 0.1 and 0.15 ns at global route. Hold
at placement is not repaired, so its margin is zero. Each check was seen to
fail: the correlation on R1, and the stage margins with a global-route
setup margin of -0.3 ns and with sign-off's setup set to -0.2 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R2's final database
   * - ``make check-clock`` (extracted, slow)
     - pass: insertion 2.607 ns, skew 0.386 ns, widest clock net 8 pins
   * - ``make scan-shift``
     - pass: 9 of 9 chains shifted through the final netlist (287 s)
   * - ``make four-state``
     - pass on the RTL; its fault cases (two outputs without reset) both caught
   * - ``make check-power-sources``
     - pass: the feed points generated from the final database equal the committed ones (2,400 on VDD, 2,304 on VSS)
   * - ``make check-floorplan``
     - failed in the clone's ``make signoff`` with 21,771 misses, every one a filler cell or an input antenna diode counted as logic in a column gap, because the check was written for the placed database; with fill and diodes left out (commit be995e6) it passes on the clone's final database: starting utilization 0.5200, die aspect 1.4991
   * - ``make correlation``
     - per-layer RC pass; ``stage_slack.py`` at bafd111 failed to read sign-off's figure names, which carry the corner; fixed in 375157e, after which it passed on the same files

All of these ran in the clone's ``make signoff`` after ``signoff run``,
which then ended with an error for the two failed checks. The fixed
floorplan check and ``stage_slack.py`` were run afterwards on the clone's
files.
