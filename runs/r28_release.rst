Release 1.4, third layout: TopMetal1's amount of signal wire
=============================================================

Release 1.4's second layout, run R27 (``r27_release.rst``), signed off but
failed the correlation record on TopMetal1: its capacitance read 1.242 of
the estimate, on 23.3 mm of TopMetal1 signal wire where R25 had carried
113.9 mm. Probe M1 (``m1_topmetal1.rst``) found that global route's reroute
after its hold repair sets that amount, and that the read-back allowance,
set before that reroute, left the layer sparse; set after it, the reroute
gave R25's amount. Commit 2c91726 puts that order in the flow; run R28 is
its layout. The RTL and the bench are those of release 1.4's first layout
(7f31e7c, bench of 05baa72). Run R29, cut after global route, tried a
TopMetal1 estimate fitted to R25 and R28 and lost that amount again; probe
N1 traced the cause to a resistance-aware setting that the reroute takes
over from earlier repairs, and run R30, global route only, set the flag on
the reroutes.

Flow change
-----------

Commit 2c91726: ``flow/7_grt.tcl`` sets the read-back allowance
(``GRT_READ_BACK_ALLOWANCE``, 0.3 ns, FLW 178) after the reroute that
follows the hold repair, in place of right after the constraints are read;
the setup repair after that reroute, the antenna repair and the stage's
last session (``flow/7_2_grt_repair.tcl``, unchanged) count it. Nothing
else in the flow changed; ``flow/timing_report.tcl`` changed in comments
only.

Run R28: the layout
-------------------

A clean clone of 2c91726 ran ``make signoff THREADS=12`` from 19:55 in one
go. Its build folder began with R27's stage files up to global placement
(the clone of the global-route trial of probe M1, which holds R27's); their
stamps matched, so make did not run them again. Placement, scan stitching and the
clock tree, run again because ``flow/timing_report.tcl``'s comments
changed, gave databases equal to R27's byte for byte, and global route gave
databases (``7_1_grt.odb``, ``7_grt.odb``) equal to those of probe M1's
late-allowance trial.

Global route (FLW 70): first route -0.701 ns (no allowance counted yet),
after its repair +0.082 ns, with the allowance and the setup repair +0.102
ns, after the antenna repair +0.051 ns, hold repair to +0.145 ns at fast,
step-up of 532 drivers (20, 0 and 0 by the setup-path rule in its three
rounds) to +0.105 ns, hold +0.082 ns at fast; no overflow. TopMetal1's
demand went from 16,805 to 41,814 in the reroute after the hold repair
(R27: 17,617 to 17,546). The stage took 613 s and 201 s.

Detailed routing took 10,289 s, with four rounds of antenna repair (98, 10,
2 and 1 nets); 0 violations, 52,676 signal nets connected. The routed
extraction before the ECO read setup +0.126 ns at slow and hold +0.103 ns
at fast: 0.021 ns from global route's +0.105 ns (R27 0.040 ns). The ECO
stepped up 11 slow drivers on setup paths (9 and 2 in two rounds), inserted
184 hold buffers and 5 buffers of design repair in 6 nets, stepped up 4
more, and rerouted 406 nets (R27: 242), with one antenna round for 2 nets;
it took 2,529 s (R27 6,991 s). The final stage's extraction read setup
+0.274 ns at slow and hold +0.150 ns at fast.

TopMetal1 carried 114.5 mm of R28's signal wire in the final layout (R25
113.9 mm, R27 23.3 mm; counted by ``flow/correlation.py``'s line of signal
wire per layer on the final DEF and typical extraction), and 115.0 mm on
the routed database before the ECO.

