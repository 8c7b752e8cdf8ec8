# Ebla-DDS

Ebla-DDS is the delay-Doppler beam stacker and multilooker of an
interferometric SAR altimeter processor. It takes range-compressed Doppler
beams of two receive chains on an AXI4-Stream input, shifts each beam pair
by its range-migration correction, forms chain-1 power, chain-2 power and
the cross product per range bin, and stacks them by ground cell in eight
2048x64 SRAMs. Closed stacks leave on a 128-bit AXI4-Stream output in their
own 50 MHz clock domain. The block is one flat level, `ebla_dds`, on IHP
SG13G2 at 85 MHz.

![Routed layout, run R28](runs/r28_route.png)

The picture shows run R28, the third layout of release 1.4: the eight SRAMs in
two rows with their pins facing the channel, the logic in the channel, and
the BIST and scan buses in the column gaps. Release 1.4's first and second
layouts (runs R25 and R27) are `runs/r25_route.png` and
`runs/r27_route.png`, release 1.3's (run R22, made again by R24)
`runs/r22_route.png`, release 1.2's (run R18)
`runs/route.png`.

## Targets and results

The block moved from two product lanes to one after trial synthesis (run
S1), at one beam pair per 128 cycles, and its RTL was frozen again at commit
8c413d9. After run R4 the forward select was copied once for each 32-bit
word, an RTL change after the freeze that keeps the frozen outline
(`runs/freeze.rst`). Commit 7f31e7c takes the two BIST enable registers out
of the synchronized core reset and gates the BIST memory enables with that
reset, so that a core reset neither changes the SRAMs' BIST enable between
edges nor holds it past the controller's guard cycles, and no BIST access is
taken in reset; it also mends an assertion of the output FIFO that failed
after `clk_out` stopped (`runs/r25_release.rst`). The RTL is unchanged since.

**Release 1.4 is the layout of commit 2c91726, run R28, with the
correlation record open on TopMetal1.** `make signoff THREADS=12` in a
clean clone of 2c91726, in one go from placement on (its build folder began
with R27's stage files up to global placement, whose stamps matched;
placement, scan stitching and the clock tree, run again, gave R27's
databases byte for byte), passed every check of `signoff run` but the
record, which compared with the second layout's (excepted endpoints 16,648
against 16,650), and every own check but `make correlation`, which fails on
TopMetal1's capacitance by 0.002: 0.898 of its estimate. The spare-cell
check failed first because the build folder lacked global placement's
insertion report; with R27's report of the same stage (equal database) it
passed. Global route's setup (+0.105 ns) lies 0.021 ns from the routed
extraction before the ECO (+0.126 ns) and 0.198 ns from sign-off's
(+0.303 ns). Beside it, `signoff run --record` on the same layout gave
SIGNOFF PASS (`runs/r28_release.rst`), and its record is
`runs/signoff.csv`. 2c91726 holds the RTL of 7f31e7c and the bench of
05baa72; its flow differs from release 1.3's in global route only: drivers
on near-worst setup paths with a slew over 0.54 ns are stepped up, the
BIST read-back registers carry a 0.3 ns coupling allowance from the reroute
after the hold repair on, and TopMetal1's capacitance estimate is 1.02e-4
pF/um (probes K1, K2 and M1). The commits after 2c91726 change records,
documents and the README only.

Release 1.4's second layout, run R27 (commit 5e598e2, the allowance set
before that reroute), signed off with its own record in the same way and
failed the per-layer fit on TopMetal1 at 1.242, with a fifth of R28's
TopMetal1 signal wire (`runs/r27_release.rst`).

Release 1.4's first layout, run R25 (the same RTL with release 1.3's flow,
`runs/r25_release.rst`), signed off with its own record (8855438, tag
`v1.4`), but its routed extraction before the ECO read 0.587 ns below
global route, on the BIST read-back, and TopMetal1 read 0.843 of its
estimate. Run R26 (a54d57a, without the allowance) was stopped after
global route.

