Run R7: clock tree on the default rule, enable copies, the ECO's slew hold
=========================================================================

Run R7 took R5's stitched database (``5_3_stitch.odb``, RTL and placement of
commit 56365a7) from the clock tree to GDS and views with
``make views THREADS=8`` in a build folder of its own, with the flow of
commit 2bad672. Against R5 and R6 it changed three things:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss it addresses
   * - clock trunk and tree nets on the default rule, no non-default rule
     - R5's 11 open nets (LVS, routing, parasitics) and 14 Metal5 minimum-area errors
   * - each clock gate copy takes a copy of the cell that forms its enable
     - R5's and R6's shift-mode setup miss on the reset bypass
   * - the ECO's slow-driver step-up (as R6) and its own slew limit of 2.25 ns
     - R5's functional setup miss, and the two slew misses that R5's and R6's reroute left

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow
     - Hold WNS at fast
     - Notes
   * - clock tree
     - +0.426 ns
     - +0.099 ns
     - 94 clock gate copies; latest sink 2.718 ns before extraction, as in R5
   * - global route
     - -0.604 ns before repair, -0.327 ns after (one endpoint)
     - +0.094 ns
     - 5 min 18 s of routing (R5: 18 min), 21.9% of resources, 0 overflow, 2,028 hold buffers
   * - detailed route
     -
     -
     - 0 violations; antenna repair took all five rounds (94, 6, 2, 3 and 1 nets)
   * - ECO, on the flow's extraction
     - -0.909 ns before; +0.201 ns after repair
     - -0.009 ns before; +0.150 ns after
     - 75 slew and capacitance misses under the ECO's limits, 31 drivers stepped up or buffered; 91 and then 4 slow drivers stepped up or buffered; 515 hold buffers; 1,357 nets rerouted; two antenna rounds
   * - final, flow's extraction
     - +0.150 ns
     - +0.089 ns
     - design area 4,794,898 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flow/check_clock.tcl`` on the final database with its slow SPEF
     - pass: insertion delay 2.641 ns (limit 2.7 ns), skew 0.396 ns (limit 0.6 ns), widest clock net 8 pins
   * - ``flow/correlation.py``, 12,207 routed nets over 100 um
     - fail on TopMetal1 resistance (estimate 0.812 of extracted); Metal2 to Metal5 within 2% in R and C, TopMetal1 capacitance 0.936
   * - ``flow/stage_slack.py`` with R7's sign-off report
     - stage margins pass (placement, clock tree, global route); global-route setup (-0.327 ns) lies 0.477 ns from sign-off's +0.150 ns, against 0.3 ns, fail
   * - ``tests/scan_shift/scan_shift.py`` on the final netlist
     - pass, 9 of 9 chains
   * - ``flow/power_sources.py`` on the final database
     - the feed points equal ``signoff/ebla_dds.power.toml``
   * - ``flow/check_views.py`` on R7's views and sign-off report
     - pass

Sign-off
--------

``signoff run --record`` in a clean clone of commit aeb2862 whose build
folder was R7's gave SIGNOFF FAIL, and wrote ``runs/signoff.csv``. Apart
from pending rows that R7 had cleared (functional setup, slew, the open
nets, minimum area, parasitics, record), the only failures are in shift
mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup, shift, slow
     - -0.746 ns, 8 endpoints, ``rst_core_n`` to ``u_group1.u_cross_gate.u_cell/GATE``
   * - slack, recovery, shift, slow
     - -0.342 ns, 44 endpoints, ``rst_core_n`` to read-data register resets
   * - slack, func
     - setup +0.150 ns at slow, hold +0.122 ns (worst of all corners and modes)
   * - electrical
     - pass at every corner in both modes; worst capacitance 292.7 fF against 300 fF
   * - lvs, routing, parasitics, drc (main rules), antenna
     - pass
   * - equiv, rtl, crossings, gatesim, coverage, mutants, IR, power, grid, placement, clocks, goals
     - pass; IR 0.041%, power 38.52 mW, port skew 0.243 ns, mutants 90.0%

The lock check read N/A in the clone, which has no locked copy beside it.

The shift-mode misses sit on the path from ``rst_core_n`` through the
``scan_mode`` reset bypass into the core reset tree, which the SDC bounds by
one ``clk_core`` period (11.76 ns) from the reset ports. The tree takes
about 9.4 ns, much of it in ``sg13g2_buf_1`` and ``_2`` stages that the
placement repair built for fanout and slew. The flow's SDC holds
``scan_mode`` low, so no stage times this path. R5 missed it by 0.281 ns at
one gate copy's enable; R7's enable copies add 94 loads to the tree after it
was built, and the miss grew to 0.746 ns with the recovery checks failing as
well. The cause is that the flow never sees the bypass; the next step is to
time the reset ports' bound in the flow with ``scan_mode`` free on the
reset path.

Run R8: the ECO with the reset bypass open
------------------------------------------

Run R8 took R7's routed database (``8_drt.odb``) through the ECO of commit
5524798, in a build folder of its own. The ECO's slow-driver step-up and
setup repair now run with ``scan_mode`` at 1, which opens the reset bypass
of shift mode; hold repair keeps the functional value. The rest of the ECO
is R7's.

.. list-table::
   :header-rows: 1

   * - Step
     - R7
     - R8
   * - slow drivers stepped up or buffered
     - 91, then 4
     - 108, then 6
   * - endpoints below the setup margin before the resizer's repair
     - 
     - 1, repaired to +0.201 ns
   * - nets rerouted
     - 1,357
     - 1,387
   * - final, flow's extraction
     - setup +0.150 ns, hold +0.089 ns
     - setup +0.158 ns, hold +0.094 ns

``signoff run --record`` in a clean clone of commit f31511c whose build
folder was R8's gave SIGNOFF FAIL on one item and wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - R7
     - R8
   * - setup, shift, slow (reset bypass)
     - -0.746 ns, 8 endpoints
     - -0.091 ns, 2 endpoints (``rst_core_n`` to ``u_group2.u_held_gate.u_cell_copy_2/GATE``)
   * - recovery, shift, slow (reset bypass)
     - -0.342 ns, 44 endpoints
     - pass
   * - setup, func, slow
     - +0.150 ns
     - +0.158 ns
   * - hold, worst of all corners and modes
     - +0.122 ns
     - +0.129 ns
   * - every other check
     - pass (lock N/A in the clone)
     - pass (lock N/A in the clone)

The ECO left the reset path above its 0.2 ns margin on its own extraction,
and the reroute after it lost 0.29 ns there. Own checks on R8:
``flow/check_clock.tcl`` passes (insertion delay 2.640 ns, skew 0.395 ns);
``tests/scan_shift/scan_shift.py`` passes on all nine chains;
``flow/check_views.py`` passes on R8's views; ``flow/correlation.py``
fails on TopMetal1 resistance alone (estimate 0.815 of extracted, Metal2 to
Metal5 within 2%); ``flow/stage_slack.py`` passes the stage margins and
fails global-route setup against sign-off (0.485 ns apart).
