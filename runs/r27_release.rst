Release 1.4, second layout: the coupling of the BIST read-back
==============================================================

Release 1.4's first layout, run R25 (``r25_release.rst``), signed off but
failed the correlation record twice: TopMetal1's capacitance read 0.843 of
its estimate, and global route's setup (+0.115 ns) lay 0.587 ns above the
routed extraction before the ECO (-0.472 ns, the BIST read-back path from
``bist_sel[0]`` to ``u_bist_bus.bist_dout[19]``). This record holds the
probes that traced the second figure on R25's databases (K1, K2), the flow
changes that followed (commits a54d57a and 5e598e2), a run cut after global
route (R26) and the release run R27. The RTL and the bench are those of
release 1.4's first layout (7f31e7c, bench of 05baa72).

Probe K1: which drivers, and how much
-------------------------------------

Scripts ``runs/k1_three_drivers.tcl``, ``runs/k1_step_up_grt.tcl`` and
``runs/k1_step_up_drt.tcl``, run in R25's folder on its global-route
database (``7_grt.odb``, estimate on global routes) and its routed database
before the ECO (``8_drt.odb`` with ``8_drt_slow.spef`` and
``8_drt_fast.spef``). On the routed database a driver's step-up keeps the
extracted net parasitics and changes only pin loads and drives, so the
figures there are an estimate of a reroute's outcome, not a routed result.

* Before the ECO, 12 setup endpoints at slow were below zero, every one a
  ``u_bist_bus.bist_dout`` register fed from ``bist_sel[0]`` or
  ``bist_sel[1]``: -0.472 ns (bit 19), -0.313 (34), -0.312 (59), -0.117
  (36), then -0.083 and better. The first non-read-back endpoint,
  ``u_cell_table.state[103]``, read +0.428 ns, better than on global routes.
