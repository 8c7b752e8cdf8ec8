Probe M1: TopMetal1's signal wire and what its fit can decide
=============================================================

Run R27 (``r27_release.rst``) signed off, but the correlation failed on
TopMetal1 alone: capacitance 1.242 of the estimate (standard error 9.0%),
resistance 1.154 (standard error 20%). The open row in ``signoff/pending``
asks for a rule for the layer's use or an estimate that follows it. Probe M1
tried the first on R27's databases and measured how much the fit can
decide. No flow change came of it, and no layout was made.

Scripts: ``runs/m1_guides.tcl``, ``m1_hold_nets.tcl``, ``m1_hold_wire.py``,
``m1_first_route.tcl``, ``m1_incremental.tcl``, ``m1_antenna.tcl``,
``m1_leaks.tcl``, ``m1_critical.tcl``, ``m1_fit.py`` and the flow patches
``m1_signal_layers.patch``, ``m1_full_reroute.patch`` and
``m1_late_allowance.patch``. The global-route runs started from R27's
clock-tree database: a clone of main with R27's stage databases up to the
clock tree, in which ``make grt THREADS=12`` rebuilt placement and the tree
(a comment in ``flow/timing_report.tcl`` had changed since R27) to a
``6_cts.odb`` equal to R27's byte for byte (``cmp``).

How much signal wire TopMetal1 carries
--------------------------------------

Over the final DEFs, read as ``flow/correlation.py`` reads them (signal
nets only, its new line "signal wire per layer"):

.. list-table::
   :header-rows: 1

   * - Layout
     - TopMetal1 signal wire
     - share of signal wire
     - long nets with 5% or more on it
     - TopVia1 per mm of TopMetal1
     - one-figure fit, C and R (s.e.)
   * - R25
     - 113.9 mm
     - 1.8% of 6,248 mm
     - 776
     - 20.9
     - 1.114e-4 pF/um (3.0%), 1.399e-5 kohm/um (5.4%)
   * - R27
     - 23.3 mm
     - 0.37% of 6,228 mm
     - 177
     - 27.0
     - 8.21e-5 pF/um (9.0%), 1.109e-5 kohm/um (20%)

The 77.2 mm (R27) and 170.4 mm (R25) of the earlier records count every
routed net, the clock tree's among them; the correlation fits signal nets
only.