Releases are named by commit (`runs/README.rst`). Release 1.3 is commit
a42ffc7, signed off on run R24: `make signoff THREADS=8` from a clean
clone of a42ffc7 with an empty build folder, in one go, gave SIGNOFF PASS
with the record check (against the record of run R22, committed in
f69f18d) and passed every own check (`runs/r19_release.rst`). Release 1.2
is commit ec2eeed, signed off on run R18: `make signoff THREADS=8` from a clean clone
of fd21054 and an empty build folder in one go, and beside its sign-off run
a `signoff run --record` on the same files, which gave SIGNOFF PASS and
whose record ec2eeed commits (`runs/r16_release.rst`). `make signoff`
itself failed on the record only, which it compared with release 1.1's.
Release 1.1 is commit 9dd0b37 (run R16, the same flow without decap cells;
its `make signoff` from an empty folder was resumed at the ECO after that
stage stopped on RSZ-0074), and release 1.0 is commit 1529277 (run R14).

Releases 1.1 and 1.2 go after the correlation record's open figures.
Global route's estimate was 12% low in capacitance at the slow corner and
long nets hung on X1 drivers: the estimate now follows extraction's scale at
each corner, global route takes the worst 30% of nets to the layers of least
resistance and steps up slow drivers near the worst path, its last repairs
come after its antenna repair and repair the antennas of those repairs,
TopMetal1's capacitance is refitted to this block's layouts, and the ECO
times every rerouted net on its global route. On R18 global route's setup
(+0.110 ns) lies 0.052 ns from the routed extraction before the ECO and
0.202 ns from sign-off's (R14: 0.777 and 0.339 ns), and the ECO reroutes
128 nets (R14: 889). TopMetal1's capacitance still reads 1.118 of its
estimate and stays open. Release 1.2 adds 1 nF of decap cells, placed
before detailed routing where the static drop is highest. Release 1.2's figures are in `runs/r16_release.rst`
(`make signoff` at fd21054 and its `signoff run --record`, record ec2eeed).

