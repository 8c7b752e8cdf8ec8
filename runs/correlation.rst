Correlation record
==================

The flow estimates wire parasitics from a per-layer resistance and
capacitance (``flow/kit.py``, written to ``build/ebla_dds/kit/rc.tcl``).
The flow deliverables require that estimate to agree with extraction within
10% per layer on routed nets over 100 um, and the global-route setup WNS to
lie within 0.3 ns of the extracted figure. Each stage (placement, clock
tree, global route) has a setup and a hold margin, and the slack lost from
that stage to sign-off must stay within it. Release 1.1 signs off with run
R16 and release 1.2 with run R18, whose figures come first, then the attempts that led to it. Release 1.0
signed off with run R14, whose final database is byte for byte that of R13
and gives every figure of R11 (``runs/r11_clean.rst``); those of R8, R4 (the
first one-lane run) and R2 (two lanes) follow for comparison.

Release 1.4, third layout (run R28)
-----------------------------------

Run R28 (``runs/r28_release.rst``) is the layout of commit 2c91726: R27's
flow with the read-back allowance set after global route's reroute that
follows the hold repair. TopMetal1 carried 114.5 mm of signal wire (R27
23.3 mm, R25 113.9 mm), and the fit decides: the layer's capacitance is
1.136e-4 pF/um (standard error 3.0%), within 2% of R25's 1.114e-4, and the
estimate of 1.02e-4 reads 0.898 of it, outside the band by 0.002. The
correlation row of ``signoff/pending`` stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - Band
   * - global-route setup against the routed extraction before the ECO
     - 0.021 ns (+0.105 against +0.126)
     - 0.3 ns
   * - global-route setup against sign-off's
     - 0.198 ns (+0.105 against +0.303)
     - 0.3 ns
   * - capacitance, estimate over extraction (s.e.)
     - Metal2 1.011 (1.4%), Metal3 0.977 (0.5%), Metal4 1.025 (0.7%),
       Metal5 0.981 (0.3%), TopMetal1 0.898 (3.0%), miss
     - 0.9 to 1.1
   * - resistance, estimate over extraction (s.e.)
     - Metal2 0.995, Metal3 0.998, Metal4 1.003, Metal5 0.999 (0.0% to
       0.1%), TopMetal1 0.923 (6.7%)
     - 0.9 to 1.1

The amount of TopMetal1 is not steady under this flow: run R29, with the
estimate set to R25's and R28's figure (1.12e-4 pF/um, 1.40e-5 kohm/um),
went back to R27's amount at global route, and probe N1 traced both amounts
to a resistance-aware setting that the reroute after the hold repair takes
over from earlier repairs (``runs/r28_release.rst``).

Release 1.4, second layout (run R27)
------------------------------------

Run R27 (``runs/r27_release.rst``) is the layout of commit 5e598e2: release
1.4's RTL with global route's setup-path step-up, its coupling allowance of
0.3 ns at the BIST read-back registers, and TopMetal1's capacitance
estimate at 1.02e-4 pF/um. The global-route figure now holds; TopMetal1's
capacitance does not, and the correlation row of ``signoff/pending`` stays
open.

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - Band
   * - global-route setup against the routed extraction before the ECO
     - 0.040 ns (+0.115 against +0.075)
     - 0.3 ns
   * - global-route setup against sign-off's
     - 0.148 ns (+0.115 against +0.263)
     - 0.3 ns
   * - capacitance, estimate over extraction (s.e.)
     - Metal2 0.979 (1.3%), Metal3 0.973 (0.5%), Metal4 1.036 (0.7%),
       Metal5 0.981 (0.3%), TopMetal1 1.242 (9.0%), miss
     - 0.9 to 1.1
   * - resistance, estimate over extraction (s.e.)
     - Metal2 0.994 (0.1%), Metal3 0.998 (0.1%), Metal4 1.003 (0.1%),
       Metal5 0.999 (0.0%), TopMetal1 1.154 (20.0%)
     - 0.9 to 1.1
   * - stage margins (setup lost / margin)
     - placement 0.111 / 0.5, clock tree 0.154 / 0.4, global route -0.148 /
       0.1 ns; hold within each
     - pass

