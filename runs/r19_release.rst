Release 1.3: spare cells and the open points of release 1.2
=============================================================

Release 1.3 adds spare cells in the base layers and goes after the points
that the reports of release 1.2 (run R18) left open. The RTL, outline,
targets and locked limits are unchanged. Runs B1, E4, E5, D3 and D4 below
are probes; R19 and R20 are runs of the new flow from empty build folders
that did not converge in detailed routing; R21 and R22 go on in R19's
folder with the fixes that D3 and D4 found. R22 passes every sign-off check
but the record against release 1.2's, and every own check; its ``signoff run
--record`` passes and its record is committed. Release 1.3 is not made:
the second ``make signoff`` from a clean clone of the record commit is
still to come, and release 1.2 (commit ec2eeed, run R18) stays the
signed-off release.

Probes
------

B1: R18's flow again
~~~~~~~~~~~~~~~~~~~~

A clean clone of f2b9106 (R18's flow; the Makefile change of that commit
only keeps a refit of the wire estimate from running synthesis again) ran
``make final THREADS=8`` from an empty folder. It repeated R18 exactly up
to global route (placement +0.506 / -0.203 ns, clock tree +0.416 / +0.099
ns, global route final +0.110 / +0.128 ns, 19 drivers stepped up) and was
stopped in detailed routing to free the cores. Synthesis took 20 s.

On its global-route database, ``place17024`` (R18's worst path at
sign-off, ``bist_sel[0]`` to ``u_bist_bus.bist_dout[22]``) is an
``sg13g2_buf_1`` driving 181 fF at a 1.142 ns slew, against 213 fF and
1.34 ns extracted in R18: the extraction reads 1.18 times the global-route
capacitance on that net. The path's slack on global routes was +0.632 ns,
0.522 ns above the worst (+0.110 ns), just outside the 0.5 ns window in
which the global-route step-up looked; extracted, the path became the worst
(+0.312 ns). The miss therefore came from the window, not from the
threshold alone: the stepped-up set depended on a slack ranking that
extraction reorders. The reset tree's last placement buffer
``fanout30479`` drove 193 fF at 1.22 ns on global routes. At the same
stage 527 X1 and 70 X2 outputs were over 0.75 ns, and 845 and 143 over
0.65 ns.

E4: does TopMetal1's capacitance estimate steer the layers?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/e4_topmetal1.tcl`` routes B1's clock-tree database globally with the
flow's settings (30% critical nets, resistance-aware), once with the
estimate of ``rc.tcl`` (TopMetal1 1.05e-4 pF/um) and once with 3.0e-4:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.05e-4 pF/um
     - 3.0e-4 pF/um
   * - Metal2
     - 967.8 mm
     - 972.0 mm
   * - Metal3
     - 1,920.4 mm
     - 1,922.1 mm
   * - Metal4
     - 1,256.6 mm
     - 1,246.7 mm
   * - Metal5
     - 1,942.7 mm
     - 1,940.3 mm
   * - TopMetal1
     - 114.6 mm
     - 120.1 mm

Nearly three times the capacitance moves TopMetal1's wire by 5%, and in the
direction opposite to a cost that penalises it. The nets that reach
TopMetal1 are the worst 30% by placement slack, which the single signal-wire
figure of the estimate times, routed for resistance; TopMetal1's
capacitance does not choose them. The earlier reading, that each refit
moved the wire (``runs/correlation.rst``), compared runs that also differed
in other changes. TopMetal1's capacitance is therefore fitted to the final
layouts of R16 and R18, which were made by this rule and both extracted
9.39e-5 pF/um (``flow/kit.py``, commit 4a3b448).

E5: the flow's own static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On B1's global-route database, the flow's decap step (``flow/fill.tcl``)
was repeated in a session that wrote PDNSim's node voltages before and
after the decap insertion:

- Feed points: the flow's ``analyze_power_grid`` is given none, so PDNSim
  feeds the grid from its default bump array (140 um pitch on the top
  layer), where sign-off feeds it at the 48 crossings of the chip's
  TopMetal2 straps with each rail (``signoff/ebla_dds.power.toml``).
- Power: 121 mW at the slow corner from OpenSTA's default activity, against
  38.65 mW on the testbench's workload that sign-off uses (typical corner).
  Leakage was 152 uW before and 158 uW after the decap cells.
- The decap cells' own leakage (Liberty, per cell): ``sg13g2_decap_8``
  197 pW at slow (1.08 V, 125 C), 791 pW at typical (1.2 V, 25 C) and
  2,937 pW at fast (1.32 V, -40 C); ``sg13g2_decap_4`` half of each. Their
  leakage is gate leakage and follows the voltage, so it is lowest at the
  slow, hot corner. For 1 nF of cells (29,934 here) that is 6 uW, which
  the session's leakage figure shows.