Release 1.3's flow adds to release 1.2's 805 spare
cells for metal-only changes, designed buffer trees for both synchronized
resets, `scan_en` and `bist_sel`, a drive-strength rule from placement on,
TopMetal1's capacitance refitted to R16 and R18, decap cells ranked at
sign-off's feed points, and an antenna-deck target. Its first run, R19,
did not converge in detailed routing: a global-route hold margin of 0.25 ns
had put 5,468 hold buffers in, crowded over the bottom SRAM row's pins,
where the router's violations lay (probe D3). With the margin back at 0.15
ns and the trees mended after the clock gate copies (probe D4), run R22
(`make signoff THREADS=8` in R19's folder at 27cdbfa, from the clock tree
on, every earlier stamp R19's) routed clean and passed every check of
`signoff run` but the record, which compares with release 1.2's
`runs/signoff.csv`: cell area 920,290 against 883,900 um2 (spare cells and
trees), power 40.63 against 38.65 mW, and 16,662 against 16,392 excepted
endpoints. Every own check of `make signoff` passed on it (reports in
`runs/r22_reports/`); the starting utilization and outline aspect in the
table are those of the frozen floorplan. Beside it, `signoff run --record` on the same files gave SIGNOFF
PASS with the same figures, and its record (`runs/signoff.csv`) is committed.
Run R24, `make signoff` from a clean clone of a42ffc7 (the record's commit
with records and documents after it) and an empty build folder, repeated
every figure of R22: the same FLW 70 lines and repair counts stage by
stage, the same final netlist and DEF byte for byte, and a GDS equal in
content (`runs/gds_compare.py`). Its `signoff run` gave SIGNOFF PASS, the
record check included, and `make signoff` ended with exit status 0: this
is release 1.3. Its figures are R24's, which equal R22's, so the reports
in `runs/r22_reports/` and the decks run on R22's GDS stand for it.
An earlier attempt (R23, of f69f18d) was stopped in detailed routing.

CI (`.ci/run`) passed on a clean clone of dd61ee3, the commit with
release 1.4's third record, with an empty home folder (exit status 0, 20
minutes, at low priority beside the decks on R28's GDS), and on 2c91726,
the flow of that layout (20 minutes, beside R28); before them on 02788cd,
872f67e, 53f15bd, f15282d and 5e598e2. The commits after dd61ee3 change
records and this README only.

| Target | Limit | Result (release 1.4: run R28, `make signoff THREADS=12` at 2c91726; excerpt and reports `runs/r28_reports/`) | Judged by |
|---|---|---|---|
| `clk_core` setup, func, slow corner | WNS >= 0 at 85 MHz | +0.303 ns | `signoff run` slack |
| setup, shift (reset bypass included) | WNS >= 0 | +3.487 ns | `signoff run` slack |
| hold, func and shift, all corners | WNS >= 0 | +0.150 ns | `signoff run` slack |
| slew and capacitance | Liberty and SDC limits | no miss | `signoff run` electrical |
| port budgets, crossings, SDC, exceptions, equivalence | as the limits file | pass, port-register skew 0.187 ns | `signoff run` |
| static IR drop, fed at the chip's straps | <= 3% per rail | 0.047% (0.561 mV) | `signoff run` ir |
| DRC | clean | clean, main rules; the kit's extra rules clean on R28's layout (4,413 s, SRAMs as black boxes, density not checked; R25's and R27's also clean) | `signoff run` drc, `make drc-extra` |
| antennas, kit deck on the GDS | no violation | R28's GDS: 0 violations (3,150 s); the stricter copy found 22 (Ant.b: 4 on Metal4, 6 on each of Metal5, TopMetal1 and TopMetal2), not traced; R27's had 50, R25's 22, R22's 32 (probe A1) | `make antenna-deck` |
| LVS, routing, parasitics, antennas | clean | clean | `signoff run` |
| RC of estimate against extraction | within 10% per layer, fit's standard error reported | capacitance Metal2 to Metal5 0.977 to 1.025, TopMetal1 0.898 (s.e. 3.0%, miss by 0.002); resistance 0.995 to 1.003, TopMetal1 0.923 (s.e. 6.7%) | `flow/correlation.py`, fails |
| global-route setup against extracted | within 0.3 ns | +0.105 ns (read-back allowance counted): 0.198 ns from sign-off's +0.303 ns; 0.021 ns from the routed extraction before the ECO (+0.126 ns) | `flow/stage_slack.py` |
| stage margins | loss within each stage's margin | pass at placement (0.071 of 0.5 ns), clock tree (0.114 of 0.4) and global route | `flow/stage_slack.py` |
| ECO size | flow aim: a clean-up of a few tens of nets | 406 nets rerouted (184 hold buffers, 5 buffers of design repair, 15 drivers stepped up or buffered), above the aim; one antenna round, 2,529 s; cause of the hold share in probe H1 (release 1.3) | `flow/8_eco.tcl` log |
| cells on near-worst paths | no output over 0.75 ns within 0.5 ns of the worst | 76 endpoints in the window, worst output slew 0.616 ns, none over 0.75 ns | `make worst-paths` (FLW 135) |
| spare cells | about 2% of the logic, a spare within about 100 um of every register | 784 cells (146 flip-flops, 638 gates), 22,309.9 um2 with their tie cells, farthest register 95.3 um, core utilization 56.8% with them; on R28 it passed when run again with R27's insertion report of the same global placement, which the reused build folder lacked (`runs/r28_release.rst`) | `make check-spares` |
| designed trees, final database, slow | levels, worst slew, insertion delay | core reset 9 levels, 4,191 sinks, 0.626 ns (over its 0.4 ns target), 2.705 ns; output reset 5, 1,380, 0.269 ns, 1.155 ns; `scan_en` 10, 5,448, 0.455 ns (over its 0.4 ns target); `bist_sel` 3 levels each, up to 0.337 ns and 1.145 ns | `flow/timing_report.tcl` (stage reports) |
| supply current density | within the technology LEF's limits | 0.1713 of the limit at worst (VDD, Metal1) | `flow/check_current.py` |
| power | | 39.98 mW on the workload run | `signoff run` power |
| decoupling capacitance | | 1,000.0 pF in 26,318 `sg13g2_decap_8` and 3,725 `sg13g2_decap_4`, ranked at sign-off's VDD feed points | `flow/fill.tcl` (FLW 132) |
| decap leakage | | 5.55 uW slow (1.08 V, 125 C), 22.29 uW typical, 82.77 uW fast (1.32 V, -40 C): R28's 26,318 and 3,725 cells times the Liberty figures per cell of the integration notes (5.553, 22.293, 82.768 uW), equal to R22's to the figures given | Liberty leakage per cell (integration notes) |
| throughput | mean <= 128 cycles per beam pair | 127.92 | `signoff run` bench and goals |
| `clk_core` insertion delay | <= 2.7 ns at slow | 2.639 ns, extracted | `flow/check_clock.tcl` |
| `clk_core` skew, SRAM clock pins included | <= 0.6 ns | 0.335 ns, extracted | `flow/check_clock.tcl` |
| cells | about 32,000 | 32,668 synthesized; 53,776 placed cells in sign-off's count | `runs/freeze.rst`, `signoff run` size |
| die area | 8,440,000 to 8,660,000 um2 | 8,612,276 um2 (3,588.00 by 2,400.30 um) | `signoff run` goals |
| starting utilization | 52% | 52.03% in the frozen core (R28's `make check-floorplan`) | `make check-floorplan` |
| outline aspect | 1.5:1 | 1.495:1 (die) | `make check-floorplan` |
| scan shift through all nine chains | every chain | 9 of 9 on R28's final netlist | `tests/scan_shift/scan_shift.py` |
| four-state simulation | no unknown control output after reset | pass | `make four-state` |
| hand-off views loaded back | each port group against its own worst path, flat timing as sign-off | flat setup +0.303 ns and hold +0.150 ns as sign-off; groups 0.140 to 0.561 ns above their own paths | `flow/check_views.py` |
| coverage | 90% of lines and branches | 99.7% (641 of 643) and 96.8% (244 of 252) in R28's `signoff run` (bench of 05baa72) | `signoff run` coverage |
| mutants | as `signoff` requires | 93.3% of all (28 of 30, 4 more proved equivalent), control 90.0%; survivors 8, 9, 96, 98, in R28's `signoff run` | `signoff run` mutants |

## Status

Closed: the trial netlist; the second review's cases (design review rows 10
to 14); the first full pass of the two-lane design (run R2); the move to one
lane with its 128-cycle beam window, write-back registers and forward select;
the testbench sections of the one-lane review (rows 15 to 19); the RTL
freeze; the one-lane floorplan and placement (run P3); the hand-off view
scripts with their load-back check; the integration notes; sign-off of
release 1.0 (run R14), release 1.1 (run R16), release 1.2 (run R18) and
release 1.3 (run R24). For release 1.1: the
gap between global route and the routed extraction (0.777 ns in R14, 0.014
ns in R16) and global route against sign-off (0.339 ns, now 0.260 ns); the
global-route stage's last repairs after its antenna repair, and the antenna
repair of those repairs; an open-net check in detailed routing and the ECO
(`make check-open-net-faults`); the supply grid's current density against
the technology LEF (`make check-current`, 0.0971 of the limit at worst on
R16); the five worst setup and hold paths stage by stage (`make
worst-paths`); the two view rows traced, with the views check comparing
each port group with its own path (passes on R16); the correlation target
running all its parts and failing at the end; releases named by commit.
Release 1.2: 1 nF of decap cells placed before detailed routing
(`flow/fill.tcl`), DRC and LVS clean, and the worst paths of its run kept in
`runs/r18_worst_paths/`. Release 1.3 (run R24, equal to R22): 805 spare
cells with their check (`make check-spares`), designed trees for the
resets, `scan_en` and `bist_sel`, no output over 0.75 ns within 0.5 ns of
the worst (`make worst-paths`), the per-layer fit with TopMetal1 at 0.940
(the correlation record passes, and its pending row is closed), decap
cells ranked at sign-off's feed points, `make drc-extra` and the kit's
antenna deck clean on its layout, and `make signoff` from a clean clone
passing with its record check. Release 1.4 (runs R25, R27 and R28): the BIST enable
across a core reset (design review rows 5 and 12, bench tests
`bist_after_reset` and `reset_during_bist`), the FIFO's write-pointer check
with `clk_out` stopped and restarted (row 13, test `out_clock_stop`), and
the document corrections of the interface, specification and
micro-architecture; every sign-off check passes on the three layouts but the record comparison
with the layout before, and each layout's `signoff run --record` gave
SIGNOFF PASS.

Release 1.4's second and third layouts (runs R27 and R28) mend the gap
between global route and the routed extraction before the ECO: 0.040 ns on
R27 and 0.021 ns on R28, against 0.587 ns on R25, by the setup-path step-up
and the read-back allowance (probes K1 and K2, `runs/r27_release.rst`).

Open in release 1.4: the correlation record, listed in `signoff/pending`.
TopMetal1's capacitance reads 0.898 of its estimate on R28 (standard error
3.0%; resistance 0.923, standard error 6.7%), outside the band by 0.002.
R28 put 114.5 mm of signal wire on TopMetal1, as R25 did (113.9 mm), where
R27 put 23.3 mm (probe M1, `runs/m1_topmetal1.rst`); on that amount the
layer's capacitance is 1.114e-4 (R25) and 1.136e-4 pF/um (R28), and the
estimate, 1.02e-4 since a54d57a, lies 10% under it. An estimate fitted to
those two (1.12e-4 pF/um, 1.40e-5 kohm/um, run R29) sent global route back
to R27's amount, and probe N1 found why (`runs/r28_release.rst`): the
reroute after global route's hold repair is called without
`-resistance_aware`, and the router's layer assignment then applies to every
net it reroutes the resistance-aware setting that it last used in the
repairs before, so small timing changes switch some 4,000 nets onto
TopMetal1 or off it. With `-resistance_aware` on that reroute, R28's and
R29's databases gave the same amount. Closing the row needs that flag on
the flow's incremental reroutes, an estimate fitted to the amount that
follows, and a new layout; run R30, global route with the flag
(`runs/r30_resistance_aware.patch`, not in the flow), gave TopMetal1 357.5
mm of signal guides on 4,277 nets (R28: 245.7 mm on 4,581), whose
capacitance per um is not known until a layout. The core reset tree
ends at 0.626 ns of slew on R28 and the `scan_en` tree at 0.455 ns, both
over their 0.4 ns target.
Open after release 1.3 (`runs/r19_release.rst`, each traced but not
changed in the flow): the ECO's size (R28: 406 nets, R27: 242, R25: 458; probe H1 traced it to
global route and the ECO sharing a 0.15 ns hold margin and to a 0.06 ns
bias on the BIST ports into the SRAMs, and probe H2 rerouted 103 nets at a
0.10 ns ECO margin with +0.089 ns of hold at sign-off); the core reset
tree's final slew (0.889 ns: the ECO's fanout repair with `sg13g2_buf_1`
on nets that antenna diodes took over the fanout limit, probe T1; 0.412 ns
without that cell, probe T2); the strict antenna deck's 32 violations
(probe A1); detailed routing's stalls. Also open: the plan's unit positions (see below). Runs R5 to R8 (`runs/r5_copies.rst`,
`runs/r7_default_rule.rst`), R9 to R14 (`runs/r11_clean.rst`), E1, R15, E2
and E3 (`runs/r15_release.rst`), R14b (`runs/r14_worst_paths.rst`) and
R15e, R15f, R16, R17 and R18 (`runs/r16_release.rst`), and B1, E4, E5,
P4, D3, D4, R19 to R24 and H1, H2, T1, T2 and A1 (`runs/r19_release.rst`), R25
and C1 (`runs/r25_release.rst`), K1, K2, R26 and R27
(`runs/r27_release.rst`), M1 (`runs/m1_topmetal1.rst`), and R28, R29, N1 and R30
(`runs/r28_release.rst`) record the steps from
R4; `runs/README.rst` lists every run with its commit.