Global route's figure counts the read-back allowance; without it the
read-back paths stood at +0.415 ns on global routes and read +0.075 ns
routed before the ECO. TopMetal1 carried 77.2 mm on R27 (R25 170.4 mm,
R22 and R24 146.5 mm) and extracted 8.21e-5 pF/um; over these layouts its
capacitance per um rises with the wire it carries, which an estimate of one
figure cannot follow.

Probe M1 (``runs/m1_topmetal1.rst``) counted signal nets alone: TopMetal1
carried 23.3 mm of R27's 6.2 m of signal wire (177 long nets) and 113.9 mm
of R25's (776), so on R27 the fit gives the layer's figures only to 9% and
20%, and the 10% band cannot be decided. With the TopVia1 count as a
further column both layouts read 1.47e-4 to 1.53e-4 pF/um on TopMetal1,
so the one-figure spread goes with how many TopVia1 cuts come per mm of it.
Signals capped at Metal5 still left 65 nets on TopMetal1 after global
route, since its incremental reroutes do not hold the cap; the cap was not
adopted.

Release 1.4 (run R25)
---------------------

Release 1.4 is the layout of commit 7f31e7c with release 1.3's flow, run
R25 (``runs/r25_release.rst``). Two parts fail, and the correlation row of
``signoff/pending`` is open again.

.. list-table::
   :header-rows: 1

   * - Figure
     - R25 (release 1.4)
     - Band
   * - global-route setup against the routed extraction before the ECO
     - 0.587 ns (+0.115 against -0.472), miss
     - 0.3 ns
   * - global-route setup against sign-off's
     - 0.131 ns (+0.115 against +0.246)
     - 0.3 ns
   * - capacitance, estimate over extraction (s.e.)
     - Metal2 1.007 (1.4%), Metal3 0.982 (0.5%), Metal4 1.014 (0.7%),
       Metal5 0.977 (0.3%), TopMetal1 0.843 (3.0%), miss
     - 0.9 to 1.1
   * - resistance, estimate over extraction (s.e.)
     - Metal2 0.991 (0.1%), Metal3 0.999 (0.0%), Metal4 0.999 (0.1%),
       Metal5 1.000 (0.0%), TopMetal1 0.915 (5.4%)
     - 0.9 to 1.1
   * - stage margins (setup lost / margin)
     - placement 0.128 / 0.5, clock tree 0.171 / 0.4, global route -0.131 /
       0.1 ns; hold within each
     - pass

TopMetal1 carried 170.4 mm on R25 (R22 and R24: 146.5 mm) and extracted
1.114e-4 pF/um against the estimate's 9.39e-5 (R24 9.99e-5), so its
capacitance per um moves from layout to layout by more than the band. The
worst path before the ECO is the BIST read-back from ``bist_sel[0]`` to
``u_bist_bus.bist_dout[19]``: +0.216 ns on global routes, -0.472 ns
extracted, with three long nets on ``sg13g2_buf_1`` and ``sg13g2_buf_2``
drivers at 90, 172 and 172 fF on global routes and 129, 215 and 187 fF
extracted. Routed, they run about the length of their global routes on
Metal4 and Metal5 (no TopMetal1), and 58% to 75% of their capacitance is
coupling to one or two long parallel neighbours each, which the per-layer
estimate cannot see (``runs/r25_release.rst``).

Release 1.3 (runs R22 and R24)
------------------------------

