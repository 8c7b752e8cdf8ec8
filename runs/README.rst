Runs
====

Each row is one run of the flow that decided something. Slacks are in ns at
the slow corner for setup and at the fast corner for hold, with ideal clocks
until the clock tree is built and extracted parasitics once routed. Area is
the placed design area, SRAMs included. The commits named for R9 to R12
belong to a history of the repository that was not kept; ``r11_clean.rst``
names the commits here that hold their flow files. R13 and R14 repeat them
from this history.

Releases
--------

A release is named by the commit at which its run was made. The tags
``v1.0``, ``v1.1``, ``v1.2``, ``v1.3`` and ``v1.4`` mark the same commits in the repository that made
them, but a clone does not always carry tags.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
     - Record
   * - 1.0
     - 1529277 (flow of ae4c73d)
     - R14
     - SIGNOFF PASS; correlation open
     - ``r11_clean.rst``
   * - 1.1
     - 9dd0b37 (flow of 72bb54e)
     - R16
     - SIGNOFF PASS (``signoff run --record``); correlation open on
       TopMetal1 capacitance only
     - ``r16_release.rst``
   * - 1.2
     - ec2eeed (flow of fd21054, with the decap cells)
     - R18
     - SIGNOFF PASS (``signoff run --record``); correlation open on
       TopMetal1 capacitance only
     - ``r16_release.rst``, ``r18_worst_paths/``
   * - 1.3
     - a42ffc7 (flow of 27cdbfa with the spare cells; record of R22, f69f18d)
     - R24
     - SIGNOFF PASS in ``make signoff`` from a clean clone and an empty
       build folder, record check included; correlation passes
     - ``r19_release.rst``, ``r22_reports/`` (equal to R24's)
   * - 1.4
     - 7f31e7c (release 1.3's flow, the RTL of 7f31e7c; bench of 05baa72; record 8855438, tag ``v1.4``)
     - R25
     - SIGNOFF PASS (``signoff run --record``); ``make signoff`` fails on the record
       against release 1.3's and on correlation (TopMetal1 capacitance 0.843;
       global route 0.587 ns from the routed extraction before the ECO)
     - ``r25_release.rst``, ``r25_reports/``
   * - 1.4, second layout
     - 5e598e2 (the RTL of 7f31e7c, bench of 05baa72, flow of 5e598e2)
     - R27
     - SIGNOFF PASS (``signoff run --record``); ``make signoff`` fails on the record
       against R25's (excepted endpoints 16,650 against 16,646) and on
       correlation (TopMetal1 capacitance 1.242); global route 0.040 ns from
       the routed extraction before the ECO
     - ``r27_release.rst``, ``r27_reports/``
   * - 1.4, third layout
     - 2c91726 (the RTL of 7f31e7c, bench of 05baa72, flow of 2c91726)
     - R28
     - SIGNOFF PASS (``signoff run --record``); ``make signoff`` fails on the record
       against R27's (excepted endpoints 16,648 against 16,650) and on
       correlation (TopMetal1 capacitance 0.898); global route 0.021 ns from
       the routed extraction before the ECO
     - ``r28_release.rst``, ``r28_reports/``

Run table
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - 064c8d3
     - synthesis, ``LANES`` 1 and 2
     -
     -
     -
     -
     -
     - 620,884 cells, 3,933,069 SRAMs
     - ``s1_synthesis.rst``
   * - P1
     - 064c8d3
     - placement
     - +0.360
     - 0
     - -0.197 (not yet repaired)
     - not routed
     - not routed
     - 4,721,074
     - ``p1_placement.rst``
   * - P2
     - 1492fe9
     - placement
     - +0.332
     - 0
     - -0.194 (not yet repaired)
     - not routed
     - not routed
     - 4,723,911
     - ``p2_placement.rst``
   * - C1
     - P1 netlist, stitched
     - clock tree
     - +0.201
     - 0
     - +0.100
     - not routed
     - not routed
     - 4,785,545
     - ``c1_clock_tree.rst``
   * - R1
     - 5c3cfe3 RTL, route stages of bafd111
     - GDS, ``signoff run`` without mutants
     - -0.962
     - -2.123
     - -0.068
     - 0
     - 0
     - 4,794,172
     - ``r1_route.rst``
   * - R2
     - bafd111, clean clone
     - GDS, whole ``signoff run``
     - +0.364
     - 0
     - +0.094
     - 0
     - 0
     - 4,859,661
     - ``r2_first_pass.rst``
   * - R3
     - 375157e ECO stage on R2's routed database
     - ECO and final, ``signoff run --only slack,electrical``
     - +0.364
     - 0
     - +0.094
     - 0
     - not run
     - not measured
     - ``r3_eco.rst``
   * - P3 E9
     - ed6d46a
     - placement, unit boxes (scaled)
     - -0.135
     - -0.135
     - not yet repaired
     - 120,969 after two rounds (probe)
     - not routed
     - 4,760,120
     - ``p3_placement.rst``
   * - P3 E10
     - ed6d46a, units moved whole
     - placement
     - +0.067
     - 0
     - not yet repaired
     - 32,769 after two rounds (probe)
     - not routed
     - not measured
     - ``p3_placement.rst``
   * - P3 E11
     - af95938
     - placement, free, bank-group registers at their pins
     - +0.328
     - 0
     - not yet repaired
     - 21 after two rounds (probe)
     - not routed
     - 4,635,011
     - ``p3_placement.rst``
   * - R4
     - RTL 8c413d9, flow 1dc9d6f
     - GDS, views, whole ``signoff run``
     - -0.194 (flow's extraction)
     - -2.208
     - +0.096
     - 0
     - 0
     - 4,771,801
     - ``r4_one_lane.rst``
   * - probes
     - 8437dcc on R4's databases
     - clock stage; the ECO's step-up without routing
     - +0.410 (clock stage)
     - 0
     - +0.100
     - not routed
     - not routed
     - not measured
     - ``r5_copies.rst``
   * - R5
     - 56365a7
     - GDS, views, whole ``signoff run``
     - -0.218 (func), -0.281 (shift)
     - -0.324 (func)
     - +0.005
     - 0
     - 0, but 11 open nets (LVS)
     - 4,785,568
     - ``r5_copies.rst``
   * - R6
     - ee8c418, ECO on R5's routed database
     - ECO, final and views
     - +0.146 (func), -0.344 (shift)
     - -0.686 (shift)
     - +0.003
     - 0
     - R5's open nets kept
     - not measured
     - ``r5_copies.rst``
   * - R7
     - 2bad672 flow on R5's placement (56365a7)
     - GDS, views, whole ``signoff run --record``
     - +0.150 (func), -0.746 (shift reset bypass)
     - -1.889 (shift)
     - +0.122
     - 0
     - 0
     - 4,794,898
     - ``r7_default_rule.rst``
   * - R8
     - 5524798 ECO on R7's routed database
     - ECO, GDS, views, whole ``signoff run --record``
     - +0.158 (func), -0.091 (shift reset bypass)
     - -0.124 (shift)
     - +0.129
     - 0
     - 0
     - not measured
     - ``r7_default_rule.rst``
   * - R9
     - 1822db9 ECO on R7's routed database
     - ECO, GDS, whole ``signoff run``
     - +0.232 (all corners, both modes)
     - 0
     - +0.129
     - 0
     - 0
     - not measured
     - ``r11_clean.rst``
   * - R10
     - 0abf886, clean clone
     - global route; stopped in detailed routing
     - -0.189 (global route)
     - -0.189
     - +0.100
     - 0
     - not routed
     - not measured
     - ``r11_clean.rst``
   * - R11
     - clean clone of 4db75ee to the clock tree, 1822db9 from global route
     - GDS, views, ``make signoff``, then ``signoff run --record`` and ``--release``
     - +0.150 (func), +0.394 (shift)
     - 0
     - +0.149
     - 0
     - 0
     - 4,791,600
     - ``r11_clean.rst``
   * - R12
     - clean clone of 5c1f78e built, ``make signoff`` at v1.0 (a8e8cf3)
     - GDS, views, ``make signoff``
     - +0.150 (func), equal to R11
     - 0
     - +0.149
     - 0
     - 0
     - 4,791,600
     - ``r11_clean.rst``
   * - R13
     - 90e60e4, clean clone
     - GDS and views; ``make signoff`` stopped in its sign-off run, which R14 made on the same files
     - +0.165 (flow's extraction), equal to R11
     - 0
     - +0.117 (flow's extraction)
     - 0
     - 0 router violations
     - 
     - ``r11_clean.rst``
   * - R14
     - 8d6b050 ECO on R13's routed database, ``make signoff`` at ae4c73d
     - ECO, GDS, views, ``make signoff``, ``signoff run --release``, extra DRC rules
     - +0.150 (func), +0.394 (shift), equal to R11
     - 0
     - +0.149
     - 0
     - 0
     - 4,791,600
     - ``r11_clean.rst``, ``r14_worst_paths.rst``
   * - E1
     - working tree between e7130fa and a6e8f22, from synthesis, own build folder
     - global route
     - +0.116 (global route, estimate)
     - 0
     - +0.122 (estimate)
     - 0
     - not routed
     - 4,807,973
     - ``r15_release.rst``
   * - R15
     - a6e8f22 clean clone from an empty folder, detailed routing again at
       32f22cb and 22adeb3
     - detailed routing, first antenna round stalled in one worker; no ECO or sign-off
     - +0.116 (global route, estimate)
     - 0
     - +0.122 (estimate)
     - 0
     -
     - 4,807,973
     - ``r15_release.rst``
   * - E2
     - R15's global-route database, detailed routing of 22adeb3 without
       antenna rounds, six threads
     - detailed routing (0 violations, 168 antenna nets), extraction
     - -0.347 (routed, extracted before any repair)
     - -0.580
     - 
     - 0
     - 0 router violations
     - 4,807,973
     - ``r15_release.rst``
   * - R14b
     - R14's ECO database, final stage and views of c2d23f8
     - final stage, views, worst paths, views check
     - +0.150 (against R14's sign-off run)
     - 0
     - +0.149 (flow's fast extraction, mended)
     - 0
     - 0
     - 4,791,600
     - ``r14_worst_paths.rst``
   * - E3
     - R15's database before global route's last session, through that
       session of 528238b, then as E2
     - detailed routing (0 violations, 169 antenna nets), extraction
     - +0.026 (routed, extracted before any repair)
     - 0
     -
     - 0
     - 0 router violations
     -
     - ``r15_release.rst``
   * - G1
     - R15's global-route database through the last global-route session of
       9f414aa
     - global route (antenna repair of its own repairs)
     - +0.153 (global route, estimate)
     - 0
     -
     - 0
     - not routed
     -
     - ``r16_release.rst``
   * - D1
     - E3's global-route database, decap insertion of 5d3d782, six threads
     - decap insertion (29,935 cells), detailed routing's first iteration to 30%
     -
     -
     -
     - 0
     - 5,435 at 30% of the first iteration, as without decap cells
     -
     - ``r16_release.rst``
   * - R15e
     - R15's routed database, ECO and final stage of 2450faf
     - ECO, GDS, ``make signoff``
     - -0.303 (sign-off, func)
     - -3.876 (final extraction)
     - +0.094 (routed, before the ECO)
     - 0
     - 0
     -
     - ``r16_release.rst``
   * - R15f
     - R15's routed database, ECO of 97f5da1, six threads
     - ECO, final extraction
     - +0.048 (final extraction)
     - 0
     - +0.150 (final extraction)
     - 0
     - 0 router violations
     -
     - ``r16_release.rst``
   * - R16
     - 9f414aa clean clone from an empty folder; from the ECO at 72bb54e
     - GDS, views, ``make signoff``, ``signoff run --record``
     - +0.370 (func), +1.326 (shift)
     - 0
     - +0.123
     - 0
     - 0
     - cell area 883,925 (sign-off)
     - ``r16_release.rst``
   * - R17
     - 8a2ef38 clean clone from an empty folder (first attempt at 5d3d782
       stopped at detailed routing's placement check); ECO of 3b07f15
     - GDS, ``make signoff``; own checks not finished
     - +0.058 (routed, extracted before the ECO)
     - 0
     - +0.085 (routed, before the ECO)
     - 0
     - 0 (sign-off passed all but ``record``)
     -
     - ``r16_release.rst``
   * - R18
     - fd21054 clean clone from an empty folder, in one go
     - GDS, views, ``make signoff``, ``signoff run --record``
     - +0.312 (func), +1.164 (shift)
     - 0
     - +0.120
     - 0
     - 0
     - cell area 883,903 (sign-off)
     - ``r16_release.rst``, ``r18_worst_paths/``
   * - B1
     - f2b9106 (R18's flow) clean clone from an empty folder
     - detailed routing (stopped); global-route probes
     - +0.110 (global route)
     - 0
     - +0.128 (global route)
     - 0
     - not routed
     -
     - ``r19_release.rst``
   * - E4
     - B1's clock-tree database, ``runs/e4_topmetal1.tcl``
     - global route twice (TopMetal1 1.05e-4 and 3.0e-4 pF/um)
     -
     -
     -
     -
     - not routed
     -
     - ``r19_release.rst``
   * - E5
     - B1's global-route database, the flow's decap step
     - decap insertion, PDNSim before and after
     -
     -
     -
     - 0
     - not routed
     -
     - ``r19_release.rst``
   * - P4
     - working tree of e27147a before its commit, six threads, own folder
     - placement (four attempts)
     - +0.544 (placement, before the stitch)
     - 0
     - -0.222 (placement)
     - 0
     - not routed
     - 4,696,676
     - ``r19_release.rst``
   * - R19
     - 4a3b448 clean clone from an empty folder; global route again at
       c7a3eb8 and 2aa8aee
     - detailed routing, stopped at its 15th iteration with 55 violations
     - +0.114 (global route)
     - 0
     - +0.145 (global route)
     - 0
     - 55 router violations, not converged
     - 4,906,705 (global route)
     - ``r19_release.rst``
   * - R20
     - 2aa8aee clean clone from an empty folder
     - detailed routing, stopped in its eighth iteration with counts equal to R19's
     - +0.114 (global route)
     - 0
     - +0.145 (global route)
     - 0
     - not routed
     -
     - ``r19_release.rst``
   * - D3
     - R19's global-route database, the detailed-route stage's script with a report each iteration
     - the place of R19's router violations, stopped in the third iteration
     -
     -
     -
     -
     - 11,448 after the second iteration, 60% over the bottom SRAM row's pins
     -
     - ``r19_release.rst``
   * - D4
     - R19's placement and clock-tree databases, scratch clock-tree stage at six threads
     - the trees after the clock gate copies
     -
     -
     -
     -
     - not routed
     -
     - ``r19_release.rst``
   * - R21
     - R19's folder at 92ff314 (hold margin 0.15 ns, leaves split by position only)
     - global route
     - +0.164 (global route)
     - 0
     - +0.126 (global route)
     - 0
     - not routed
     -
     - ``r19_release.rst``
   * - R22
     - R19's folder at 27cdbfa, ``make signoff THREADS=8`` from the clock tree on
     - GDS, views, ``make signoff`` (fails on the record only), ``signoff run --record``
     - +0.275 (func), +3.415 (shift)
     - 0
     - +0.140
     - 0
     - 0
     - cell area 920,290 (sign-off)
     - ``r19_release.rst``, ``r22_reports/``
   * - R23
     - f69f18d (R22's record commit) clean clone from an empty folder, ``make signoff THREADS=8``
     - cut in detailed routing; equal to R22 up to global route's antenna repair
     -
     -
     -
     -
     -
     -
     - ``r19_release.rst``
   * - R24
     - a42ffc7 clean clone from an empty folder, ``make signoff THREADS=8`` (release 1.3)
     - signed off: SIGNOFF PASS with the record check; every figure equal to R22's
     - +0.275 (func), +3.415 (shift)
     - 0
     - +0.140
     - 0
     - 0
     - cell area 920,290 (sign-off)
     - ``r19_release.rst``, ``r22_reports/``
   * - R25
     - 7f31e7c clean clone from an empty folder, ``make signoff THREADS=12`` (release 1.4)
     - GDS, views, ``make signoff`` (fails on the record and correlation), ``signoff run --record``
     - +0.246 (func), +3.481 (shift)
     - 0
     - +0.150
     - 0
     - 0
     - cell area 914,719 (sign-off)
     - ``r25_release.rst``, ``r25_reports/``
   * - C1
     - R25's routed database before the ECO (its DEF from ``write_def``) and ``8_drt_slow.spef``, ``runs/r25_bus_nets.py``, ``runs/r25_coupling.py``
     - routed length per layer and ground and coupling capacitance of the three BIST read-back nets on R25's worst path before the ECO
     - -0.472 (before the ECO)
     -
     -
     -
     -
     -
     - ``r25_release.rst``
   * - K1
     - R25's global-route database and routed database before the ECO, ``runs/k1_three_drivers.tcl``, ``runs/k1_step_up_grt.tcl``, ``runs/k1_step_up_drt.tcl``
     - step-up rules for slow drivers, timed on the routed extraction with the drivers swapped
     - -0.083 (before the ECO, rule B; R25 -0.472)
     -
     - +0.109
     -
     -
     -
     - ``r27_release.rst``
   * - K2
     - R25's global-route database, ``runs/k2_read_back_repair.tcl``
     - setup repair with 0.3 and 0.45 ns more uncertainty at the BIST read-back registers, then rule B
     - +0.334 / +0.336 (global route, without the allowance)
     -
     - +0.082
     -
     -
     -
     - ``r27_release.rst``
   * - R26
     - a54d57a clean clone from an empty folder, ``make signoff THREADS=12``
     - global route; stopped at the start of detailed routing
     - +0.166 (global route)
     - 0
     - +0.082
     - 0
     -
     -
     - ``r27_release.rst``
   * - R27
     - 5e598e2 clean clone from an empty folder, ``make signoff THREADS=12`` (release 1.4, second layout)
     - GDS, views, ``make signoff`` (fails on the record and on TopMetal1's correlation), ``signoff run --record``
     - +0.263 (func), +3.554 (shift)
     - 0
     - +0.146
     - 0
     - 0
     - cell area 912,641 (sign-off)
     - ``r27_release.rst``, ``r27_reports/``
   * - M1
     - R27's clock-tree and final databases, ``runs/m1_*.tcl``, ``runs/m1_*.py``, ``make grt THREADS=12`` with ``runs/m1_signal_layers.patch`` (and with ``runs/m1_full_reroute.patch``, which stopped the stage); global route again with R25's flow on R25's tree (equal to R25's), and with R27's flow on R27's tree without the read-back allowance and with it set after the hold repair's reroute (``runs/m1_late_allowance.patch``)
     - TopMetal1's signal wire and its fit; signals capped at Metal5 through global route (not adopted)
     - +0.122 (global route, capped)
     - 0
     - +0.100
     - 0
     -
     -
     - ``m1_topmetal1.rst``
   * - R28
     - 2c91726 clean clone, ``make signoff THREADS=12`` (release 1.4, third layout); the build folder began with R27's stages up to global placement, whose stamps match, and placement, scan stitching and the clock tree, run again, gave databases equal to R27's byte for byte
     - GDS, views, ``make signoff`` (fails on the record and on TopMetal1's correlation, 0.898), ``signoff run --record``; after it the antenna deck and the kit's extra DRC rules on its GDS
     - +0.303 (func), +3.487 (shift)
     - 0
     - +0.150
     - 0
     - 0
     - cell area 914,300 (sign-off)
     - ``r28_release.rst``, ``r28_reports/``
   * - R29
     - a clone after 2c91726 with ``runs/r29_topmetal1_estimate.patch`` (TopMetal1 1.40e-5 kohm/um, 1.12e-4 pF/um), ``nice make grt THREADS=12`` from R28's stages up to global placement
     - global route; TopMetal1 demand 16,891 after the hold repair's reroute (R28 41,814); not taken further
     - +0.094 (global route)
     - 0
     - +0.085
     - 0
     -
     -
     - ``r28_release.rst``
   * - R30
     - a clone after 2c91726 with ``runs/r30_resistance_aware.patch`` (``-resistance_aware`` on global route's incremental reroutes), ``make grt THREADS=12`` from R28's stages up to the clock tree
     - global route; TopMetal1 demand 43,644 after the hold repair's reroute, 357.5 mm of signal guides on 4,277 nets at the end; not taken further
     - +0.105 (global route)
     - 0
     - +0.084
     - 0
     -
     -
     - ``r28_release.rst``
   * - N1
     - copies of R28's and R29's clock-tree databases and flow, ``runs/n1_reroute.tcl``, one thread a run
     - the reroute after global route's hold repair, variant by variant; cause of TopMetal1's two amounts
     -
     -
     -
     -
     -
     -
     - ``r28_release.rst``
   * - H1
     - R22's global-route and routed databases, ``runs/h1_hold_endpoints.tcl``, ``runs/h1_hold_compare.py``
     - hold paths at fast, estimate against extraction, endpoint by endpoint
     -
     -
     - +0.117 / +0.017
     -
     -
     -
     - ``r19_release.rst``
   * - H2
     - R22's routed database, main's ECO and final stages with ``ECO_HOLD_MARGIN=0.10``
     - ECO and final extraction (11 hold buffers, 103 nets rerouted)
     - +0.230
     - 0.000
     - +0.102
     -
     - 0
     -
     - ``r19_release.rst``
   * - T1
     - R22's global-route and final databases, ``runs/t1_core_reset.tcl``
     - the core reset tree's slowest pins
     -
     -
     -
     -
     -
     -
     - ``r19_release.rst``
   * - T2
     - R22's routed database, the ECO's design repair without ``sg13g2_buf_1`` and ``sg13g2_buf_2``, final stage
     - ECO and final extraction; core reset tree 0.412 ns slew
     - +0.238
     - 0.000
     - +0.150
     -
     - 0
     -
     - ``r19_release.rst``
   * - A1
     - R22's final database, ``runs/a1_antenna_sites.tcl``
     - what lies at the strict antenna deck's six gate areas
     -
     -
     -
     -
     -
     -
     - ``r19_release.rst``