## Known weaknesses

- The BIST memory enables are gated with the synchronized core reset, which
  is asserted asynchronously, so a BIST access at an edge close to the fall
  of `rst_core_n` can be cut inside the SRAM's setup window, leaving the
  addressed word undefined (interface, Memory BIST). The SRAM wrapper's
  assertion samples the BIST enable at clock edges only, so a change and
  change back within one cycle escapes it; since commit 7f31e7c the enable
  comes from a register without reset and changes only after an edge. While
  `rst_core_n` is low with `bist_en` low, the reset sweep writes word 0 of
  every SRAM at each edge (read in the code, not seen in a waveform).
- The plan's unit positions are not met. Scaling or moving the ingress,
  cell table and aligner to the west end and the drain and FIFO to the east
  end (run P3) doubled or tripled the global-route wirelength and left
  tens of thousands of overflows, so the units are placed freely, and the
  cell table, drain and FIFO sit near the middle of the channel. The
  bank-group registers are placed at their SRAM pins.
- The double-width, double-spacing clock rule of R5 left 11 nets open
  with no router violation; only LVS and sign-off's routing check found
  them. R4's double-width rule alone had broken Metal5 spacing. Detailed
  routing and the ECO now stop on an open signal net
  (`flow/check_routes.tcl`); R16's and R17's routed databases passed it in
  both stages.