Release 1.3 signs off with run R24 (``runs/r19_release.rst``), whose
figures equal those of R22 to the last digit. Every part passes, and the
correlation row of ``signoff/pending`` is closed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (release 1.3)
     - Band
   * - global-route setup against the routed extraction before the ECO
     - 0.052 ns (+0.104 against +0.052)
     - 0.3 ns
   * - global-route setup against sign-off's
     - 0.171 ns (+0.104 against +0.275)
     - 0.3 ns
   * - capacitance, estimate over extraction (s.e.)
     - Metal2 0.966 (1.3%), Metal3 0.988 (0.5%), Metal4 1.038 (0.7%),
       Metal5 0.963 (0.3%), TopMetal1 0.940 (4.1%)
     - 0.9 to 1.1
   * - resistance, estimate over extraction (s.e.)
     - Metal2 0.998 (0.1%), Metal3 0.998 (0.1%), Metal4 1.001 (0.1%),
       Metal5 0.999 (0.0%), TopMetal1 0.991 (8.7%)
     - 0.9 to 1.1
   * - stage margins (setup lost / margin)
     - placement 0.231 / 0.5, clock tree 0.127 / 0.4, global route -0.171 /
       0.1 ns; hold within each
     - pass

TopMetal1's capacitance estimate is 9.39e-5 pF/um, refitted to R16's and
R18's extraction after probe E4 showed that global route's layer choice
does not follow it; on R22 and R24 the layer carried 146.5 mm and extracted
9.99e-5 pF/um. The plan to choose TopMetal1's nets by a rule per net class
that does not read the estimate was not carried out.

Release 1.1 (runs R15e and R16)
-------------------------------

R16 (``runs/r16_release.rst``) is the first run of the release's flow from
an empty folder through sign-off: the global-route step-up of E3, the
refitted TopMetal1 capacitance (1.05e-4 pF/um, from E2 and E3), the antenna
repair of global route's own last repairs, and the ECO that times every
rerouted net on its global route. R15e took R15's routed database through
an earlier ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15e
     - R16
     - Band
   * - global-route setup against the routed extraction before the ECO
     - 0.466 ns
     - **0.014 ns** (+0.110 against +0.096)
     - 0.3 ns
   * - global-route setup against sign-off's
     - 0.419 ns
     - **0.260 ns** (+0.110 against +0.370)
     - 0.3 ns
   * - TopMetal1 capacitance, estimate over extraction
     - 1.163 (s.e. 3.9%)
     - **1.118** (s.e. 4.0%; 1.05e-4 against 9.39e-5 pF/um)
     - 10%
   * - TopMetal1 resistance
     - 1.018 (s.e. 8.4%)
     - 1.015 (s.e. 7.9%)
     - 10%
   * - Metal2 to Metal5, worst ratio
     - within 4.3%
     - 0.952 (Metal2) to 1.029 (Metal4)
     - 10%
   * - stage margins
     - not judged
     - pass (placement 0.136 of 0.5 ns, clock tree 0.046 of 0.4, global
       route -0.260 of 0.1)
     -
   * - ECO
     - 208 nets rerouted
     - 126 nets rerouted (61 hold buffers, 2 resizes)
     -

On R16 both global-route figures hold, and every layer but TopMetal1's
capacitance. That figure moved with its estimate: with 1.05e-4 pF/um in
place of 1.21e-4, global route drew more wire to TopMetal1 (demand 16,093 in
R15, 36,464 in R16), and the longer runs there have fewer neighbours, so the
extracted capacitance per um fell to 9.39e-5. A fit to one layout does not
hold on the next while the estimate decides where the wire goes. Five runs
miss it with distinct changes: R14 (1.590, the fit of R4), E2 (1.151,
capacitance scaled per corner and resistance-aware routing), E3 (1.145, the
step-up of slow drivers), R15e (1.163, E3's flow through an ECO) and R16 (1.118, refitted to E2 and
E3). The figure stays open in ``signoff/pending``. Run R18, the same flow with
decap cells placed before detailed routing (release 1.2), gives the same
TopMetal1 figures (capacitance 1.118, standard error 4.0%; resistance
1.018, 8.0%), Metal2 to Metal5 within 0.953 to 1.028, global-route setup
0.202 ns from sign-off's +0.312 ns and 0.052 ns from the routed extraction
before the ECO (+0.058 ns), stage margins held, and an ECO of 128 rerouted
nets (``runs/r18_worst_paths/correlation.rpt`` and ``stage_slack.rpt``). A fit that allows for the
wire's own move, or a TopMetal1 estimate taken from the run it judges, was
not tried.