``signoff run`` (inside ``make signoff``, ``-j 12``) passed 28 checks and
failed the record, which compares with the second layout's record (R27):
excepted endpoints 16,648 against 16,650. Figures: setup +0.303 ns (func,
slow), +3.487 ns (shift, slow), hold +0.150 ns (fast), power 39.98 mW,
static drop 0.561 mV (0.047%), cell area 914,300 um2, 53,776 placed cells,
clock skew 0.319 ns, port-register skew 0.187 ns, TopMetal1 171.4 mm of
6.52 m of wire (clock tree included).

Own checks of ``make signoff`` (``runs/r28_reports/``): every one passes but
correlation and the spare-cell check, and ``make signoff`` ended with
"Error 1" on its recipe (make's own exit status was not kept).

* The spare-cell check failed on its input, not on the layout: "784 spares
  found, the insertion report gives -1". The insertion report
  (``reports/spares.rpt``) is written by global placement, which make did
  not run again, and the probe clone whose build folder R28 began with had
  not kept it. Global placement's database is equal byte for byte to R27's,
  from the same inputs, so R27's report was copied in and ``make
  check-spares CHECK_DB=build/ebla_dds/9_final.odb THREADS=12`` run again:
  it passed (784 spares, 22,309.9 um2 with their tie cells, farthest
  register 95.3 um, core utilization 56.8%). The check did what it should:
  it failed without its report.
* The per-layer fit fails on TopMetal1's capacitance by 0.002: the estimate
  reads 0.898 of the extracted figure (1.02e-4 against 1.136e-4 pF/um,
  standard error 3.0%); resistance 0.923 (1.28e-5 against 1.387e-5,
  standard error 6.7%). Metal2 to Metal5 read 0.977 to 1.025 in
  capacitance and 0.995 to 1.003 in resistance. With R25's amount of
  TopMetal1 the fit now decides, and it reads the figure of R25 (1.114e-4)
  within 2%: the estimate, set in the middle of the earlier layouts'
  spread, lies below the layer's figure when it carries this much wire.
  On the routed database before the ECO the same fit read 0.899 (a typical
  extraction of ``8_drt.odb`` made beside the run, outside the flow).
* Stage slack passes: placement lost 0.071 of 0.5 ns, clock tree 0.114 of
  0.4, global route -0.198 of 0.1; global route's +0.105 ns lies 0.021 ns
  from the routed extraction before the ECO (+0.126 ns) and 0.198 ns from
  sign-off's +0.303 ns.
* Clock: insertion delay 2.639 ns (limit 2.7), skew 0.335 ns (limit 0.6),
  5,224 sinks. Worst paths: 76 setup endpoints within 0.5 ns of the worst,
  worst output slew 0.616 ns, none over 0.75 ns. Supply current at worst
  0.1713 of the limit (VDD, Metal1). Scan shift through all nine chains,
  the four-state simulation, the floorplan targets (starting utilization
  52.03%, aspect 1.4948), the supply feed points and the views' load-back
  (flat setup +0.303 ns, hold +0.150 ns, as sign-off; port groups 0.140 to
  0.561 ns above their own paths) pass.
* Designed trees on the final database at slow: core reset 9 levels, 4,191
  sinks, 0.626 ns of slew (over its 0.4 ns target; R27 0.402 ns), 2.705 ns;
  output reset 5 levels, 0.269 ns; ``scan_en`` 10 levels, 5,448 sinks,
  0.455 ns (over its 0.4 ns target; R27 0.888 ns); ``bist_sel`` up to
  0.337 ns and 1.145 ns. Decap: 1,000.0 pF in 26,318 ``sg13g2_decap_8`` and
  3,725 ``sg13g2_decap_4``; at the integration notes' Liberty leakage per
  cell they leak 5.553 uW slow, 22.293 uW typical and 82.768 uW fast
  (worked out from the counts, not by a tool run), as R22's did to the
  figures given.

The worst setup endpoint at sign-off is a read-back register
(``bist_sel[0]`` to ``u_bist_bus.bist_dout[61]``, +0.303 ns).

Record run
----------

In a clone of 2c91726 whose build folder is R28's, ``signoff run
signoff/ebla_dds.toml --record -j 4 --out build/signoff-record`` ran from
23:55 beside ``make signoff``'s own run and ended at 00:57: SIGNOFF PASS,
28 checks passed, the record written and not compared, with the same
figures as ``make signoff``'s run (``runs/r28_reports/record_run_excerpt.txt``,
its first line, which names the log folder, left out). Its record,
``runs/signoff.csv``, is committed with this record.