- Setup misses at sign-off came in R4 and R5 from single-strength cells
  driving several hundred um of routed wire, which every stage's estimate
  underrated and the resizer's repair left alone. The ECO's slow-driver
  step-up (R6) mends them after routing, at the cost of a larger reroute
  (889 nets in R14). With global route's step-up, R16's ECO made 2 resizes
  and 61 hold buffers and rerouted 126 nets (R18: 61 hold buffers, 128
  nets), still above a clean-up of a few tens. In R16 (and again in R17 and
  R18) the resizer's design repair in the ECO stopped with
  RSZ-0074 on the scan-enable net of the eight FIFO clock gates, a global
  route that misses pins; the ECO leaves that repair out on that error with
  a warning (FLW 134). The cause was not traced. In R22 and R24, where that
  net is a leaf of the designed `scan_en` tree, the repair ran (14 buffers
  in 11 nets) and the error did not come; their ECO still rerouted 369
  nets, 146 hold endpoints that global route's repair left at the same
  0.15 ns margin (probe H1). That repair's 14 buffers are `sg13g2_buf_1`
  on nets that OpenSTA counts over the fanout limit of 8 with their antenna
  diodes (sign-off counts diodes as capacitance only), and they leave the
  core reset tree at 0.889 ns of slew (probes T1 and T2).
