# Ebla-DDS

Ebla-DDS is the delay-Doppler beam stacker and multilooker of an
interferometric SAR altimeter processor. It takes range-compressed Doppler
beams of two receive chains on an AXI4-Stream input, shifts each beam pair
by its range-migration correction, forms chain-1 power, chain-2 power and
the cross product per range bin, and stacks them by ground cell in eight
2048x64 SRAMs. Closed stacks leave on a 128-bit AXI4-Stream output in their
own 50 MHz clock domain. The block is one flat level, `ebla_dds`, on IHP
SG13G2 at 85 MHz.

![Routed layout, run R4](runs/route.png)

The picture shows run R4 after the ECO: the eight SRAMs in two rows with
their pins facing the channel, the logic in the channel, and the BIST and
scan buses in the column gaps.

## Targets and results

The block moved from two product lanes to one after trial synthesis (run
S1), at one beam pair per 128 cycles, and its RTL is frozen again at commit
8c413d9 (`runs/freeze.rst`). The figures below come from run R4
(`runs/r4_one_lane.rst`): the frozen RTL built to GDS and views by
`make views THREADS=8` with the flow at commit 1dc9d6f (the committed flow
has since changed only in its RC fit, the feed points generated again for
the one-lane die, and records), and a whole
`signoff run --record` on that database, unless the row names another
source. The block is not signed off: `signoff run` fails on setup slack, DRC
and routing, and
lists the electrical check as open.

| Target | Limit | Result | Judged by |
|---|---|---|---|
| `clk_core` setup, func, slow corner | WNS >= 0 at 85 MHz | -0.194 ns, 17 endpoints, TNS -2.208 ns | `signoff run` slack, fails |
| hold, func, fast and slow corners | WNS >= 0 | pass | `signoff run` slack |
| shift mode, setup and hold | WNS >= 0 at 25 MHz | pass | `signoff run` slack |
| slew and capacitance | Liberty and SDC limits | 12 slew and 8 capacitance misses at slow, 2 capacitance misses at typical | `signoff run` electrical, open |
| port budgets, crossings, SDC, exceptions, equivalence | as the limits file | pass, port-register skew 0.160 ns | `signoff run` |
| static IR drop, fed at the chip's straps | <= 3% per rail | 0.043% | `signoff run` ir |
| DRC | clean | 6 Metal5 spacing errors beside a clock wire, main rules (extra rules left out) | `signoff run` drc, fails |
| LVS, antennas | clean | clean | `signoff run` |
| RC of estimate against extraction | within 10% per layer | Metal3 C 0.832, TopMetal1 C 0.683, others within 9% | `make correlation`, fails |
| global-route setup against extracted | within 0.3 ns | 1.855 ns against the routed extraction, 0.050 ns against sign-off after the ECO | `make correlation` |
| stage margins | loss within each stage's margin | placement and clock tree fail, global route passes | `make correlation` |
| power | | 37.95 mW on the workload run | `signoff run` power |
| throughput | mean <= 128 cycles per beam pair | 127.92 | `signoff run` bench and goals |
| `clk_core` insertion delay | <= 2.7 ns at slow | 2.979 ns, extracted | `make check-clock`, fails |
| `clk_core` skew, SRAM clock pins included | <= 0.6 ns | 0.484 ns, extracted | `make check-clock` |
| cells | about 32,000 | 32,238 synthesized | `runs/freeze.rst`, `signoff run` size |
| die area | 8,440,000 to 8,660,000 um2 | 8,612,276 um2 (3,588.00 by 2,400.30 um) | `signoff run` goals |
| starting utilization | 52% | 52.0% | `make check-floorplan` |
| outline aspect | 1.5:1 | core 1.498:1 | `make check-floorplan` |
| scan shift through all nine chains | every chain | 9 of 9 on the final netlist | `make scan-shift` |
| four-state simulation | no unknown control output after reset | pass | `make four-state` |
| coverage | 90% of lines and branches | 99.7% and 96.4% | `signoff run` coverage (CI) |
| mutants | as `signoff` requires | pass | `signoff run` mutants (CI) |

## Status