* The worst path runs from the port through four wire buffers and the
  ``bist_sel`` tree, then a mux chain with three placement buffers
  (``place17767`` ``sg13g2_buf_1``, ``place17589`` and ``place17312``
  ``sg13g2_buf_2``) on long nets, at slews of 0.572, 0.549 and 0.550 ns on
  global routes. With those three one drive strength up, the worst setup
  before the ECO read -0.313 ns (bit 34's path); two strengths up, the
  same.
* On global routes, drivers with a slew at slow over 0.40 / 0.45 / 0.50 /
  0.54 / 0.58 / 0.63 ns: 2,043 / 1,361 / 877 / 552 / 283 / 16 (0.63 ns is
  the flow's ``STEP_UP_SLEW``, already applied).
* Four rules, each applied on the routed database: A, every driver over
  0.54 ns (552 drivers); B, drivers over 0.54 ns on paths within 0.5 ns of
  the worst (33); C, over 0.50 ns within 0.7 ns (51); D, over 0.45 ns within
  0.7 ns (69). Each gave a worst setup before the ECO of -0.083 ns
  (``bist_dout[57]``, then 48 at -0.074 and 63 at -0.058), and hold at fast
  unchanged at +0.109 ns. B is the smallest. On global routes, B's 33 drivers
  stepped up took the worst setup from +0.115 to +0.208 ns
  (``bist_dout[57]``), 0.291 ns from the routed figure.
* ``bist_dout[57]``'s path with B applied: from the input external delay to
  the register the data path takes 5.822 ns on global routes and 6.095 ns
  extracted, 0.273 ns more, spread along it: the ``bist_sel`` tree, an
  ``sg13g2_inv_4`` whose net reads 81 fF on global routes and 128 fF
  extracted, a chain of seven placement buffers (one ``sg13g2_buf_4``, three
  ``sg13g2_buf_2``, three ``sg13g2_buf_1``), and the ``sg13g2_a22oi_1`` that
  drives the register, 57 fF and 0.771 ns of slew on global routes, 63 fF
  and 0.839 ns extracted, which has no stronger size.

So the step-up mends the outliers but leaves the three worst read-back
paths 0.29 to 0.31 ns worse in slack extracted than on global routes, while the
rest of the design reads better extracted. Probe C1 (``r25_release.rst``)
had found the cause on three of its nets: 58% to 75% of their capacitance
is coupling to one or two long parallel neighbours. The bus runs its bits
side by side across the die.

Probe K2: an allowance for the read-back at global route
--------------------------------------------------------

Script ``runs/k2_read_back_repair.tcl`` on R25's global-route database: the
64 registers that drive ``bist_dout`` take EXTRA ns of setup uncertainty
at their clock pins over ``clk_core``'s 0.35 ns, setup is repaired to
0.1 ns as global route does, the uncertainty is taken off, and rule B
follows.

.. list-table::
   :header-rows: 1

   * - EXTRA
     - worst with it, before repair
     - repair
     - worst without it, after rule B
     - read-back endpoints without it
   * - 0.3 ns
     - -0.185 ns
     - 9 s
     - +0.334 ns (``bist_dout[34]``; 23 drivers stepped up)
     - bits 34, 48, 63, 59, 57, 19: +0.334, +0.432, +0.459, +0.458, +0.548, +0.957
   * - 0.45 ns
     - -0.335 ns
     - 9 s
     - +0.336 ns (``u_cell_table.state[102]``; 18 drivers)
     - the same bits: +0.470 to +0.889

Taken off after the repair, the allowance leaves global route's worst on
the cell table's paths, which gain extracted, while the read-back paths
still lose about 0.3 ns; global route's figure would then lie above the
routed one by that much again, and above sign-off's (the ECO repairs to
0.2 ns) by more than the stage's 0.1 ns margin. That outcome is reasoned
from these figures, not run. The flow therefore keeps the allowance in the
stage's own slack, its repairs and its step-up, so that global route's
figure for the read-back paths is its estimate with their coupling.

Flow changes
------------

* Commit a54d57a: global route's last session steps up, in each round of
  its drive-strength rule, every driver on a setup path within
  ``GRT_SETUP_WINDOW`` (0.5 ns) of the worst whose slew at slow is over
  ``GRT_SETUP_SLEW`` (0.54 ns, the 0.75 ns target over the 1.40 ratio of
  extracted to global-route capacitance on ``place17767``'s net), FLW 175.
  TopMetal1's capacitance estimate is 1.02e-4 pF/um, the middle of the
  spread that this flow's final layouts extracted (9.39e-5 on R16 and
  R18, 9.99e-5 on R22 and R24, 1.114e-4 on R25), within 9% of each; its
  ratio on a new layout can still fall outside 10%.
* Commit 5e598e2: both global-route sessions set the read-back allowance
  (``GRT_READ_BACK_ALLOWANCE``, 0.3 ns, FLW 178) right after the
  constraints are read; it stops the stage (FLW 176) when ``clk_core``'s
  setup uncertainty is not found in the constraints, seen once on a copy
  of them without that line. The ECO, the final stage and sign-off read the
  constraints without it.

Run R26: cut after global route
-------------------------------

A clean clone of a54d57a (the step-up, no allowance) ran ``make signoff
THREADS=12`` from an empty folder from 02:51. Global route ended at
+0.166 ns on ``bist_dout[57]``'s read-back path, the next three also
read-back paths, hold +0.082 ns at fast (548 drivers stepped up, 33 of them
by the new rule). With the read-back paths the worst and K1's 0.29 ns loss
on them, the run was stopped at the start of detailed routing and
started again with the allowance as R27.

Run R27: the release run
------------------------

A clean clone of 5e598e2 ran ``make signoff THREADS=12`` from an empty build
folder in one go, from 03:15 to 09:06 (exit status 2).

Global route (FLW 70): first route -0.710 ns (allowance counted), after its
repair +0.092 ns, after the antenna repair +0.047 ns, hold repair to +0.145
ns at fast, step-up of 522 drivers (23, 1 and 0 by the setup-path rule in
its three rounds) to +0.115 ns, hold +0.085 ns at fast; no overflow. The
20 worst setup endpoints are read-back registers from +0.115 ns (allowance
counted; +0.415 ns without it) to +0.263 ns, then
``u_cell_table.state[102]`` at +0.279 ns.

Detailed routing took 10,829 s, with seven rounds of antenna repair (102,
11, 6, 2, 1, 1 and 1 nets). The routed extraction before the ECO read
setup +0.075 ns at slow and hold +0.097 ns at fast: 0.040 ns from global
route's +0.115 ns. The ECO stepped up 12 slow drivers on setup paths,
inserted 93 hold buffers (hold +0.150 ns at fast on its estimate), 14
buffers of design repair in 12 nets and one more step-up, and rerouted 242
nets (R25: 458). Its detailed routing reached no violation at its 8th iteration; antenna
rounds for 8, 3 and 1 nets followed, each a full pass of the router's
first iterations, and the ECO took 6,991 s in all (R25: 1,543 s). The
final stage's extraction read setup +0.219 ns at slow and hold +0.146 ns at
fast.

``signoff run`` (inside ``make signoff``) passed 28 checks and failed the
record, which compares with release 1.4's first record (R25): excepted
endpoints 16,650 against 16,646. Figures: setup +0.263 ns (func, slow),
+3.554 ns (shift, slow), hold +0.146 ns (fast), power 39.98 mW, static drop
0.502 mV (0.042%), cell area 912,641 um2, 53,511 placed cells, clock skew
0.331 ns, port-register skew 0.189 ns, TopMetal1 77.2 mm of 6.51 m of wire.

Own checks of ``make signoff`` (``runs/r27_reports/``): every one passes
but correlation, and ``make signoff`` ended with exit status 2.

* Stage slack passes: placement lost 0.111 of 0.5 ns, clock tree 0.154 of
  0.4, global route -0.148 of 0.1; global route's +0.115 ns lies 0.040 ns
  from the routed extraction before the ECO (+0.075 ns; R25 0.587 ns) and
  0.148 ns from sign-off's +0.263 ns.
* The per-layer fit fails on TopMetal1: capacitance 1.242 of its estimate
  (1.02e-4 against 8.21e-5 pF/um, standard error 9.0%), resistance 1.154
  (standard error 20%). Metal2 to Metal5 read 0.973 to 1.036 in
  capacitance and 0.994 to 1.003 in resistance. TopMetal1 carried 77.2 mm,
  against 170.4 mm on R25 and 146.5 mm on R22 and R24: across R22 to R27
  its capacitance per um rises with the wire it carries (8.21e-5, 9.99e-5,
  1.114e-4 pF/um), as the coupling of more neighbours would. Why R27 put
  half as much wire there was not traced; the estimate under test does not
  steer global route's layers (probe E4), and R27's first global route
  differs from R25's in the step-up and the allowance. The middle of the
  earlier spread was not enough, and the item stays open in
  ``signoff/pending``.
* Clock: insertion delay 2.641 ns (limit 2.7), skew 0.348 ns (limit 0.6),
  5,224 sinks. Worst paths: 92 setup endpoints within 0.5 ns of the worst,
  worst output slew 0.601 ns, none over 0.75 ns. Spares 784, 22,309.9 um2,
  farthest register 95.3 um, core utilization 56.8%. Supply current at
  worst 0.1722 of the limit (VDD, Metal1). Scan shift through all nine
  chains, the four-state simulation, the floorplan targets (starting
  utilization 52.03%, aspect 1.4948) and the views' load-back pass.

On the flow's final extraction the worst setup endpoints listed in the
final stage's report (``9_final.rpt``) are read-back registers, from +0.219
ns (``bist_dout[48]``); the read-back paths still set the block's setup
figure.

Record run
----------

In a clean clone of 5e598e2 whose build folder is R27's, ``signoff run
signoff/ebla_dds.toml --record -j 6 --out build/signoff-record`` ran from
08:45 beside ``make signoff``'s own run and ended at 09:17: SIGNOFF PASS,
28 checks passed, the record written and not compared, with the same
figures as ``make signoff``'s run (``runs/r27_reports/record_run_excerpt.txt``).
Its record, ``runs/signoff.csv``, is committed with this record.

After the release, ``make antenna-deck``'s command
(``python3 flow/antenna_deck.py build/ebla_dds/9_final.gds ebla_dds
build/ebla_dds/antenna_deck``, in R27's folder) read R27's GDS in 2,883 s:
the kit's deck found no violation; the stricter copy lists 50 (Ant.b: 4 on
Metal2, 6 on Metal3, 10 on each of Metal4, Metal5, TopMetal1 and
TopMetal2), against 22 on R25's. They were not traced or mended.
The kit's extra DRC rules (``make drc-extra``'s command, ``signoff run
signoff/ebla_dds_extra.toml -j 6 --only drc``, in R27's folder) passed on
R27's GDS: drc 3 of 3 items in 4,230 s, with the SRAMs as black boxes and
density not checked.