- The ECO's second pass leaves each new or changed net out of the
  extraction and loads it with its global route's capacitance. In R11 and
  R13 it missed 292 of its 702 such nets, whose names hold escaped
  brackets and were escaped a second time. Commit 8d6b050 mends the lookup
  (R14: 31 of 702 read as without a global route in the first timing, none
  unfound), and R14's ECO made the same changes as R13's. In the second
  timing, after the step-up, 373 nets still read as without a route in the
  second incremental session and keep the load of the first timing; a net
  with no route in either keeps only its pins' load.
- The resizer stops (EST-0104) once the global-route antenna repair has
  run in the same session, and after an estimate that an extraction read
  back has replaced. The global-route stage therefore makes its last hold
  and setup repairs in a session of its own after the antenna repair
  (`flow/7_2_grt_repair.tcl`); the ECO still cannot repair setup with the
  estimate at that point.
- Global route takes 6 to 7 minutes with the resistance-aware layers
  (3.5 in R13), and detailed routing's main routing took 41 minutes in R16
  (50 in R17) against 27 in R13. Detailed routing still finds about 130
  nets over the antenna rule after its main iterations (129 in R16, 125 in
  R17), though global route leaves none; its first antenna round then
  reroutes them. R15's first antenna round spent over an hour in one
  router worker.
- Message number FLW 77 is used twice, by the ECO's step-up and by the
  global-route repair session's check of its input.
- The global route needed 18 minutes of congestion iterations in R5 (under
  2 minutes in R13). Detailed routing now allows eight rounds of antenna
  repair; R13 used four. Detailed routing took 91 minutes in R13 on eight
  threads (46 in R11, on another machine), most of the run.
- The global-route stage repairs hold first on placement parasitics and
  then again on its own routes after the antennas (run E1: 338 endpoints
  below the margin at fast on global routes, 57 s). The hold delay cells can
  land on long nets; the ECO buffers them once extracted.
- Releases 1.0 and 1.1 hold no decap cells. Placed in every free site before
  detailed routing in run R15 (276,247 cells, about 9.6 nF at 35.46 fF for
  `sg13g2_decap_8` and 17.92 fF for `sg13g2_decap_4`), they took detailed
  routing's first iteration to about 40 minutes against 8.5. Releases 1.2
  and 1.3 place 1 nF where the flow's own static drop is highest. That
  figure rose from 4.64 to 13.6 mV with the decap cells; probe E5
  (`runs/r19_release.rst`) found the rise confined to one spot of PDNSim's
  grid model within about 10 um of (918, 1,054) um, with the median cell
  unchanged and the decap cells' leakage adding 6 uW, while sign-off's drop
  stays at 0.54 mV. The flow fed PDNSim from its default 140 um bump
  array at 121 mW of default-activity power. Since commit a6d7975 the decap
  ranking feeds it at sign-off's 2,256 VDD feed points (its worst drop on
  R19's global routes then read 5.67 mV at 125 mW), still at the analyzer's
  default-activity power rather than the workload's 38.65 mW; why PDNSim
  lost conduction at that spot was not traced.
