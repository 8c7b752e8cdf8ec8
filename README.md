# Ebla-DDS

Ebla-DDS is the delay-Doppler beam stacker and multilooker of an
interferometric SAR altimeter processor. It takes range-compressed Doppler
beams of two receive chains on an AXI4-Stream input, shifts each beam pair
by its range-migration correction, forms chain-1 power, chain-2 power and
the cross product per range bin, and stacks them by ground cell in eight
2048x64 SRAMs. Closed stacks leave on a 128-bit AXI4-Stream output in their
own 50 MHz clock domain. The block is one flat level, `ebla_dds`, on IHP
SG13G2 at 85 MHz.

![Routed layout, run R2](runs/route.png)

The picture shows run R2 after detailed routing: the eight SRAMs in two rows
with their pins facing the channel, the logic in the channel, and the BIST
and scan buses in the column gaps.

## Targets and results

Figures come from run R2 (see `runs/README.rst` and `runs/r2_first_pass.rst`),
built by `make signoff` from commit bafd111 with `THREADS=8`. The block is
not signed off: `signoff run` failed only the electrical check and the
record of the main figures. A second whole run with `--record` on the same
database wrote `runs/signoff.csv`. It listed electrical as open, from
`signoff/pending`, and failed only on the pending row of the record, which
had become stale and is now removed.

| Target | Limit | Result (R2) | Judged by |
|---|---|---|---|
| `clk_core` setup, func, slow corner | WNS >= 0 at 85 MHz | +0.364 ns | `signoff run` slack |
| hold, func, fast and slow corners | WNS >= 0 | +0.094 ns (fast), +0.332 ns (slow) | `signoff run` slack |
| shift mode, setup and hold | WNS >= 0 at 25 MHz | +4.254 ns, +0.094 ns | `signoff run` slack |
| port budgets, crossings, SDC, exceptions | as the limits file | pass | `signoff run` |
| slew and capacitance | Liberty and SDC limits | 10 slew and 4 capacitance misses, worst 1.70 ns against 0.595 ns | `signoff run` electrical, open |
| `clk_core` insertion delay | <= 2.7 ns at slow | 2.607 ns, extracted | `make check-clock` |
| `clk_core` skew, SRAM clock pins included | <= 0.6 ns | 0.386 ns, extracted | `make check-clock` |
| throughput | mean <= 66 cycles per beam pair | 64.92 | `signoff run` goals |
| starting utilization | 52% | 52.0% | floorplan log, `make check-floorplan` |
| outline aspect | 1.5:1 | core 1.502:1 (3628.32 um by 2415.42 um), die 1.499:1 | floorplan log, `make check-floorplan` |
| SRAM area | >= 3,933,000 um2 | 3,933,069 um2 | `signoff run` goals |
| cells | about 32,000 | 44,537 synthesized, 59,081 placed | `signoff run` size |
| static IR drop, fed at the chip's straps | <= 3% per rail | 0.046% | `signoff run` ir |
| DRC | clean | clean, main rules (extra rules left out) | `signoff run` drc |
| LVS, antennas, routing | clean | clean | `signoff run` |
| coverage | 90% of lines and branches | 99.7% and 96.7% | `signoff run` coverage |
| mutants | as `signoff` requires | pass, 6 survivors analysed | `signoff run` mutants |
| RC of estimate against extraction | within 10% per layer | within 1.0% on Metal2 to Metal5 | `make correlation` |
| global-route setup against extracted | within 0.3 ns | 0.045 ns (flow's extraction), 0.197 ns (sign-off after the ECO) | `make correlation` |
| scan shift through all nine chains | every chain | 9 of 9 chains pass on the final netlist | `make scan-shift` |
| four-state simulation | no unknown control output after reset | pass (RTL), its fault cases caught | `make four-state` |

## Status

RTL freeze is declared at commit eeb4319. The frozen cell area, die and core
are in `runs/freeze.rst`. Later changes of RTL are made as ECOs.

Closed: the trial netlist; the cases of the second review of the plan
(design review cases 10 to 14 in `doc/design_review.rst`); the first full
pass (run R2): scan chains, clock tree, routing, GDS and a whole
`signoff run` in both modes at the slow, typical and fast corners, the
project's own checks, coverage in CI and the RTL freeze.

Open, listed in `signoff/pending`: the electrical check. R2 failed it on
10 slew and 4 capacitance misses. The ECO stage was improved after R2 (commit 375157e) and left 4
slew misses and 1 capacitance miss on R2's routed database (run R3, slack
and electrical only). The rest need a buffer beside the SRAM pin, placed
with the extracted load in view. `signoff/pending` also notes that the
locked cell limit (64,000) differs from the requirements' estimate of about
32,000 instances. No check fails on it.

## Known weaknesses

- Slew and capacitance: R2 has 10 slew misses (worst 1.70 ns against
  0.595 ns at `u_group0.u_sram_power.u_macro/A_BIST_ADDR[4]`) and 4
  capacitance misses (read-data flip-flops at 0.31 pF against 0.30 pF). R3
  leaves three BIST data inputs driven by hold delay cells over long wires,
  one `A_BIST_MEN` on an `sg13g2_buf_16`, and one SRAM data output at
  0.07 pF against 0.06 pF.
- The kit's extra DRC rules were left out (`[decks] extra_rules = false`),
  as a release run leaves them out above 10,000 cells. Density was not
  checked and the block has no metal fill.
- Antennas are judged by `check_antennas` on the technology LEF. The
  SRAMs' LEF carries no antenna figures, and the kit's stricter antenna
  deck was not run on the GDS.
- The per-layer RC of the estimate is fitted to this block's own extraction
  of run R1 and held on R2; it is not an independent calibration.
  TopMetal1 carries the clock trunk but only two signal nets and is not
  fitted.
- The stage margins come from one run (R2) and are measured against
  sign-off after the ECO, which recovered 0.11 ns of setup.
- `clk_core` insertion delay is 2.607 ns against 2.7 ns. The worst sinks
  sit behind clock gates whose registers are spread far from their SRAM or
  lane, as the placer puts ingress registers 640 to 1,900 um from the west
  edge (plan: 200 um) and some read-data registers far from their SRAM.
- Equivalence (`signoff run` equiv) rests on random simulation for 299 of
  19,816 compare points, and compares with `scan_en` low only.
- Mutants left alive: an inverted SRAM clock (unobservable in zero-delay
  simulation, caught by timing), the FIFO's read-pointer synchronizer left
  unreset (now masked by the lost-stack fix), two counter clock-gate reset
  mutants, a drain state bit stuck at 0 in a compare that only an unused
  state reaches, and a late drain request. Each was analysed as
  unobservable at the ports with legal inputs.
- Every beam interval in a burst is 65 cycles. The plan's 64-cycle case
  was not built.
- The synthesized cell count (44,537) lies above the requirements' estimate
  of about 32,000, while the cell area (0.62 mm2) lies within the plan. One
  lane would give 31,758 cells but misses the throughput goal (run S1).
- The timing views (`make views`) are written one corner a session but were
  not read back by a chip-level run, and are not committed.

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

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so
runs repeat exactly. A stage reruns when the content of its inputs or
settings changes. `build/` may be a link to a cache folder. The stages are
kit set-up, synthesis, floorplan, scan replacement, power grid, global and
detailed placement, scan stitching, clock tree, global route, detailed
route, timing ECO on the routed database, final database and GDS, and the
timing views (LEF, Liberty and SPEF for each corner, written one corner a
session).

## Tools

The project needs these tools on the path: `signoff` (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 with pytest and NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.
`.ci/run` installs pytest.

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