After the release
-----------------

``make antenna-deck THREADS=4``, started in R28's folder, rewrote the stage
stamps from global placement on (they hold ``THREADS``) and began global
placement again; it was stopped before it wrote a database, with a second
make (``make drc-extra THREADS=4``) that had stopped on a stamp of the
first. The stamps were computed again with ``THREADS=12``, equal to the
ones they replaced, and the global-placement log, which the stopped stage
had begun to overwrite, was put back from R27's (the same stage). The
decks' commands were then run directly in R28's folder, at low priority:
``python3 flow/antenna_deck.py build/ebla_dds/9_final.gds ebla_dds
build/ebla_dds/antenna_deck`` and ``signoff run signoff/ebla_dds_extra.toml
-j 4 --only drc --out build/signoff-drc-extra``.

The antenna deck read R28's GDS in 3,150 s: the kit's deck found no
violation; the stricter copy lists 22 (Ant.b: 4 on Metal4, 6 on each of
Metal5, TopMetal1 and TopMetal2), against 50 on R27's and 22 on R25's.
They were not traced or mended.

The kit's extra DRC rules passed on R28's GDS: drc 3 of 3 items in 4,413
s, with the SRAMs as black boxes and density not checked.

Run R29: an estimate fitted to R25 and R28, cut after global route
------------------------------------------------------------------

With the layer carrying R25's amount, the two layouts that did (R25 and
R28) extracted 1.114e-4 and 1.136e-4 pF/um, and 1.399e-5 and 1.387e-5
kohm/um. A clone of the tree after 2c91726 with TopMetal1's estimate set to
1.40e-5 kohm/um and 1.12e-4 pF/um (``runs/r29_topmetal1_estimate.patch``,
not committed to the flow) ran ``nice make grt THREADS=12`` beside R28's
ECO, from R28's stage files up to global placement (synthesis, run again
because the kit was written again, gave the same netlist).

Global route: first route -0.785 ns, after its repair +0.080 ns, final
+0.094 ns, hold +0.085 ns at fast, 516 drivers stepped up, no overflow.
TopMetal1's demand went from 16,698 to 16,891 in the reroute after the hold
repair (R28: 16,805 to 41,814), which rerouted 9,045 nets (R28 9,025),
both with no overflow. The new estimate therefore sent the layer back to
R27's small amount, on which the fit cannot decide and the new figure
would read about 1.36 of R27's extraction. The run was not taken further.

So the late allowance does not make TopMetal1's amount steady: a change of
the estimate alone, with the same order of steps, flips it. The flip lies
in the reroute after the hold repair, whose layer choice for some 4,000
nets is not understood.

Probe N1: why the reroute gives one amount or the other
-------------------------------------------------------

Script ``runs/n1_reroute.tcl`` (environment ``runs/n1_env.sh``, summary
``runs/n1_nets_stats.py``) follows ``flow/7_grt.tcl`` up to the reroute
after the hold repair, in copies of R28's (A) and R29's (B) checkouts with
their clock-tree databases (equal byte for byte), one thread a run. Before
the reroute it reads each signal net's worst setup slack; after it, the
TopMetal1 guides per net and the congestion table.

* Both baselines repeat: A reroutes 9,025 nets to TopMetal1 demand 41,814
  (4,891 signal nets with TopMetal1 guides, 265.0 mm), B 9,045 nets to
  16,891 (466 nets, 36.6 mm). The slacks before the reroute are the same
  in A and B (worst +0.254 ns, 2,139 hold buffers in each).