- The kit's extra DRC rules are left out of routine runs
  (`[decks] extra_rules = false`), as a release run leaves them out above
  10,000 cells; `make drc-extra` ran them on R11's layout, which passes
  (`runs/drc_extra.rst`), and on R14's and R22's, which pass too. Density was not checked and the block has no
  metal fill.
- Antennas are judged by `check_antennas` on the technology LEF. The
  SRAMs' LEF carries no antenna figures. `make antenna-deck` (the kit's
  antenna deck and a stricter copy) passes its fault run on a generated
  inverter; on R22's GDS, equal in content to release 1.3's, the kit's deck
  found no violation, and the stricter copy 32 (six gate areas on Metal2 to
  TopMetal2). Probe A1 placed four inside group 2's power SRAM, under its
  `VSS!` Metal4 pin (gates of the SRAM's own layout on the ground net; why
  only this SRAM of the eight was not found), and two on the hold delay
  cell `hold28291` beside group 0's cross SRAM. Their ratios were not read
  and they are not mended.
- TopMetal1's extracted capacitance per um moves from layout to layout by
  more than the 10% band: 9.39e-5 pF/um on R16 and R18, 9.99e-5 on R22 and
  R24, 1.114e-4 on R25, 8.21e-5 on R27, 1.136e-4 on R28. Probe E4 showed
  that global route's layer choice does not follow the estimate, and no
  rule per net class was written. The estimate is 1.02e-4 since commit
  a54d57a, the middle of that spread; R27 fell outside it, and R28 under
  it by 0.002. With as little TopMetal1 as R27's (23.3 mm of signal wire)
  the per-layer fit has standard errors of 9% and 20%, too wide to decide
  the band (probe M1). The amount itself is set by a resistance-aware
  setting that global route's reroute after the hold repair takes over from
  earlier repairs (probe N1), so small timing changes switch it between
  R27's and R28's. The placement estimate per um was not fitted again.
- Global route counts 0.3 ns more setup uncertainty at the 64 BIST
  read-back registers (commit 5e598e2), an allowance for the coupling of the
  read-back bus, whose bits run side by side across the die: on R25 those
  paths read 0.29 to 0.31 ns worse extracted than on global routes, path for
  path, after the setup-path step-up (probe K1), while the rest of the
  design read better. The figure comes from one layout, applies to those
  registers by a query of the `bist_dout` ports, and makes global route
  repair the read-back paths to 0.4 ns; the estimate itself still has no
  coupling term, so another bus that runs its bits side by side would lose
  the same unseen.
- Placement holds slew to 0.75 ns on its own estimate, but on E2's global
  routes 20 outputs of X1 cells (placement buffers and AOI gates) on paths
  within 0.5 ns of the worst read 0.77 to 1.21 ns, and the worst routed
  path (BIST read-back) loses 0.4 ns on two of them once extracted. The
  global-route stage repairs slew to the Liberty limit only, because its
  repair with the 0.75 ns limit had not ended its first pass after 12
  minutes (E1). Since commit 528238b its last session steps up such
  drivers (19 in R16). On R16 no cell on a path within 0.5 ns of the worst
  has a slew over 0.75 ns, but the worst path (`bist_sel[0]` to
  `u_bist_bus.bist_dout[31]`, +0.370 ns) still runs through a chain of about
  ten placement buffers of strength 1 and 2 along the BIST read-back run.
  On R18 (release 1.2) the rule is not met: its worst path (`bist_sel[0]`
  to `u_bist_bus.bist_dout[22]`, +0.312 ns) runs through `place17024`, an
  `sg13g2_buf_1` driving 213 fF at a 1.34 ns slew, which neither the
  global-route step-up nor the ECO (which steps up drivers on failing paths
  only) took. The reset tree's recovery paths (3.8 ns of slack) still run
  through an `sg13g2_buf_1` at 1.33 ns.
- On the flow after release 1.2, detailed routing can stall for many
  iterations of about four minutes at a handful of violations: R19's held
  55 from its 13th iteration until it was stopped, and R22's route after
  its first antenna repair held 3 for six iterations before it cleared.
  Each antenna round and the ECO's route run the router's first passes
  again (R22: 75 minutes for the first antenna round). The flow bounds
  neither.
- The clock insertion delay of R14 (2.575 ns) keeps 0.125 ns of margin,
  short of the 0.15 ns aimed at; the skew keeps 0.328 ns.