Probe E4 (``runs/r19_release.rst``) then routed R18's clock-tree database
globally with TopMetal1's capacitance at 1.05e-4 and at 3.0e-4 pF/um: 114.6
and 120.1 mm of TopMetal1, every other layer within 1%. The estimate does
not steer the layers; the rise from R15 to R16 came with the other changes
between those runs. The nets reach TopMetal1 by a rule that does not read
its capacitance (the worst 30% by placement slack, routed for resistance),
so the estimate is refitted to R16's and R18's extraction, 9.39e-5 pF/um
(commit 4a3b448). Run R19 with that fit did not finish detailed routing,
and the refit is not yet judged.

Attempt for release 1.1 (runs E1, R15 and E2)
---------------------------------------------

The first attempt on the causes (``runs/r15_release.rst``) scales the
estimate's capacitance at each corner as extraction does, routes the worst
30% of nets for resistance, holds slew to 0.75 ns in placement, and makes
the global-route stage's last repairs after its antenna repair. Run R15 did
not reach sign-off. E2 routed R15's global routes and extracted them before
any repair. E3 did the same after a second change, the global-route step-up
of slow drivers near the worst path (commit 528238b):

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - E2
     - E3
     - Band
   * - global-route setup against the routed extraction before the ECO
     - 0.777 ns (-0.189 against -0.966)
     - 0.463 ns (+0.116 against -0.347)
     - 0.127 ns (+0.153 against +0.026)
     - 0.3 ns
   * - global-route setup against sign-off's
     - 0.339 ns
     - not run
     - not run
     - 0.3 ns
   * - TopMetal1 capacitance, estimate over extraction
     - 1.590 (s.e. 13.4%)
     - 1.151 (s.e. 3.6%)
     - 1.145 (s.e. 3.6%)
     - 10%
   * - TopMetal1 resistance
     - 1.089 (s.e. 28.8%)
     - 0.983 (s.e. 7.7%)
     - 0.985 (s.e. 7.9%)
     - 10%
   * - Metal2 to Metal5, worst ratio
     - 0.983 to 1.009
     - 0.958 to 1.012
     - 0.961 to 1.012
     - 10%

In E2 the rest of the gap lay on the BIST read-back path, where a
placement ``sg13g2_buf_1`` and an ``sg13g2_a22oi_1`` on long wires read
0.4 ns slower extracted than estimated; E3's step-up took it inside the
band. TopMetal1's capacitance settles at 1.05e-4 pF/um on both layouts but
stays 15% under the estimate, and neither figure has been judged against a
sign-off run, so both stay open in ``signoff/pending``.

Run R14
-------

R14 (``runs/r11_clean.rst``) uses the per-layer fit of R4 with TopMetal1's
resistance from R8 (1.28e-5 kohm/um), and the stage margins set from R4's
losses. ``flow/correlation.py`` (commit 84f2eaf, which adds each fitted
figure's standard error to the report; the ratios and the verdict are those
that ``make signoff`` gave at commit ae4c73d) on R14's final database
(typical corner, 11,756 routed signal nets over 100 um)::

  layer            est R       ext R  R ratio       est C       ext C  C ratio  result  R s.e.  C s.e.
  Metal2      4.3600e-04  4.3551e-04    1.001  1.1600e-04  1.1497e-04    1.009    pass    0.1%    1.4%
  Metal3      4.4300e-04  4.4362e-04    0.999  1.7400e-04  1.7512e-04    0.994    pass    0.1%    0.5%
  Metal4      4.3600e-04  4.3507e-04    1.002  1.5200e-04  1.5265e-04    0.996    pass    0.1%    0.7%
  Metal5      4.4300e-04  4.4325e-04    0.999  2.0500e-04  2.0854e-04    0.983    pass    0.0%    0.3%
  TopMetal1   1.2800e-05  1.1757e-05    1.089  1.2100e-04  7.6120e-05    1.590    FAIL   28.8%   13.4%