- The worst drop went from 4.64 mV (at x 1,149 um, y 1,282 um) to 13.6 mV
  (at x 922 um, y 1,054 um). Over the 51,996 cells present in both
  analyses the median change is 0.000 mV; the cells that lost most, 11.0 to
  11.2 mV, all lie within 10 um of (918, 1,054), where 432 cells before and
  786 after (decap cells included) read a worst drop of 3.85 and 13.59 mV.
  The rise is one local spot of the flow's own grid model around new decap
  cells, not more current, and sign-off's drop with the same cells stayed at
  0.540 mV (R18). Why PDNSim's grid loses conduction there was not traced
  further.

The decap placement still ranks places by this figure before any decap cell
is placed (4.64 mV here), which has none of that spot; it was not changed to
sign-off's feed points or workload power.

Flow changes
------------

Spare cells (``flow/spares.tcl``, ``flow/check_spares.tcl``)
    805 spare cells in 127 clusters, inserted in the global-placement stage
    before legalization; kinds, mix and use are in the integration notes,
    section Spare cells. The scan stitch leaves them off the chains. ``make
    check-spares`` is one of ``make signoff``'s own checks; ``make
    check-spares-faults`` breaks four spares (one unplaced, one input
    disconnected, one output loaded, one flip-flop's SCD on a register's
    output) and names each. On R19's global-route database the farthest
    register is 98.2 um from a spare, the spares with their tie cells take
    22,917.7 um2, and the core's utilization with them is 57.5% (cells
    without fill and decap, SRAMs included).

Designed trees (``flow/signal_trees.tcl``)
    Timing-driven global placement leaves the resets, ``scan_en`` and
    ``bist_sel`` as chains of ``sg13g2_buf_1`` of fanout 8. The placement
    stage takes those buffers out (644 on the core reset, 224 on the output
    reset, 818 on ``scan_en``, 45, 31 and 20 on ``bist_sel[0:2]``) and builds
    trees of fanout 8 by halving the sinks' spread at the median, each
    buffer stepped up until its loads see at most 0.4 ns on placement
    parasitics. The reports of placement, clock tree, global route and the
    final stage give each tree's levels, sinks, worst slew and insertion
    delay; the placement repair adds repeaters on the long top-level wires,
    and later hold repairs add delay cells, which the walk counts as levels.

