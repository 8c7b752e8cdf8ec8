# Ebla-DDS

Ebla-DDS is the delay-Doppler beam stacker and multilooker of an
interferometric SAR altimeter processor. It takes range-compressed Doppler
beams of two receive chains on an AXI4-Stream input, shifts each beam pair
by its range-migration correction, forms chain-1 power, chain-2 power and
the cross product per range bin, and stacks them by ground cell in eight
2048x64 SRAMs. Closed stacks leave on a 128-bit AXI4-Stream output in their
own 50 MHz clock domain. The block is one flat level, `ebla_dds`, on IHP
SG13G2 at 85 MHz.

![Routed layout, run R8](runs/route.png)

The picture shows run R8 after the ECO: the eight SRAMs in two rows with
their pins facing the channel, the logic in the channel, and the BIST and
scan buses in the column gaps.

## Targets and results

The block moved from two product lanes to one after trial synthesis (run
S1), at one beam pair per 128 cycles, and its RTL was frozen again at commit
8c413d9. After run R4 the forward select was copied once for each 32-bit
word, an RTL change after the freeze that keeps the frozen outline
(`runs/freeze.rst`). The figures below come from run R8
(`runs/r7_default_rule.rst`): the RTL and placement of commit 56365a7, the
clock tree and routes of run R7 (flow of commit 2bad672), and the ECO,
final database, GDS and views of commit 5524798, whose flow is the one
committed now; `make views THREADS=8` built them, and a whole
`signoff run --record` judged them, unless the row names another source.
**The block is not signed off**: `signoff run` fails on one item, setup in
shift mode on the reset bypass, by 0.091 ns at two endpoints. Every other
check passes. No clean-checkout `make signoff` has been run on this flow.

