Runs R5 and R6: select copies, clock gate copies and the ECO's slow drivers
==========================================================================

Run R5 took the one-lane design from synthesis to GDS and views with
``make views THREADS=8`` in the working checkout, with the RTL and flow of
commit 56365a7. Against run R4 it changed five things, each aimed at one of
R4's misses:

.. list-table::
   :header-rows: 1

   * - Change
     - R4 miss it addresses
   * - the forward select registered once for each 32-bit word
     - setup, -0.194 ns from one select driving 128 mux selects
   * - a copy of each clock gate whose registers spread over 400 um
     - insertion delay, 2.979 ns from group 3's write-back gate
   * - a double-width clock rule with double spacing on Metal5
     - DRC M5.b and M5.e beside a clock wire
   * - the estimate's per-layer RC fitted to R4, and setup margins of 0.5 ns at placement and 0.4 ns at the clock tree
     - correlation and stage margins
   * - an output buffer behind each weak driver that breaks a limit in the ECO
     - slew and capacitance misses on hold delay cells

The outline is the frozen one (``runs/freeze.rst``).

Probes on R4's databases
------------------------

Two of these changes were first tried on R4's databases, each in a scratch
build folder with the flow of commit 8437dcc and R4's kit set-up, before
run R5.

.. list-table::
   :header-rows: 1

   * - Probe
     - Input
     - Result
   * - clock stage (``flow/6_cts.tcl``) with the clock gate copies, 4 threads
     - R4's ``5_3_stitch.odb``
     - 93 copies; latest sink before extraction 2.505 ns (R4: 3.077 ns), earliest 2.343 ns; setup +0.410 ns and hold +0.100 ns after the stage's repair
   * - the ECO's first steps (extracted parasitics, driver step-up with output buffers), no routing
     - R4's ``8_drt.odb`` and its SPEF
     - 27 drivers stepped up or buffered in one round; 37 slew and capacitance misses before, none after

Stages of R5
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow
     - Hold WNS at fast
     - Notes
   * - placement
     - +0.528 ns (ideal clocks)
     - not repaired
     - 54% utilization
   * - clock tree
     - +0.426 ns
     - +0.099 ns
     - 94 clock gate copies; latest sink 2.718 ns and earliest 2.546 ns before extraction
   * - global route
     - -0.889 ns before repair, -0.275 ns after (one endpoint)
     - +0.071 ns
     - 18 min of congestion iterations to 0 overflow, 22.2% of resources, 2,031 hold buffers
   * - detailed route
     - 
     - 
     - 0 violations; antenna repair took all five rounds (78, 8, 1, 1 and 1 nets)
   * - ECO, on the flow's extraction
     - -0.600 ns before, +0.035 ns after repair
     - +0.026 ns before, +0.100 ns after
     - 28 slew and capacitance misses, 15 drivers stepped up or buffered, 66 hold buffers, 346 nets rerouted
   * - final, flow's extraction
     - -0.170 ns (2 endpoints)
     - -0.025 ns
     -

Sign-off of R5
--------------

A whole ``signoff run`` (without ``--record``, into a folder outside the
checkout) gave SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup func -0.218 ns (2 endpoints, ``bist_sel`` to ``bist_dout``); setup shift -0.281 ns (2 endpoints, ``rst_core_n`` to a clock gate copy's enable); hold passes, 0.005 ns at fast
   * - electrical
     - 2 slew misses at slow, worst ``wire27183/A`` 2.543 ns against 2.507 ns; no capacitance miss
   * - lvs, routing, parasitics
     - 11 nets open, the clock trunk among them; 14 Metal5 minimum-area errors on clock nets
   * - drc
     - no marker (main rules); the Metal5 spacing errors of R4 are gone
   * - record
     - ``runs/signoff.csv`` holds R4's figures: synthesized cells 33,001 against 32,238
   * - equiv, crossings, coverage, mutants, gatesim, IR, power, antenna, grid, placement, goals
     - pass; IR 0.041%, power 38.21 mW, mutants 93.3%, coverage 99.7% and 96.4%

Findings
--------

**Clock rule.** The double-spacing rule cured the Metal5 spacing errors,
but the detailed router left 11 nets open and reported no violation. On
``clock_trunk_corner_net`` the routed Metal5 trunk stops at x = 655 um and
starts again at x = 1,001 um. Ten more clock nets are open, and 14 short
Metal5 pieces of clock nets break the minimum area. Run R7 routes the
trunk and tree with the default rule.

**BIST read path.** Both setup misses in the functional mode run from
``bist_sel`` to ``bist_dout`` through a ``sg13g2_buf_1`` driving 274 fF
(1.73 ns of slew) and an ``sg13g2_a22oi_1`` driving 132 fF (1.50 ns). R4's
misses had the same shape on the forward select (a ``nand2_1``, an
``a22oi_1`` and an ``a21oi_1`` at 1.65 to 1.73 ns). The resizer's setup
repair in the ECO stopped at +0.035 ns with these cells in place (RSZ-0062)
and lost 0.2 ns in the reroute.

**Reset to gate copies in shift mode.** ``scan_mode`` takes ``rst_core_n``
straight to every clock gate's enable cell. A gate copy shares the enable
cell of its gate, so one ``sg13g2_nand2b_1`` drove the enables of gates
far apart (130 fF, 1.2 ns of slew). The flow's SDC holds ``scan_mode``, so
no flow stage sees this path. Each copy now gets its own enable cell.

**Own checks.** ``tests/scan_shift/scan_shift.py`` shifted a marker
through all nine chains of R5's final netlist (9 passed, 0 failed), and
``make check-floorplan`` on R5's global placement passed (utilization
0.5205 in the frozen core, die aspect 1.4948).

**Clock figures.** ``make check-clock`` on R5's final database gave
2.191 ns of insertion delay and 0.533 ns of skew, within the limits. The
trunk that those figures measure is open, so they do not count.

Run R6: the ECO's slow drivers
------------------------------

Run R6 is R5's routed database taken through the ECO of commit ee8c418 in a
build folder of its own. Before the resizer's repair, the ECO now steps up
each driver on a path below the setup margin whose output slew exceeds
0.6 ns, or buffers its output where no stronger size exists, and the hold
margin is 0.15 ns (R5 lost 0.125 ns of hold on the SRAM data inputs from
the ECO's extraction to the final one).

.. list-table::
   :header-rows: 1

   * - Step
     - R5
     - R6
   * - slow drivers stepped up or buffered
     - 
     - 83, then 4
   * - hold buffers
     - 66
     - 485
   * - setup after repair, ECO's extraction
     - +0.035 ns, 3 endpoints below the margin
     - +0.217 ns
   * - nets rerouted
     - 346
     - 1,235
   * - final setup, flow's extraction
     - -0.170 ns
     - +0.194 ns
   * - final hold at fast, flow's extraction
     - -0.025 ns
     - -0.028 ns

``signoff run --only slack,electrical,parasitics`` on R6 gave functional
setup of +0.146 ns at slow (R5: -0.218 ns), so the setup that R5's reroute
lost came from weak drivers on long routed nets. Shift-mode setup stays
failed at -0.344 ns on the same reset path as R5, since R6 keeps R5's clock
tree and its shared enable cells. Hold passes by 3 ps at fast, and the two
slew misses remain (``wire27183/A`` at 2.554 ns, driven by an
``sg13g2_a22oi_1`` whose net the ECO rerouted after its last check). R6
also keeps R5's open clock nets, so it cannot sign off. The ECO now holds
slew to 2.25 ns in its own checks (commit 2bad672).