Drive-strength rule
    Every output over ``STEP_UP_SLEW`` (0.63 ns, from B1's ratio of 1.18)
    takes the next drive strength of its function at placement and on global
    routes, whatever its slack; the ECO steps up outputs over 0.6 ns on
    paths within 0.5 ns of the worst (before: below its setup margin).
    ``make worst-paths`` now fails if an output on a setup path within
    0.5 ns of the worst has more than 0.75 ns of slew (FLW 136), with a
    fault case in ``make worst-paths-faults``.

Hold at global route
    ``GRT_HOLD_MARGIN`` 0.25 ns (was 0.15), from R18's loss of 0.043 ns at
    the worst hold endpoint between global route and extraction and the
    ECO's margin of 0.15 ns.

TopMetal1 capacitance
    9.39e-5 pF/um, fitted to R16 and R18 (E4 above).

Antenna deck (``flow/antenna_deck.py``)
    ``make antenna-deck`` runs the kit's antenna deck and a stricter copy
    (a diode counts for a metal's ratio only if it is on the net up to that
    metal) on the final GDS and fails on any violation of the kit's deck;
    ``make antenna-deck-faults`` runs it on a generated inverter with and
    without 2,000 um2 of Metal2 on its input (passes alone, 12 violations
    with the antenna).

Global route's session after its antenna repair (``flow/7_2_grt_repair.tcl``)
    The first attempt of R19 put the step-up first and a hold repair after
    it; the resizer stopped with EST-0104. A probe on R19's database
    (``estimate_parasitics -global_routing`` after an incremental route of
    50 step-ups, then ``repair_timing -hold``) stopped the same way whether
    the step-up used odb's ``swapMaster`` or ``replace_cell``. The step-up
    therefore stays after the session's hold and setup repairs, as in R18,
    and a setup repair after it is left to the ECO with a warning if the
    resizer stops.

Run P4: development placement
-----------------------------

The working tree that became commit e27147a, before the TopMetal1 refit,
ran global and detailed placement at six threads in a build folder of its
own while the spare and tree scripts were written. Its three attempts
decided three fixes: the first trees found only 156 sinks on the core
reset (global placement had already split the nets into ``sg13g2_buf_1``
chains, so the trees now take those buffers out); the second left 1,312
supply pins of the spare gates open (``global_connect`` skips ``dont_touch``
cells, so the spares are connected before they are made ``dont_touch``);
the third placed the root buffers at the drivers, and ``scan_en``'s root
then read 3.3 ns of slew on its long wire before repair (the root now stands
at the centre of the last level). The fourth attempt gave, after placement:
clock-core setup +0.544 ns (B1 +0.510), asynchronous +6.458 ns (+4.988),
design area 4,696,676 um2 (4,669,585), 368 drivers stepped up, trees within
0.391 ns.

Run R19
-------

A clean clone of 4a3b448 (the flow changes above with TopMetal1's refit)
ran ``make signoff THREADS=8`` from an empty build folder. Its global-route
stage stopped twice in the session after the antenna repair: first with the
step-up ahead of a hold repair (EST-0104, as described above), then at
c7a3eb8 with the step-up before the session's repairs (EST-0104 again). At
2aa8aee, with the step-up after the repairs as in R18, the same clone and
folder went on from global route, every earlier stamp equal. Figures by
stage (setup at slow / hold at fast, ns; design area with the SRAMs):

.. list-table::
   :header-rows: 1

   * - Stage
     - R19
     - B1 (R18's flow)
   * - placement (after the stitch)
     - +0.506 / -0.203; 4,696,676 um2 at the placement report
     - +0.506 / -0.203; 4,669,585 um2
   * - clock tree
     - +0.402 / +0.099 (1,511 hold buffers)
     - +0.416 / +0.099
   * - global route, first
     - -0.252 / +0.021
     - -0.806 / +0.036
   * - global route, final
     - +0.114 / +0.145 (224 hold buffers, 574 drivers stepped up, 61
       antenna nets repaired); 4,906,705 um2
     - +0.110 / +0.128 (19 drivers stepped up)
   * - recovery (asynchronous group) at global route
     - +4.560
     -
   * - global-route wire
     - 7.94 m, TopMetal1 demand 51,769 of 180,608
     - 7.67 m, TopMetal1 demand 36,464

Placement's clock-core setup group read +0.544 ns before the stitch
(+0.510 in B1), and its asynchronous group (reset recovery) +6.458 ns
against +4.988. Global route's hold repair at the 0.25 ns margin ended at
+0.145 ns at fast: the resizer left the remaining endpoints (247 found, 224
buffers inserted), so the margin was not reached. On the final global
routes 165 setup endpoints lie within 0.5 ns of the worst, the worst output
slew on their paths is 1.012 ns, and three outputs are over 0.75 ns
(``_53443_/X`` 1.012, ``_49464_/Y`` 0.875, ``_49530_/Y`` 0.868 ns), cells with
no stronger size of their function, which the ECO's step-up buffers.

Designed trees (flow reports; levels count buffers and delay cells on the
deepest branch, slew is the worst on any pin of the tree, insertion the
latest sink from the root's input, at slow):

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement
     - Clock tree
     - Global route
   * - core reset
     - 7 levels, 4,105 sinks, 0.389 ns, 2.214 ns
     - 7, 4,187, 2.295 ns, 3.357 ns
     - 10, 4,208, 1.190 ns, 3.850 ns
   * - output reset
     - 4, 1,379, 0.261 ns, 1.093 ns
     - 4, 1,379, 0.261 ns, 1.094 ns
     - 4, 1,379, 0.267 ns, 1.145 ns
   * - ``scan_en``
     - 9, 5,354, 0.391 ns, unconstrained in ``func``
     - 9, 5,448, 3.184 ns
     - 12, 5,540, 1.031 ns
   * - ``bist_sel[0]``
     - 3, 258, 0.172 ns, 0.864 ns
     - 3, 258, 0.172 ns, 0.865 ns
     - 3, 258, 0.257 ns, 0.984 ns
   * - ``bist_sel[1]``
     - 3, 194, 0.222 ns, 0.933 ns
     - 3, 194, 0.223 ns, 0.934 ns
     - 3, 194, 0.264 ns, 1.045 ns
   * - ``bist_sel[2]``
     - 3, 128, 0.240 ns, 0.887 ns
     - 3, 128, 0.240 ns, 0.888 ns
     - 3, 128, 0.284 ns, 1.004 ns

The trees meet their 0.4 ns target after placement. After the clock-tree
stage the core reset and ``scan_en`` trees read 2.3 and 3.2 ns of slew;
global route's design repair brought them to 1.19 and 1.03 ns. The first
reading of this (hold delay cells put into the trees) was wrong: probe D4
below shows that the clock gate copies of that stage took their enable
cells' reset input and their test enable from the nets of the gates they
copy, so single leaves drove 18 and 19 loads up to 1.7 mm apart.

Detailed routing did not converge. Its violation counts by iteration were
49,954, 11,448, 10,067, 3,369, 2,530, 1,950, 1,680, 1,434, 1,166, 806, 259,
108, 91, 55 and 55, with iterations of 4 to 14 minutes and, from the 13th,
one router worker running alone for over ten minutes at a time. After 2 h 40
min (R18's whole detailed routing took 39 minutes) it was stopped. Its
global routes carried 4.4% more wire than B1's; where the remaining
violations lie was not read, since the router writes its report at its end.
Until about 22:00 a second run (R20, below) shared the cores.

Run R20
-------

A clean clone of 2aa8aee ran ``make signoff THREADS=8`` from an empty
folder beside R19, to become the release run once R19's record was
committed. Its figures equalled R19's up to global route and its detailed
routing's violation counts equalled R19's iteration by iteration (decap
1,000.0 pF in 26,391 ``sg13g2_decap_8`` and 3,581 ``sg13g2_decap_4``; 1,680
violations after the iteration numbered 6), so the flow repeats at eight
threads. It was stopped in the next iteration to give R19 the cores.

Probe D3: where R19's detailed routing stuck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

(Commits 384dd73 to 8a10510 call probes D3 and D4 "D1" and "D2"; those names
belong to earlier tests of ``r16_release.rst``.)

R19's global-route database (2aa8aee) was routed again in a scratch session
with the stage's own script and a violation report after each iteration
(``detailed_route -drc_report_iter_step 1``), at eight threads. It repeated
R19's counts (49,954, then 11,448) and was stopped in its third iteration.
Of the 11,448 violations after the second iteration, 60% lay between y 650
and 720 um and x 1,200 and 2,500 um: the band over the pins of the bottom
SRAM row (its macros end at y 634 um), most of them shorts on Metal5,
Metal2 and Metal3. In the window x 1,200 to 1,800 um, y 640 to 730 um,
cells covered 75.6% of the area against 68.8% in B1, with 363 hold buffers
against 250 and 89 antenna diodes against 57.

The difference comes from global route's hold margin. At 0.25 ns (raised
from 0.15 ns for this release) its first hold repair inserted 5,468
buffers; B1, at 0.15 ns, inserted 1,744. The SRAMs' data and address inputs, whose hold
slack crowds just above the margin, take most of them at their pins. The
margin is back at 0.15 ns (92ff314), and the endpoints that extraction moves
below it stay with the ECO.

Probe D4: the trees after the clock-tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R19's clock-tree database every buffer inside the core reset tree other
than the tree's own was one of 7 ``sg13g2_buf_8`` that placement's repair
had put on long wires; no hold delay cell was in it. The worst slew pins
were ``u_group3.u_held_gate.u_cell_copy_7_enable/A`` (2.29 ns, driven by
``tree_core_reset_l0_441``, 18 pins on its net) and
``u_group0.u_held_gate.u_cell_copy_2/SCE`` (3.18 ns, ``tree_scan_en_l0_170``,
19 pins). The stage's clock gate copies connect each copy and its enable
cell to the nets of the gate they copy, and the gates then move to the
centre of their registers, so a leaf of fanout 8 came to drive its copies
across the core. From 27cdbfa the stage moves the tree pins of every clock
gate and copied enable cell to the nearest leaf of their tree once the
gates stand at their registers' centre, splits a leaf over the fanout limit
by position among buffers of its size, and steps tree buffers up to
TREE_SLEW. A scratch run of the new stage on R19's placement (six threads)
moved 276 pins, split 190 leaves and stepped none up; every tree was then
within 0.391 ns (core reset 8 levels, 2.416 ns of insertion; ``scan_en`` 10
levels).

Run R21
-------

R19's clone and folder at 92ff314 (the tree split by position only, without
moving pins, and the hold margin of 0.15 ns) ran ``make grt THREADS=8``;
every stamp up to placement was R19's. Global route's first hold repair
inserted 1,917 buffers (R19 5,468, B1 1,744) and its second 230 (R19 224,
B1 332), TopMetal1's demand was 39,185 (R19
51,769, B1 36,464), and global route ended at +0.164 ns setup and +0.126 ns
hold at fast, 542 drivers stepped up. Its trees still read 1.40 ns (core
reset) and 1.86 ns (``scan_en``) after the clock-tree stage, since split
leaves kept copies up to 1.7 mm apart, which led to probe D4's fix. It was
not routed further.

Run R22
-------

R19's clone and folder at 27cdbfa (R21's flow with probe D4's tree fix and
the decap ranking fed at sign-off's VDD feed points, a6d7975) ran ``make
signoff THREADS=8``; placement's stamps were R19's, so the run began at the
clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - R22 (setup at slow / hold at fast, ns)
   * - placement (after the stitch)
     - +0.506 / -0.203; 368 drivers over 0.63 ns stepped up
   * - clock tree
     - +0.402 / +0.099 (1,510 hold buffers); 4,806,730 um2
   * - global route, first
     - -0.215 / +0.008
   * - global route, final
     - +0.104 / +0.117 (1,915 and 233 hold buffers, 491 drivers stepped
       up); recovery +6.052; 4,842,630 um2; 7.72 m of wire, TopMetal1
       demand 38,382 of 180,608

Designed trees in R22 (levels, sinks, worst slew, insertion at slow):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock tree
     - Global route
   * - core reset
     - 8, 4,187, 0.390 ns, 2.416 ns
     - 8, 4,195, 0.426 ns, 2.336 ns
   * - output reset
     - 4, 1,379, 0.261 ns, 1.094 ns
     - 4, 1,379, 0.262 ns, 1.118 ns
   * - ``scan_en``
     - 10, 5,448, 0.391 ns
     - 10, 5,449, 0.443 ns
   * - ``bist_sel[0]``
     - 3, 258, 0.172 ns, 0.865 ns
     - 3, 258, 0.235 ns, 0.975 ns
   * - ``bist_sel[1]``
     - 3, 194, 0.223 ns, 0.934 ns
     - 3, 195, 0.307 ns, 1.092 ns
   * - ``bist_sel[2]``
     - 3, 128, 0.240 ns, 0.888 ns
     - 3, 128, 0.285 ns, 1.038 ns

Detailed routing placed 1,000.0 pF of decap (26,367 ``sg13g2_decap_8`` and
3,628 ``sg13g2_decap_4``), ranked at the 2,256 VDD feed points. Its first
route reached no violation in its 15th iteration (40,442, 8,173, 6,964, 773,
500, 260, 183, 136, 44, 39, 9, 8, 6, 6, 0), in about an hour. The route
after the first antenna repair (143 nets) went from 11,280 violations to 4
in 14 iterations, held 3 for six more of about four minutes each, and
reached none after about 75 minutes. A bound on the router's iterations
with a rip-up of the nets in its report was written while it stalled and
taken out again unused (d269252), so that main's flow is the one that made
this layout. The second antenna repair took 20 nets.

The routed extraction before the ECO read +0.052 ns setup (0.052 ns below
global route's +0.104 ns) and +0.017 ns hold at fast (global route
+0.117 ns), with one slew or capacitance miss. The ECO stepped up or
buffered 1 driver for that miss and 26 slow drivers on setup paths (20 and
6 in two rounds), found 146 hold endpoints below its 0.15 ns margin and
inserted 144 hold buffers, and its design repair after the hold repair ran
(14 buffers in 11 nets) with no RSZ-0074. It rerouted 369 nets (R18 128),
on new global routes +0.245 ns setup and +0.150 ns hold; its route went
1,934, 384, 345, 36, 27, 27 and 0 violations (the last iterations about six
minutes each), and its antenna rounds took 22 nets (476, 168, 143, 0) and
then 1.

R22 after the ECO
~~~~~~~~~~~~~~~~~

The final extraction read +0.229 ns setup and +0.150 ns hold. ``signoff
run`` (``make signoff``'s own, eight cores) passed every check but the
record: setup +0.275 ns (func, slow), +3.415 ns (shift), hold +0.140 ns,
no slew or capacitance miss, DRC (main rules), LVS, routing, antennas, IR
drop 0.538 mV (0.045%), power 40.63 mW, 54,273 placed cells. The record
check compared with release 1.2's ``runs/signoff.csv`` and failed on cell
area (920,290 against 883,900 um2, within 17,700), power (40.634 against
38.652 mW, within 0.773) and excepted endpoints (16,662 against 16,392,
within 2%). Every own check of ``make signoff`` passed: feed points,
floorplan, clock (insertion 2.585 ns, skew 0.308 ns), scan shift (9 of 9
chains), four-state, correlation (table below), views (flat setup and hold
as sign-off, port groups 0.128 to 0.664 ns above their own paths), current
density (0.1354 of the limit), worst paths (38 setup endpoints within
0.5 ns of the worst, worst output slew on their paths 0.615 ns, none over
0.75 ns) and spares (805 cells, farthest register 98.2 um, core
utilization 56.9% with them). ``runs/r22_reports/`` holds the reports.

.. list-table::
   :header-rows: 1

   * - Layer
     - R ratio (s.e.)
     - C ratio (s.e.)
   * - Metal2
     - 0.998 (0.1%)
     - 0.966 (1.3%)
   * - Metal3
     - 0.998 (0.1%)
     - 0.988 (0.5%)
   * - Metal4
     - 1.001 (0.1%)
     - 1.038 (0.7%)
   * - Metal5
     - 0.999 (0.0%)
     - 0.963 (0.3%)
   * - TopMetal1
     - 0.991 (8.7%)
     - 0.940 (4.1%)

Ratios are estimate over extraction on 12,345 routed nets over 100 um. With
the estimate at 9.39e-5 pF/um, TopMetal1 extracted 9.99e-5: the refit after
probe E4 holds within 10% on a layout it was not fitted to (R16 and R18
read 1.118 with 1.05e-4). TopMetal1 carried 146.5 mm of wire (R18 145 mm).
Stage margins: placement lost 0.231 of its 0.5 ns, the clock tree 0.127 of
0.4 ns, global route gained 0.171 ns; global route's +0.104 ns lies 0.171
ns from sign-off and 0.052 ns from the routed extraction before the ECO.

The designed trees on the final database (slow): core reset 8 levels,
4,199 sinks, 0.889 ns, 2.957 ns; output reset 4, 1,379, 0.253 ns, 1.089
ns; ``scan_en`` 10, 5,449, 0.395 ns; ``bist_sel[0]`` to ``[2]`` 3 levels,
0.254 to 0.364 ns, 1.039 to 1.212 ns. The core reset's slew rose from
0.426 ns at global route to 0.889 ns at the end, past its 0.4 ns target;
the cause was not read.

Decap placement against sign-off's drop map: ``runs/decap_agreement.py`` on
R22's sign-off node voltages of VDD (100 um tiles, the 214 with more than 50
logic cells) gives a rank correlation of 0.456 between a tile's worst drop
and its count of decap cells, and the tenth of tiles with the highest drop
holds 3,488 of the 29,995 decap cells (11.6%, against 10% for an even
spread). The ranking now uses sign-off's feed points but the analyzer's
default-activity power; how far it agrees with sign-off's map before this
change was not measured (no earlier sign-off voltage map was kept).

Beside ``make signoff``, ``signoff run --record`` on the same files (four
cores, 61 minutes) gave SIGNOFF PASS with the same figures (setup 0.27549
ns, hold 0.13998 ns, power 40.634 mW, cell area 920,289 um2); its
``runs/signoff.csv`` is the commit after these records.

``make antenna-deck`` on R22's GDS ran the kit's deck to its end but lost
its report (KLayout resolved the relative report path from the GDS's
folder) and failed as it should on a missing report; with the paths made
absolute (7e3be9f) it was run again beside the record run: the kit's
antenna deck found 0 violations on R22's GDS, and ``make antenna-deck``
passed (65 minutes for both decks, beside other runs). The stricter copy
(a diode counts for a metal only if it is on the net up to that metal)
found 32: six gate areas, each on Ant.b of Metal2 to TopMetal2. Four lie at
x 2,218.0 um, y 1,804.9 to 1,811.8 um, inside the outline of group 2's
power SRAM, and two at x 850.7 um, y 665.9 to 668.3 um, beside the pins of
group 0's cross SRAM. They were not traced to their nets. ``make
drc-extra`` (the kit's extra rules, three cores, beside the other runs)
passed on R22's GDS: drc 3 of 3 items in 5,587 s, with the SRAMs as black
boxes and density not checked.

Run R23
-------

A clean clone of f69f18d (R22's record commit) ran ``make signoff
THREADS=8`` from an empty build folder, to make release 1.3. Up to global
route's antenna repair every figure equalled R22's (placement +0.506 /
-0.203 ns, clock tree +0.402 / +0.099 ns with 1,510 hold buffers, global
route's first hold repair 1,915 buffers, +0.071 / +0.084 ns after the
antenna repair), so R22's layout, made in R19's folder, is the one a clean
clone makes. R23 was stopped in detailed routing's main iterations and not
resumed, since a resumed run is not one in one go; run R24 repeats it.

Run R24: release 1.3
--------------------

A clean clone of a42ffc7 (R22's record commit f69f18d with records and
documents only after it) ran ``make signoff THREADS=8`` from an empty build
folder in one go, from 07:44 to 12:02 (detailed routing 10,191 s, the ECO
2,108 s). Every FLW 70 line and every repair count equalled R22's:
placement +0.506 / -0.203 ns, clock tree +0.402 / +0.099 ns, global route
+0.104 / +0.117 ns, detailed routing's violations by iteration as R22's
(first route clean at its 15th iteration, antenna rounds of 143, 20 and 1
nets), the routed extraction before the ECO +0.052 / +0.017 ns, the ECO 146
hold endpoints, 144 hold buffers, 14 design-repair buffers in 11 nets and
369 nets rerouted, the final extraction +0.229 / +0.150 ns. The final
netlist and DEF are byte for byte R22's, and the GDS equals R22's in
content (``runs/gds_compare.py``; the bytes differ in the header's dates),
so ``make drc-extra`` and ``make antenna-deck`` on R22's GDS stand for
R24's.

Its ``signoff run`` gave **SIGNOFF PASS**, the record check included (16 of
16 items against R22's ``runs/signoff.csv``): setup +0.27549 ns, hold
+0.13998 ns, power 40.634 mW, cell area 920,290 um2, 36,166 timed and
16,662 excepted endpoints, 29 checks passed and lock, frozen, rebuilt,
levels and faults not applicable (the clone sits beside no lock folder).
``make signoff`` ended with exit status 0: floorplan, clock (insertion
2.585 ns, skew 0.308 ns), scan shift (9 of 9 chains), four-state,
correlation (per-layer table as R22's, TopMetal1 capacitance 0.940 with a
standard error of 4.1%; global route 0.171 ns from sign-off and 0.052 ns
from the routed extraction before the ECO; stage margins held), views
(flat setup +0.275 ns and hold +0.140 ns as sign-off), current density
(0.1354 of the limit), worst paths (38 endpoints in the window, worst output
slew 0.615 ns, none over 0.75 ns) and spares (805 cells, 22,917.7 um2,
farthest register 98.2 um, utilization 56.9%) all passed. Release 1.3 is
commit a42ffc7, run R24. Its reports equal R22's in ``runs/r22_reports/``
byte for byte; ``runs/r24_reports/make_signoff_excerpt.txt`` holds its
verdict lines. CI (``.ci/run``) passed on clean clones of a42ffc7 and of
620f5a2 (the commit with these records) with an empty home folder, in
about 16 and 14 minutes.

Probe H1: global route's hold estimate, endpoint by endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/h1_hold_endpoints.tcl`` listed every hold path at the fast corner
within 0.3 ns of slack on R22's global-route database (7_grt.odb with its
global-route estimate, which read +0.104 ns setup and +0.117 ns hold, as the
flow's last FLW 70 line) and on the routed database before the ECO
(8_drt.odb with its extraction, +0.052 / +0.017 ns): 4,671 and 4,818
endpoints. ``runs/h1_hold_compare.py`` compared them:

- 146 endpoints lie under the ECO's 0.15 ns margin in the extraction (the
  ECO's 146), 3 on global routes. None is under 0 ns, 5 are under 0.05 ns
  and 11 under 0.10 ns. Their global-route slack was 0.117 to 0.272 ns,
  median 0.162 ns.
- Global route's hold repair, at the same 0.15 ns margin, leaves 2,211
  endpoints between 0.15 and 0.20 ns; 108 of them fall under 0.15 ns once
  extracted.
- Register to register (4,242 endpoints): the data path's delay is the same
  (median change 0.000 ns); both clocks arrive about 0.11 ns earlier once
  extracted (launch -0.114, required -0.112 ns), so slack moves by a median
  of -0.002 ns, with a 10th to 90th percentile of -0.015 to +0.009 ns; 115
  of these fall under the margin.
- Ports to SRAM inputs (89, the BIST ports): the launch clock (the port
  budget follows the tree) arrives 0.160 ns earlier, the SRAM's capture
  clock 0.107 ns earlier, so slack drops by a median of 0.059 ns; 23 fall
  under the margin, among them the worst (``bist_addr[8]`` into group 1's
  cross SRAM, +0.163 to +0.017 ns).

So the estimate is not biased on register paths; the ECO's count comes from
the pile of endpoints that global route's repair leaves just at the margin
the ECO uses again, plus a real 0.06 ns bias on the BIST ports into the
SRAMs. A global-route hold margin above the ECO's (0.25 ns broke detailed
routing in R19) or an ECO margin below global route's would shrink it (24
endpoints lie under 0.12 ns); probe H2 ran the second.

Probe H2: the ECO at a 0.10 ns hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To test H1's reading, main's ``flow/8_eco.tcl`` and ``flow/9_final.tcl``
ran on copies of R22's routed database and its extraction with
``ECO_HOLD_MARGIN=0.10`` (global route's margin stays 0.15 ns; four
threads). The ECO made the same step-ups (1 for the slew miss, 20 and 6
slow drivers) and the same design repair (14 buffers in 11 nets), found 11
hold endpoints (R22: 146) and inserted 11 hold buffers, and rerouted 103
nets (R22: 369). Its route went 1,478, 288, 224, 6, 1, 1 and 0
violations, and one antenna round took 12 nets; 40 minutes in all. The
final extraction read +0.230 ns setup and +0.102 ns hold at fast (R22:
+0.229 and +0.150 ns). ``signoff run --only slack`` on that final database
read +0.277 ns setup and +0.089 ns hold (R22: +0.275 and +0.140 ns); no
other sign-off check was run on it. So the ECO's size is
set by its margin against global route's, at the cost of 0.048 ns of the
hold margin that the flow keeps; the release keeps 0.15 ns, and the
change is left for a later release.

Probe T1: the core reset tree's slew after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/t1_core_reset.tcl`` walked the core reset tree on R22's global-route
database (estimate) and final database (extraction) at the slow corner. At
global route its worst pin read 0.426 ns (a leaf ``sg13g2_buf_2`` of eight
loads). On the final database the worst read 0.889 ns, on the input of a
leaf buffer driven by ``fanout31007``, an ``sg13g2_buf_1`` that the ECO's
design repair inserted: in the routed database before the ECO, the
level-one nets ``tree_core_reset_l1_62_net`` and ``tree_core_reset_l1_32_net``
drove 8 tree buffers each plus 3 and 6 antenna diodes that detailed
routing's antenna repair had put on them, 11 and 14 loads against
Liberty's fanout limit of 8. The ECO's ``repair_design`` (10 fanout
violations, 14 buffers in 11 nets) split them with ``sg13g2_buf_1``,
chosen without parasitics (EST-0027), which then drive up to 9 loads at
0.80 to 0.89 ns. The slew is within the limits (2.25 ns in the ECO, 2.507 ns
in Liberty), but the tree misses its own 0.4 ns target. The flow is unchanged: a fanout limit on the
tree's upper levels that leaves room for diodes, or a step-up of fanout
buffers on tree nets in the ECO, was not tried.

Probe T2: the ECO's design repair without single-strength buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of ``flow/8_eco.tcl`` barred ``sg13g2_buf_1`` and
``sg13g2_buf_2`` around its ``repair_design`` alone and ran, with
``flow/9_final.tcl``, on copies of R22's routed database (four threads,
margins as R22). The ECO made R22's changes otherwise (146 hold endpoints,
144 hold buffers, 14 buffers in 11 nets, 369 nets rerouted; route 1,992,
408, 362, 56, 8, 2, 2, 0, antenna rounds of 22 and 3 nets; 49 minutes). On
its final database the core reset tree read 8 levels, 0.412 ns of slew and
2.172 ns of insertion (R22: 0.889 and 2.957 ns), the other trees as R22's;
the final extraction read +0.238 ns setup and +0.150 ns hold, and
``signoff run --only slack,electrical`` passed both (+0.285 ns setup,
+0.140 ns hold). Sign-off's electrical check notes that antenna diodes count
as capacitance and not as fanout, so the fanout misses that the ECO's
repair mends are the flow's own reading. The change is not in the release.

Probe A1: the strict antenna deck's sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/a1_antenna_sites.tcl`` looked up R22's final database at the six
gate areas of the stricter deck's 32 violations. The four at x 2,218.0 um
(y 1,804.9 to 1,811.8 um) lie inside group 2's power SRAM, 374 um from its
west edge and about 40 um above its pin edge, under its ``VSS!`` Metal4
pin (x 2,216.49 to 2,219.30 um), which the block's Metal5 macro grid joins:
gates of the SRAM's own layout on the ground net. Why this SRAM alone of
the eight shows them was not found. The two at x 850.7 um are the gates of
``hold28291``, an ``sg13g2_dlygate4sd3_1`` hold delay cell on
``u_group0.held_data[113]`` (3 pins) beside group 0's cross SRAM. The
kit's deck passes all six; their antenna ratios were not read.

Left open after release 1.3
---------------------------

- The strict antenna deck's 32 violations on R22's GDS (six gate areas:
  four on the ground net inside group 2's power SRAM, two on a hold delay
  cell beside group 0's cross SRAM; probe A1), not mended.
- The ECO's size: 369 nets rerouted, 146 hold endpoints (R18 61). Probe H1
  traced it to global route's repair and the ECO using the same 0.15 ns
  margin, and to a 0.06 ns bias on the BIST ports into the SRAMs; probe H2
  (the ECO at 0.10 ns) made 11 hold buffers and rerouted 103 nets, with
  +0.102 ns of hold after extraction. The flow was not changed.
- Detailed routing's stalls at a few violations (R22: 3 for six iterations
  after the first antenna repair, 27 for three in the ECO), which the flow
  does not bound.
- The core reset tree's slew at the end (0.889 ns): the ECO's fanout
  repair on level-one nets that antenna diodes took over the fanout limit
  (probe T1); with no buffer below ``sg13g2_buf_4`` in that repair it read
  0.412 ns (probe T2). The flow was not changed.
- The cause of RSZ-0074 in R16 to R18, which did not come in R22.

New checks, seen to fail
------------------------

- ``make check-spares`` on a development placement database of the new
  flow (run P4 below): one miss only, the scan chain report that the
  placement stage does not yet have. On R19's global-route database
  (2aa8aee) it passes: 805 spares (149 flip-flops, 153 inverters, 127 NAND2,
  72 NOR2, 63 MUX2, 61 XOR2, 48 XNOR2, 55 AOI21, 41 OAI21, 36 buffers),
  farthest register 98.2 um. ``make check-spares-faults`` named all four
  faults on both databases: an unplaced spare, an open input, a loaded
  output and a flip-flop's SCD on another cell's output.
- ``make antenna-deck-faults``: the lone inverter passes both decks, the
  inverter with the antenna gives 12 violations in each (Ant.b on Metal2 to
  TopMetal2) and the check fails.
- ``make worst-paths-faults`` with its new case (a slew limit of 0.05 ns,
  FLW 136) on R22's final database and sign-off run: the first attempt
  stopped in the check's own listing (a pin has no ``cell`` property in
  OpenSTA), so the case was not caught; with the cell read through
  ``get_cells`` (995ca92) all five faults were caught, the new one by FLW
  136. The check's normal run on R22 never reached that listing, since no
  output was over 0.75 ns.
- ``make check-spares-faults`` on R22's final database named all four
  faults.