* The share of critical nets does not decide it: A's reroute with
  ``-critical_nets_percentage 0`` and B's with 100 gave their own results
  net for net. The router computes its critical-net threshold only in its
  overflow iterations, and this reroute has no overflow; the slacks at the
  30% point have no plateau (two nets at that value).
* A leftover resistance-aware setting decides it. ``global_route
  -end_incremental`` is called without ``-resistance_aware``, and the
  router's layer assignment then keeps the per-net setting that it last
  used in the earlier resistance-aware route (the first route is
  resistance-aware), applied to every net it reroutes. Where that setting
  is left on, thousands of rerouted nets, unconstrained ones among them
  (259 in A), are priced by resistance and go to TopMetal1. Rerouting two
  nets alone with ``-resistance_aware`` just before the hold repair flipped
  A to B's amount (16,967; two short nets) and B to A's (41,633; two long
  constrained nets); the same two nets rerouted without the flag left each
  as it was. This is read from the router's source as stored upstream and
  shown by these runs; it was not checked against the source of the
  installed build.
* The setting is left by ``repair_design`` and ``repair_timing -setup`` on
  global-route parasitics, whose reroutes run between the first route and
  the hold repair; the read-back allowance and R29's estimate change those
  repairs (A resized 19 cells and swapped one pin; B 20 and 2), which is
  how each flipped the amount. Which net's reroute leaves the setting was
  not traced.
* With ``-resistance_aware`` on the reroute itself, A and B agree: demand
  43,644 and 43,708, 3,025 and 3,060 signal nets on TopMetal1, and no
  unconstrained net there.

Run R30: global route with the flag on its reroutes
---------------------------------------------------

A clone of the tree after 2c91726 with ``-resistance_aware`` on every
``global_route -end_incremental`` call of ``flow/7_grt.tcl`` and
``flow/7_2_grt_repair.tcl`` (``runs/r30_resistance_aware.patch``, not in
the flow) ran ``make grt THREADS=12`` from R28's stage files up to the
clock tree, in 674 s and 207 s.

* First route as R28's (-0.701 ns). The reroute after the hold repair took
  TopMetal1's demand from 16,805 to 43,644, as probe N1's run of it did;
  setup +0.097 ns after it, +0.100 after the setup repair, final +0.105
  ns, hold +0.084 ns at fast, 493 drivers stepped up (22, 0 and 0 by the
  setup-path rule), no overflow.
* The stage's second session now routes its reroutes resistance-aware too:
  its 1,916 and 635 rerouted nets put 7,455 and 11,353 of demand on
  TopMetal1 (R28's second session: 370).
* At the end of global route (``runs/m1_guides.tcl`` on ``7_grt.odb``):
  4,277 signal nets with TopMetal1 guides, 357.5 mm of them (R28: 4,581
  nets, 245.7 mm).

R30 gives TopMetal1 about half as much wire again as R28, so R28's
extracted figure cannot be taken for its estimate; the figure for that
amount needs a layout. Whether the amount stays the same under a changed
estimate was shown for the reroute after the hold repair only (probe N1:
43,644 and 43,708), not for the whole stage. The run was not taken further.

What this leaves
----------------

* R28 signs off as R27 did, with global route 0.021 ns from the routed
  extraction, and fails the per-layer fit on TopMetal1's capacitance by
  0.002 (0.898 against a band from 0.9).
* An estimate of 1.12e-4 pF/um would meet R25 and R28 within 2%, but
  changes the layout that it is judged on (R29), and R27's amount of the
  layer cannot meet it.
* Closing the row needs global route to give TopMetal1 a steady amount
  (R30's flag is the candidate), an estimate fitted to the layer's figure
  on that amount, and a layout with both: one layout with the flag to read
  the figure, and, unless it falls within the band of the estimate it was
  made with, a second one with the fitted estimate, about six hours each.