- Mutants left alive by `signoff run` (default draw: 2, 8, 9, 96, 98 on
  R4) are analysed as unobservable at the ports with legal inputs: FIFO
  flush and read-pointer synchronizer flags left unreset (both settle
  inside the 2,048-cycle sweep after a reset), the drain counters'
  clock-gate resets (a counter with no event reloads its own value), and
  the drain's request while it is busy (the busy drain already blocks
  beams). A further 120 single-bit mutants of the forward select, the
  write-back register and the beam window were run by hand on the RTL
  before the select copies: 114 were caught, one more (a configuration
  packet opening a window) is caught by the `config` run's check since
  then, and five survive as unobservable: a forward request for a group not
  being read, the functional enable in the held flag, the window not
  cleared on BIST (it runs out inside the sweep), the window loaded on
  capture rather than release (its last load is at release), and the cell
  table's closing bypass, which the beam window makes redundant. The
  draws of R11 and R14 leave the same five survivors (2, 8, 9, 96, 98)
  with the same descriptions. In R18's run, sign-off proved mutant 2 (the
  FIFO's flush flag left unreset) equivalent, and 8, 9, 96 and 98 survive
  with the same descriptions.
- Up to R14 every extraction of the flow in one session after the first was
  scaled by the ratio of its factor to the previous one, because OpenRCX's
  `adjust_rc` works from the factor of its last call, so the fast corner of
  the ECO and of the final stage carried 0.88/1.12 of the nominal
  capacitance. The factor is set back after each corner since commit
  41c5aa6. Sign-off extracts on its own and was not affected.
- The views were loaded back in OpenROAD on the databases of R2, R4, R7,
  R8, R11 and R14 (`runs/views.rst` holds R2, R4, R11 and R14); no
  chip-level run has used them.

## Use

    make ci          # the test command: model tests, the four-state simulation,
                     # sign-off of lock, design, bench, coverage and mutants, the
                     # flow through global placement with its checks, and signoff --early
    make signoff     # the flow to GDS and views, signoff run, and every own check
    make gds         # the flow to build/ebla_dds/9_final.gds
    make bench       # the testbench through signoff
    make check-clock # insertion delay, skew and clock fanout of CLOCK_DB
    make scan-shift  # scan shift through all nine chains of SCAN_DESIGN
    make correlation # estimate against extraction, and stage margins against sign-off
    make views       # hand-off views of the final database into build/ebla_dds/views
    make drc-extra   # the kit's extra DRC rules on the final GDS, over an hour
    make check-views # the views loaded back, port timing against sign-off's
    make check-open-net-faults # the open-net check on a clock net cut three ways,
                     # in OPEN_NET_DB (a routed database), about 3 minutes
    make worst-paths # the five worst setup and hold paths of the final database
    make check-current # current density of the supply grid from sign-off's IR run
    make check-spares  # spare cells of CHECK_DB placed, tied, unloaded, off the chains
    make check-spares-faults # the spare check on four spares broken on purpose
    make antenna-deck  # the kit's antenna deck and a stricter copy on the final GDS
    make antenna-deck-faults # the antenna deck on a generated inverter with and without an antenna

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so
runs repeat exactly. A stage reruns when the content of its inputs or
settings changes, and `THREADS` is one of its settings: targets that read
the final layout (`make antenna-deck`, `make drc-extra`, `make signoff`)
build it again from global placement when given another `THREADS` than the
layout was made with, so give them the layout's. `build/` may be a link to a cache folder. The stages are
kit set-up, synthesis, floorplan, scan replacement, power grid, global and
detailed placement, scan stitching, clock tree, global route, detailed
route, timing ECO on the routed database, final database and GDS, and the
hand-off views (GDS, LEF abstract, Liberty at each corner written one
corner a session, netlists with and without physical cells, SPEF at each
corner, and the SDC of each mode).

## Tools

The project needs these tools on the path: `signoff` (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 with pytest and NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.
`.ci/run` installs pytest with pip, or as the Debian package `python3-pytest`
where pip refuses the system Python.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python model, its tests and the vector generator |
| `constraints/` | the SDC for `func` and `shift` |
| `flow/` | kit set-up, synthesis, the OpenROAD stages and the flow checks |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface, micro-architecture, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `tests/scan_shift/`, `tests/four_state/` | the scan-shift and four-state simulations |
| `tests/cases/` | model vectors and generated bad inputs for the project's checks |