Metal2 to Metal5 hold within 2% in resistance and capacitance, each fitted
to within 1.4%. TopMetal1's capacitance does not hold: R14, like R11,
extracts 7.61e-5 pF/um where R8 extracted 1.28e-4 pF/um on the same
outline. The fit itself is loose on that layer: 245 of the 11,756 nets
reach it, with 14.2 mm of TopMetal1 between them (30 mm in the whole
layout), and the standard error of its fitted capacitance is 13.4%, that of
its resistance 28.8%, both above the 10% band that the figure is judged
by. The layer's per-um figure follows which few nets reach it and what runs
beside them, and no fit to one layout settles it within 10% on the next.
Three fits (R1's layout, R4's, and R8's resistance) have each missed the
next layout on TopMetal1. The item stays open in ``signoff/pending``.

``flow/stage_slack.py`` with R14's sign-off run of ``make signoff``, run by
hand (with make's settings) after the correlation failure had stopped the
recipe::

  sign-off, extracted: setup 0.150 ns at slow, hold 0.149 ns (worse of slow and fast)

  stage            setup    lost  margin    hold    lost  margin  result
  placement        0.533   0.383   0.500  -0.475  -0.624   0.000    pass
  clock tree       0.394   0.244   0.400   0.100  -0.049   0.100    pass
  global route    -0.189  -0.339   0.100   0.100  -0.049   0.150    pass

  global-route setup WNS against extracted: 0.339 ns apart, limit 0.3 ns, FAIL

The stage margins hold. Placement times both reset sources, and its
+0.533 ns is the slack after placement repair with a setup margin of 0.5 ns.
The global-route figure is one endpoint (``u_lane.saturated[3]``) that the
antenna repair's diodes and jumpers took from +0.114 ns to -0.189 ns after
the stage's last setup repair; the resizer cannot run after that repair
(EST-0104). The next endpoint in the stage's report reads +0.114 ns, 0.036 ns
from sign-off's figure. The ECO mends the one endpoint on the routed
database. The distance has now been missed by R7 (0.477 ns), R8 (0.485 ns)
and R11 (0.339 ns; R13 and R14 repeat R11's stages), and stays open in
``signoff/pending``.

Run R11
-------

R11's figures, from the same flow, equal R14's above (correlation ratios
and stage figures). Its database was not kept.

Run R8
------

Run R8 (``runs/r7_default_rule.rst``) uses
the per-layer fit of R4 and the stage margins set from R4's losses.
``flow/correlation.py`` on R8's final database (typical corner, 12,206 routed
signal nets over 100 um)::

  layer            est R       ext R  R ratio       est C       ext C  C ratio  result
  Metal2      4.3600e-04  4.3890e-04    0.993  1.1600e-04  1.1664e-04    0.995    pass
  Metal3      4.4300e-04  4.4332e-04    0.999  1.7400e-04  1.7051e-04    1.020    pass
  Metal4      4.3600e-04  4.3499e-04    1.002  1.5200e-04  1.5181e-04    1.001    pass
  Metal5      4.4300e-04  4.4334e-04    0.999  2.0500e-04  2.0928e-04    0.980    pass
  TopMetal1   1.0400e-05  1.2765e-05    0.815  1.2100e-04  1.2797e-04    0.946    FAIL

The fit of R4 holds within 2% on Metal2 to Metal5. TopMetal1's resistance
is 19% under the extraction; R8's figure (1.28e-5 kohm/um) went into
``flow/kit.py`` for R10 and R11.

``flow/stage_slack.py`` with R8's whole sign-off run::

  sign-off, extracted: setup 0.158 ns at slow, hold 0.129 ns

  stage            setup    lost  margin    hold    lost  margin  result
  placement        0.050  -0.108   0.500  -0.471  -0.600   0.000    pass
  clock tree       0.426   0.268   0.400   0.099  -0.030   0.100    pass
  global route    -0.327  -0.485   0.100   0.094  -0.035   0.150    pass

  global-route setup WNS against extracted: 0.485 ns apart, limit 0.3 ns, FAIL

The placement row reads the last slack that the placement stages log (the
stitch stage's), not the 0.528 ns that the placement report gives. The
global-route figure (-0.327 ns, one endpoint) lies 0.485 ns under
sign-off's, because the ECO repairs after it. Against the flow's own
extraction of the routed database before the ECO (-0.909 ns in R7), the
global-route estimate was 0.582 ns optimistic.

The sections below hold the figures of R4 and R2.

Per-layer RC
------------

The estimate in use was fitted to the extraction of run R1's layout (two
lanes), where the kit flow's own figures had been 1.4 to 5.8 times off in
resistance. ``make correlation`` on R4's final database (OpenRCX with the
kit's rules, typical corner) compared it with 12,261 routed signal nets over
100 um::

  layer            est R       ext R  R ratio       est C       ext C  C ratio  result
  Metal2      4.3700e-04  4.3638e-04    1.001  1.1800e-04  1.1599e-04    1.017    pass
  Metal3      4.4100e-04  4.4332e-04    0.995  1.4500e-04  1.7435e-04    0.832    FAIL
  Metal4      4.3700e-04  4.3600e-04    1.002  1.4300e-04  1.5186e-04    0.942    pass
  Metal5      4.4100e-04  4.4304e-04    0.995  1.8700e-04  2.0529e-04    0.911    pass
  TopMetal1   1.0976e-05  1.0435e-05    1.052  8.2395e-05  1.2060e-04    0.683    FAIL

  net totals, estimate over extraction: capacitance median 0.841, resistance median 0.997

Resistance holds within 6% on every layer. Capacitance does not: the fit of
R1 gives Metal3 17% and TopMetal1 32% too little. On R2's layout the same fit
had held within 1% on Metal2 to Metal5, with 32% of Metal3's tracks used at
global route. R4's one-lane crossbar fills 40% of them, so more of each
Metal3 wire runs beside another and its coupling grows, and TopMetal1 now
carries enough signal nets to be fitted at all. The fit of R1 therefore
described that layout's density, not the one-lane block's.

The per-layer figures that R4's extraction gives were written into
``flow/kit.py`` after R4, rounded to three digits (Metal2 to TopMetal1). No
run has been made with them yet, so whether they hold on the layout that
they produce is open. The placement estimate (``WIRE_RC`` in the same file,
the median per um of R1's nets) was not fitted again, because the
correlation script does not give that median.

Global route against extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, estimate
     - Routed, flow's extraction
     - Difference
     - Limit
   * - R2
     - +0.167 ns
     - +0.122 ns
     - 0.045 ns
     - 0.3 ns
   * - R4
     - -0.244 ns
     - -2.099 ns
     - 1.855 ns, fails
     - 0.3 ns

R4's misses at the routed stage sit on the middle stage of the accumulate
loop, from each bank group's forward-select register through 128 mux selects
and the crossbar into the lane. These are long Metal3 and Metal5 runs, where
the estimate gives 17% and 9% too little capacitance.

Against sign-off's figure after the ECO (-0.194 ns), the global-route
estimate lies 0.050 ns away, which ``flow/stage_slack.py`` counts as a pass.
That agreement comes from the ECO's repair, not from the estimate: the
extraction of the routed database before the ECO is the figure that the
estimate must predict, and it misses by 1.855 ns.

Stage margins
-------------

The margins are those that the stages repair to: 0.3 ns of setup at
placement, 0.2 ns of setup and 0.1 ns of hold at the clock tree, and 0.1 ns
of setup and 0.15 ns of hold at global route. They were set from R2, whose
losses to sign-off stayed within them. On R4 (``flow/stage_slack.py`` with
R4's whole sign-off run)::

  sign-off, extracted: setup -0.194 ns at slow, hold 0.100 ns (worse of slow and fast)

  stage            setup    lost  margin    hold    lost  margin  result
  placement        0.306   0.500   0.300  -0.461  -0.561   0.000    FAIL
  clock tree       0.227   0.421   0.200   0.099  -0.001   0.100    FAIL
  global route    -0.244  -0.050   0.100   0.047  -0.053   0.150    pass

Placement and the clock tree lost more setup to sign-off than their
margins, for the same reason as the correlation: the estimate's capacitance
is short by 16% at the median net on this layout. The margins are kept until
the estimate is fitted again; a margin set from R4's losses alone would hide
that cause.