At global route (``m1_guides.tcl`` on ``7_grt.odb``), R25's signal nets had
247.3 mm of TopMetal1 guides on 4,633 nets and R27's 35.6 mm on 505. Both
first routes put about the same demand on the layer (R25 16,697, R27
17,617 in the router's table); R25's reroute after the hold repair (9,038
nets) took it to 41,387, R27's (9,017 nets) left it at 17,546. How much
signal wire the layer carries is set there, by the incremental reroute of
the hold repair, and differs between layouts of one flow. On R25's
``7_grt.odb``, 1,981 of the 4,633 signal nets on TopMetal1 touch a hold
delay cell (an ``sg13g2_dlygate4sd3_1`` drives 925 of them); on R27's, 33
of 505 (``m1_hold_nets.tcl``). At global route R25's extra TopMetal1 thus
came largely with the hold buffers' nets; why that reroute took them up on
R25 and not on R27 was traced no further than the two runs below. Detailed
routing then brought much of it down: in R25's final layout 255 of the 1,008
signal nets with TopMetal1 wire touch a hold delay cell, with 34.4 of its
113.9 mm; in R27's, 17 of 338, with 0.5 of 23.3 mm (``m1_hold_wire.py``).

Two global-route runs, each in a clone with the stage databases of one
layout up to the clock tree (``make grt THREADS=12``, the stamps matching),
show what sets it:

* R25's flow (7f31e7c) on R25's tree again: ``7_grt.odb`` equal to R25's
  byte for byte (``cmp``); TopMetal1 demand 16,697 then 41,387. The stage
  repeats exactly.
* R27's flow (5e598e2) on R27's tree with ``GRT_READ_BACK_ALLOWANCE=0``:
  TopMetal1 demand 16,805 then 41,431, and 4,586 signal nets on TopMetal1
  at the end (1,971 of them on hold delay cells), as on R25; final setup
  +0.161 ns, hold +0.082 ns.

So with R27's flow the 0.3 ns allowance at the 64 BIST read-back registers
alone decides whether the hold repair's reroute takes some 2,000 hold nets
up to TopMetal1. How the allowance reaches the router's layer choice was
not traced; the repairs before that reroute differ (R27's setup repair
there worked on 72 endpoints, R25's on 38).

What the fit can decide
-----------------------

With 23 mm of TopMetal1 among 6.2 m of signal wire, the least-squares fit
of net totals gives the layer's figures to 9% (capacitance) and 20%
(resistance): a 10% band cannot be decided there. On R25, with five times
the wire, to 3.0% and 5.4%.

``m1_fit.py`` repeats the fit with the count of TopVia1 cuts as a further
column:

* Resistance: TopVia1 fits to 4.109e-3 (R25) and 4.005e-3 kohm (R27) a cut,
  the technology's 4e-3; TopMetal1 then reads 1.252e-5 (9%) and 1.102e-5
  kohm/um (26%). The vias are as the technology gives them; TopMetal1's
  own resistance stays undecided on R27.
* Capacitance: TopMetal1 reads 1.471e-4 (3%) on R25 and 1.525e-4 pF/um
  (6%) on R27, within 4% of each other, with TopVia1 at -2.6e-3 (11%) and
  -4.7e-3 pF (9%) a cut. Without the column the two layouts read 1.114e-4
  and 8.21e-5. The spread of the one-figure fit therefore goes with how
  many TopVia1 cuts come per mm of TopMetal1 (R27's pieces are shorter). A
  negative figure a cut has no meaning of its own: the one-figure model
  misses something at the ends of TopMetal1's pieces, which was not traced.
  The estimate has no via capacitance to carry such a term.

A direct reading of each layer's figures from the extracted network
(extraction without merging, each segment named by its shape) was tried on
R27's final database; its segment lengths did not add up to the wire and
its capacitances read zero, so it gave nothing and was not pursued.

A rule for the layer's use: signals capped at Metal5
----------------------------------------------------

``m1_signal_layers.patch`` sets ``SIGNAL_MAX_ROUTING_LAYER = Metal5`` for
global route, detailed route and the ECO, the clock keeping Metal5 to
TopMetal1. ``make grt THREADS=12`` from R27's tree:

* First route: setup -1.074 ns at slow (R27 -0.710), no overflow. Final:
  setup +0.122 ns (R27 +0.115), hold +0.100 ns at fast (R27 +0.085), 559
  drivers stepped up (R27 522).
* TopMetal1 guides on signal nets at the end: 65 nets, 17.6 mm (R27: 505
  nets, 35.6 mm), 56 of them over 100 um with 5% or more on the layer. With
  ``GRT_CRITICAL_NETS=0`` as well: setup +0.137 ns, 84 nets and 25.4 mm
  after the first session.

The cap does not hold. In sessions of their own from the same tree, with
signals capped (``m1_first_route.tcl``, ``m1_incremental.tcl``,
``m1_antenna.tcl``): the first route leaves 6 signal nets on TopMetal1
(396 um), and the antenna repair's jumpers take that to 11 (814 um); with
the flow's 30% critical nets the first route leaves 8 (317 um), a hold
repair rerouted incrementally takes that to 27 (1,886 um), and a full
route after it still leaves 14 (1,202 um). The same script with
``-critical_nets_percentage 0`` on its ``-start_incremental`` line left 27
nets (1,886 um) after the hold repair's reroute, and with
``-resistance_aware`` on its ``-end_incremental`` line 28 (2,844 um): the
critical nets and the resistance-aware mode are not what takes the
rerouted nets past the cap.

The nets that keep TopMetal1 in a first route (``m1_leaks.tcl``) are long
nets of 1.0 to 1.4 mm from ``sg13g2_buf_2`` and ``sg13g2_buf_8`` drivers
with 14 to 144 um on the layer; why the router takes them there was not
traced. With the cap the layer would still be fitted, from about 50 long
nets with less wire than R27's. Not adopted.

``m1_full_reroute.patch`` (the cap, and a full global route before the
second session's antenna repair) was run the same way: the full route took
setup from +0.122 to -0.069 ns at slow, left clock-gate pins without
routes (448 warnings EST-0350), brought 473 nets breaking the antenna rule
(440 jumpers and 111 diodes repaired them), and the setup repair after it
stopped with EST-0104, so the stage failed. Not adopted.

Critical nets
-------------

First route with the flow's layers (``m1_critical.tcl``) at 30, 60 and 100%
critical nets: 428, 426 and 432 signal nets with 30.3, 28.6 and 30.9 mm of
TopMetal1 guides, worst setup -0.71, -0.70 and -0.71 ns. The share does not
steer the layer's use.

The same first route with Metal4's adjustment raised from 0.15 to 0.40 and
to 0.65, to move vertical wire off Metal4, had not ended after 45 minutes
(each run at four threads beside other work, busy on one core) and was
stopped; the router printed nothing in that time, so where it spent it was
not seen.

What this leaves
----------------

* One estimate figure cannot meet both R25's and R27's fits (1.114e-4 and
  8.21e-5 pF/um), and on a layout with R27's little TopMetal1 the 10% band
  cannot be decided at all.
* Global route keeps no cap on signals, and the amount it gives TopMetal1
  is set by the hold repair's reroute, which the read-back allowance
  switches between R25's amount and R27's.
* A candidate, tried through global route only: the allowance set after that
  reroute (``m1_late_allowance.patch``, R27's flow on R27's tree, ``make
  grt THREADS=12``) gave TopMetal1 demand 16,805 then 41,814, 4,581 signal
  nets on it (245.7 mm of guides, 1,991 of them on hold delay cells), and
  a final setup of +0.105 ns with the allowance counted (R27 +0.115), hold
  +0.082 ns (R27 +0.085). That is R25's amount of TopMetal1, on which the
  estimate read 0.916 (capacitance) and 0.915 (resistance, against
  1.28e-5), inside the band by under 2%; R22 and R24, with a like amount,
  read 1.021 and 0.991 against today's figures. It rests on a router
  behaviour that was not understood, and needs a layout to show. Commit
  2c91726 put it in the flow (``flow/7_grt.tcl``, the same order as the
  patch); run R28 is its layout, and its global-route databases
  (``7_1_grt.odb``, ``7_grt.odb``) are equal byte for byte to this trial's.
* What could close the row: TopMetal1's use made large and steady, so that
  the fit decides (as on R25), with an estimate that follows it; or no
  signal on the layer at all, which this router does not hold. Either needs
  at least one new layout to show, about six hours; none was started in
  this probe.