| Target | Limit | Result | Judged by |
|---|---|---|---|
| `clk_core` setup, func, slow corner | WNS >= 0 at 85 MHz | +0.158 ns | `signoff run` slack |
| hold, func and shift, all corners | WNS >= 0 | +0.129 ns | `signoff run` slack |
| shift mode, reset bypass | within 11.76 ns of the reset ports | setup -0.091 ns (2 endpoints); recovery passes | `signoff run` slack, fails |
| slew and capacitance | Liberty and SDC limits | no miss; worst capacitance 292.8 fF against 300 fF | `signoff run` electrical |
| port budgets, crossings, SDC, exceptions, equivalence | as the limits file | pass, port-register skew 0.243 ns | `signoff run` |
| static IR drop, fed at the chip's straps | <= 3% per rail | 0.041% | `signoff run` ir |
| DRC | clean | clean, main rules; the extra rules pass on R7's layout and were not run on R8's (`runs/drc_extra.rst`) | `signoff run` drc, `make drc-extra` |
| LVS, routing, parasitics, antennas | clean | clean | `signoff run` |
| RC of estimate against extraction | within 10% per layer | Metal2 to Metal5 within 2%; TopMetal1 resistance 0.815 | `flow/correlation.py`, fails |
| global-route setup against extracted | within 0.3 ns | -0.327 ns against sign-off's +0.158 ns, 0.485 ns apart | `flow/stage_slack.py`, fails |
| stage margins | loss within each stage's margin | pass at placement, clock tree and global route | `flow/stage_slack.py` |
| power | | 38.51 mW on the workload run | `signoff run` power |
| throughput | mean <= 128 cycles per beam pair | 127.92 | `signoff run` bench and goals |
| `clk_core` insertion delay | <= 2.7 ns at slow | 2.640 ns, extracted | `flow/check_clock.tcl` |
| `clk_core` skew, SRAM clock pins included | <= 0.6 ns | 0.395 ns, extracted | `flow/check_clock.tcl` |
| cells | about 32,000 | 33,001 synthesized (commit 56365a7, as R5 to R8) | `runs/freeze.rst`, `signoff run` size |
| die area | 8,440,000 to 8,660,000 um2 | 8,612,276 um2 (3,588.00 by 2,400.30 um) | `signoff run` goals |
| starting utilization | 52% | 52.1% in the frozen core (R5's placement, shared by R7 and R8) | `make check-floorplan` |
| outline aspect | 1.5:1 | 1.495:1 (die, R5's placement) | `make check-floorplan` |
| scan shift through all nine chains | every chain | 9 of 9 on R8's final netlist | `tests/scan_shift/scan_shift.py` |
| four-state simulation | no unknown control output after reset | pass on the RTL, in CI of a clean clone of commit 8e9f6d8 | `make four-state` |
| hand-off views loaded back | port timing as sign-off | pass on R8's views | `flow/check_views.py` |
| coverage | 90% of lines and branches | 99.7% and 96.4% | `signoff run` coverage |
| mutants | as `signoff` requires | 90.0% (control 90.0%) | `signoff run` mutants |

## Status

Closed: the trial netlist; the second review's cases (design review rows 10
to 14); the first full pass of the two-lane design (run R2); the move to one
lane with its 128-cycle beam window, write-back registers and forward select;
the testbench sections of the one-lane review (rows 15 to 19); the RTL
freeze; the one-lane floorplan and placement (run P3); the hand-off view
scripts with their load-back check; and the integration notes. Since R4:
functional setup (forward select copies, the ECO's slow-driver step-up),
the electrical check, Metal5 spacing (clock nets on the default rule), the
clock insertion delay (clock gate copies), the stage margins, and the
recovery checks of the reset bypass.

Open, each listed in `signoff/pending` with its figure: setup on the reset
bypass in shift mode (-0.091 ns), and two figures of the correlation record
(TopMetal1 resistance, global-route setup against sign-off). Also open: the
plan's unit positions (left out, see below), the DRC run with the kit's
extra rules on the database that signs off (`runs/drc_extra.rst`), a
clean-checkout `make signoff`, and release 1.0. Runs R5 and R6
(`runs/r5_copies.rst`) and R7 (`runs/r7_default_rule.rst`) record the steps
between R4 and R8.

## Known weaknesses

- The plan's unit positions are not met. Scaling or moving the ingress,
  cell table and aligner to the west end and the drain and FIFO to the east
  end (run P3) doubled or tripled the global-route wirelength and left
  tens of thousands of overflows, so the units are placed freely, and the
  cell table, drain and FIFO sit near the middle of the channel. The
  bank-group registers are placed at their SRAM pins.
- The double-width, double-spacing clock rule of R5 left 11 nets open
  with no router violation; only LVS and sign-off's routing check found
  them. R4's double-width rule alone had broken Metal5 spacing. The flow's
  own stages do not check connectivity after routing.
- Setup misses at sign-off came in R4 and R5 from single-strength cells
  driving several hundred um of routed wire, which every stage's estimate
  underrated and the resizer's repair left alone. The ECO's slow-driver
  step-up (R6) mends them after routing, at the cost of a larger reroute
  (1,235 nets).
- The reset bypass of shift mode is not timed by the flow, whose SDC
  holds `scan_mode`, so no stage builds the core reset tree for the reset
  ports' 11.76 ns bound. The ECO repairs it with `scan_mode` open (R7
  -0.746 ns, R8 -0.091 ns), but its reroute lost 0.29 ns on that path.
  The clock gate copies and their enable cells add loads to that tree
  after it was built.
- The global route needed 18 minutes of congestion iterations in R5 (5
  minutes in R7), and detailed routing used all five rounds of antenna
  repair in both R5 and R7; a sixth would have stopped the stage.
- The hold delay cells that the global-route stage adds on placement
  parasitics (the repair on global-route parasitics did not end in 25
  minutes) can land on long nets; the ECO buffers them once extracted.
- The kit's extra DRC rules are left out of routine runs
  (`[decks] extra_rules = false`), as a release run leaves them out above
  10,000 cells; `make drc-extra` ran them on R5's layout (14 minimum-area
  errors of R5's clock rule) and R7's (pass), not on R8's. Density was not
  checked and the block has no metal fill.
- Antennas are judged by `check_antennas` on the technology LEF. The
  SRAMs' LEF carries no antenna figures, and the kit's stricter antenna
  deck was not run on the GDS.
- The per-layer RC of the estimate, fitted to R4, holds within 2% on
  Metal2 to Metal5 in R7 and R8, but TopMetal1's resistance is 19% under the
  extraction. The placement estimate per um was not fitted again.
- The clock insertion delay of R8 (2.640 ns) keeps 0.060 ns of margin,
  short of the 0.15 ns aimed at; the skew keeps 0.205 ns.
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
  survivors of the draws of R5 and R7 were not analysed again.
- The views were loaded back in OpenROAD on R2's, R4's, R7's and R8's
  databases (`runs/views.rst` holds R2 and R4); no chip-level run has used
  them.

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

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so
runs repeat exactly. A stage reruns when the content of its inputs or
settings changes. `build/` may be a link to a cache folder. The stages are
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