Closed: the trial netlist; the second review's cases (design review rows 10
to 14); the first full pass of the two-lane design (run R2); the move to one
lane with its 128-cycle beam window, write-back registers and forward select;
the testbench sections of the one-lane review (rows 15 to 19); the new RTL
freeze; the one-lane floorplan, placement (run P3) and route to GDS (run
R4); the hand-off view scripts with their load-back check; and the
integration notes.

Open, each listed in `signoff/pending` with its figure: setup slack
(-0.194 ns on the forward select's fan-out), the electrical check, six Metal5
spacing errors (DRC and routing), and the clock insertion delay (2.979 ns).
Also open: the per-layer RC fit and the stage margins, which fail on R4
(`runs/correlation.rst`), the plan's unit positions (left out, see below),
the DRC run with the kit's extra rules, and a clean-checkout `make signoff`
of the one-lane design.

## Known weaknesses

- The plan's unit positions are not met. Scaling or moving the ingress,
  cell table and aligner to the west end and the drain and FIFO to the east
  end (run P3) doubled or tripled the global-route wirelength and left
  tens of thousands of overflows, so the units are placed freely, and the
  cell table, drain and FIFO sit near the middle of the channel. The
  bank-group registers are placed at their SRAM pins.
- `clk_core` insertion delay is 2.979 ns extracted in R4, against 2.7 ns.
  The latest branch is group 3's write-back register, whose clock gate
  drives registers at the pins of both SRAM rows. Gate taps at deeper tree
  levels (levels 2 and 3, on placement E9) gave 3.012 and 3.039 ns before
  extraction.
- Setup misses by 0.194 ns on 17 paths from a bank group's forward select
  register, which drives 128 mux selects, into the lane. The ECO mended it
  on its extraction and lost it in the reroute; a second ECO round stopped
  with RSZ-0074. A copy of the register per 32-bit word would cut the
  fan-out, as an RTL change after the freeze.
- The global-route setup figure (-0.244 ns) lay 1.855 ns from the routed
  extraction (-2.099 ns) in R4, against 0.045 ns in R2. The cause was not
  found.
- The hold delay cells that the global-route stage adds on placement
  parasitics (the repair on global-route parasitics did not end in 25
  minutes) left capacitance misses on routed nets. The wire-length limit of
  repair applies at placement only; on global routes it did not end in 30
  minutes.
- The kit's extra DRC rules were left out (`[decks] extra_rules = false`),
  as a release run leaves them out above 10,000 cells. Density was not
  checked and the block has no metal fill.
- Antennas are judged by `check_antennas` on the technology LEF. The
  SRAMs' LEF carries no antenna figures, and the kit's stricter antenna
  deck was not run on the GDS.
- The per-layer RC of the estimate was fitted to run R1's extraction and
  held on R2, but gave 17% too little capacitance on Metal3 and 32% on
  TopMetal1 in R4. It was fitted again to R4 after that run (commit
  de4fa9d), so the committed flow differs from the one that built R4, and
  no run has tried the new fit. The placement estimate per um was not
  fitted again.
- The stage margins were set from run R2; placement and the clock tree lost
  more than their margins in R4.
- Equivalence (`signoff run` equiv) rested on random simulation for part of
  the compare points in R2.
- Mutants left alive by `signoff run` (default draw: 2, 8, 9, 96, 98) are
  analysed as unobservable at the ports with legal inputs: FIFO flush and
  read-pointer synchronizer flags left unreset (both settle inside the
  2,048-cycle sweep after a reset), the drain counters' clock-gate resets
  (a counter with no event reloads its own value), and the drain's request
  while it is busy (the busy drain already blocks beams). A further 120
  single-bit mutants of the forward select, the write-back register and the
  beam window were run by hand: 114 were caught, one more (a configuration
  packet opening a window) is caught by the `config` run's check since
  then, and five survive as unobservable: a forward request for a group not
  being read, the functional enable in the held flag, the window not cleared
  on BIST (it runs out inside the sweep), the window loaded on capture
  rather than release (its last load is at release), and the cell table's
  closing bypass, which the beam window makes redundant.
- The views were loaded back in OpenROAD on R2's database only
  (`runs/views.rst`); no chip-level run has used them.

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
`.ci/run` installs pytest with pip, or as the Debian package `python3-pytest` where pip refuses the system Python.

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
