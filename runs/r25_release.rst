Release 1.4: the BIST enable across a core reset
================================================

Release 1.4 changes the RTL in one place that reaches the netlist and in one
assertion that does not, and makes a new layout of release 1.3's flow,
unchanged, with them.

Cause and fix
-------------

``ebla_bist_bus`` cleared ``bist_enable`` and ``bist_trailing`` from the
synchronized core reset. Asserted, that reset changed ``A_BIST_EN`` of all
eight SRAMs between two edges, and the reset sweep's functional enable
opened at the next edge, an access in the cycle after the change. Released,
it held the enable low for two edges after the pin, so a controller that
kept the guard cycles from the first edge with ``bist_en`` high lost its
first write and made its next access in the cycle after the change.

Commit 7f31e7c takes the two registers out of the reset: they follow
``bist_en`` at every edge, in reset too, so ``A_BIST_EN`` changes only just
after an edge and the guard logic covers resets as any other change.
``bist_men`` now reaches the SRAMs through a gate on the synchronized core
reset, so that no BIST access is taken while the core is in reset or at the
first two edges after ``rst_core_n`` rises. The gate is combinational on a
reset that is asserted asynchronously, so an access at an edge close to the
fall of ``rst_core_n`` can be cut; the interface says so.

The output FIFO's check of the synchronized write pointer allowed two
entries per ``clk_out`` cycle, which fails after ``clk_out`` stops while the
core writes, since the synchronizer then shows every word written meanwhile
in one step. The check now requires that, while reads are open, the pointer
never moves back and never passes the read pointer by more than the depth.
It is not in the netlist.

Tests
-----

The bench gains three tests (commit 7613aae). The sign-off allows twelve
bench runs and twelve were in use, so each rides on an existing run
(``+test=bist,bist_after_reset``, ``+test=reset_core,reset_during_bist``,
``+test=backpressure,out_clock_stop``). Each was run on the RTL of 39f09d2
(before the fix) and of 7f31e7c, with Verilator as the sign-off runs it,
with ``+verilator+error+limit+1000`` to see every case before the fix.

.. list-table::
   :header-rows: 1

   * - Test, case
     - RTL of 39f09d2
     - RTL of 7f31e7c
   * - ``bist_after_reset``, ``bist_en`` first high at the 1st edge after the release
     - wrapper assertion "access at an edge beside a change of the BIST enable" at the 4th edge; "bist read of memory 1 word 5: expected 7462c5de9cd7e3c1, seen 0000000000000000"
     - pass
   * - the same, first high at the 2nd edge
     - wrapper assertion in ``u_group1.u_sram_power``
     - pass
   * - the same, ``bist_en`` high through the reset
     - wrapper assertion; "bist read of memory 3 word 5: expected eb087660b2f16dc9, seen 0000000000000000"
     - pass
   * - the same, BIST writes in reset and at the 1st and 2nd edges after it
     - wrapper assertion; the read at the 3rd edge lost; the other seven SRAMs kept their pattern
     - pass
   * - ``reset_during_bist``, reset after the 1st edge with ``bist_en`` high
     - pass (the enable rose and fell within one cycle, which the wrapper's check, sampled at edges, does not see)
     - pass
   * - the same, after the 2nd to 6th edge, and after the edge at which ``bist_en`` is first low
     - wrapper assertion in all eight wrappers each time (48 lines)
     - pass
   * - ``out_clock_stop``, three rounds of ``clk_out`` held low for 2,000 to 8,000 ``clk_core`` cycles in mid-drain
     - "fifo: write pointer moved back or jumped with reads open" about four ``clk_out`` cycles after each restart
     - pass, every stack complete and correct

Seeds 2 to 6 gave the same picture. The three tests take 0.18 to 0.28 s
alone. The other bench runs pass on 7f31e7c unchanged.

Run R25: the layout of 7f31e7c
------------------------------

A clean clone of 7f31e7c ran ``make signoff THREADS=12`` from an empty build
folder in one go, from 21:11 to 01:20 (detailed routing 9,999 s, the ECO
1,543 s). The flow is release 1.3's, unchanged; only the RTL differs. The
thread count is 12, not 8, to shorten detailed routing, and the run repeats
at that count. Synthesis gave 32,668 cells (R24 33,001: ABC's mapping of the
changed netlist). The two BIST enable registers map to
``sg13g2_dfrbpq_1`` with ``RESET_B`` tied high and stay on the scan chains
(5,249 flip-flops, as before).

.. list-table::
   :header-rows: 1

   * - Stage
     - R24 (release 1.3)
     - R25
   * - placement, setup / hold
     - +0.506 / -0.203
     - +0.374 / -0.197
   * - clock tree
     - +0.402 / +0.099
     - +0.417 / +0.092
   * - global route, final
     - +0.104 / +0.117
     - +0.115 / +0.082
   * - routed extraction before the ECO
     - +0.052 / +0.017
     - -0.472 / +0.109
   * - ECO
     - 146 hold endpoints, 144 hold buffers, 369 nets rerouted
     - 178 hold endpoints, 176 hold buffers, 7 design-repair buffers in 7 nets, 39 drivers stepped up or buffered, 458 nets rerouted
   * - final extraction
     - +0.229 / +0.150
     - +0.222 / +0.150
   * - sign-off
     - +0.275 / +0.140
     - +0.246 / +0.150

Detailed routing went 40,113, 7,385, 6,590, 844, 424, 297, 236, 166, 151,
132, 25, 1, 1 and 0 violations in its first route, then took four antenna
rounds (109, 11, 2 and 2 nets, 144, 17, 2 and 5 diodes), each routed clean.
The ECO's route went 2,028, 477, 433, 59, 17, 9, 9 and 0, and its one
antenna round (2 nets) 203, 20, 16 and 0.

The routed extraction before the ECO read -0.472 ns, 0.587 ns below global
route's +0.115 ns. The worst path is the BIST read-back (``bist_sel[0]`` to
``u_bist_bus.bist_dout[19]``), which read +0.216 ns on global routes. Three
of its nets carry far more capacitance once routed than their global routes:
``net17766`` (driven by ``place17767``, ``sg13g2_buf_1``) 90 against 129 fF,
``net17588`` (``place17589``, ``sg13g2_buf_2``) 172 against 215 fF,
``net17311`` 172 against 187 fF. The first driver's slew, 0.572 ns on global
routes and so under the step-up's 0.63 ns, is 0.817 ns extracted. The
per-layer fit reads TopMetal1's capacitance at 0.843 of its estimate
(9.39e-5 against 1.114e-4 pF/um, standard error 3.0%), but these nets do not
use TopMetal1. Where these nets were routed was read afterwards (probe C1)
from the routed database before the ECO (its DEF written by ``write_def``)
with ``runs/r25_bus_nets.py``, and their capacitance from the flow's slow
extraction of it (``8_drt_slow.spef``) with ``runs/r25_coupling.py``; both
scripts stop on a net that they cannot find. ``net17766`` runs 504 um on
Metal4, ``net17588`` 585 um on Metal5 and 188 um on Metal4, ``net17311`` 568
um on Metal5 and 227 um on Metal4, about the lengths of their global-route
guides, so they took no detour and no TopMetal1. Coupling makes 58% to 75%
of their capacitance (73, 160 and 114 fF of 126, 213 and 185 fF), most of it
to one or two long neighbours each: 33 and 29 fF to the nets of the
long-wire buffers ``wire24515`` and ``wire26827`` for ``net17766``, 74 and
72 fF to ``net17595`` (driven by ``place17596``) and ``net24531`` for
``net17588``, 61 fF to ``net17306`` (the D net of ``bist_dout[14]``) for
``net17311``. The per-layer estimate, an average over all nets, cannot see
such parallel runs. The ECO stepped up or buffered 27 and then 7 slow
drivers on setup paths, 4 more after its hold repair and 1 for a slew miss,
and the final extraction reads +0.222 ns.

Sign-off
~~~~~~~~

``make signoff``'s ``signoff run`` passed 28 checks and failed the record
only, which compares with release 1.3's figures: 16,646 excepted endpoints
against 16,662 (every other figure within its band). Setup +0.24594 ns
(func, slow), +3.481 ns (shift), hold +0.14956 ns, power 40.011 mW, cell
area 914,719 um2, 53,829 placed cells, IR drop 0.561 mV, port skew
0.189 ns. The own checks of ``make signoff``: floorplan, clock (insertion
2.595 ns, skew 0.322 ns), scan shift (9 of 9 chains), four-state, views
(flat setup +0.246 ns and hold +0.150 ns as sign-off), current density
(0.1680 of the limit), worst paths (102 endpoints within 0.5 ns of the
worst, worst output slew 0.597 ns, none over 0.75 ns) and spares (784
cells, 22,309.9 um2, farthest register 95.3 um, utilization 56.8%) passed.
Correlation failed twice, and ``make signoff`` ended with exit status 2:

- TopMetal1's capacitance 0.843 of extraction (limit 10%); resistance 0.915,
  Metal2 to Metal5 0.977 to 1.014 in capacitance and 0.991 to 1.000 in
  resistance.
- global route 0.587 ns from the routed extraction before the ECO (limit
  0.3 ns); 0.131 ns from sign-off, and every stage margin held.

Designed trees on the final database at slow (levels, sinks, worst slew,
insertion): core reset 9, 4,191, 0.618 ns, 2.659 ns; output reset 5, 1,380,
0.267 ns, 1.167 ns; ``scan_en`` 10, 5,456, 0.669 ns; ``bist_sel`` 3 levels
each, up to 0.320 ns and 1.090 ns. The core reset and ``scan_en`` trees miss
their 0.4 ns target.

Record and decks
~~~~~~~~~~~~~~~~

In R25's folder, after ``make signoff`` ended, the checkout was brought to
05baa72 (the three new tests and the documents; no flow input changed) and
``signoff run signoff/ebla_dds.toml -j 12 --record`` ran on the same files
from 01:24 to 01:50: **SIGNOFF PASS**, 28 checks passed (bench 16 of 16 with
the new tests, gatesim 24 of 24, mutants 93.3% of all and 90.0% of control
with survivors 8, 9, 96 and 98, coverage 99.7% of lines and 96.8% of
branches), lock, frozen, rebuilt, levels, faults and record not applicable
(the record written, not compared). Its figures equal ``make signoff``'s:
setup +0.245944 ns, hold +0.149556 ns, power 40.0105 mW, cell area
914,719 um2, 36,135 timed and 16,646 excepted endpoints. Its
``runs/signoff.csv`` is committed in 8855438 (tag ``v1.4``).

``flow/antenna_deck.py`` (the body of ``make antenna-deck``) on R25's GDS,
beside the sign-off runs, took 2,753 s: the kit's antenna deck found 0
violations; the stricter copy found 22 (Ant.b on Metal4 4, Metal5 6,
TopMetal1 6, TopMetal2 6), which were not traced (R22: 32). The kit's
extra DRC rules (``make drc-extra``'s command, ``signoff run
signoff/ebla_dds_extra.toml --only drc``, three cores) passed on R25's GDS:
drc 3 of 3 items in 3,990 s, with the SRAMs as black boxes and density not
checked.

Not done
~~~~~~~~

- The correlation record fails on R25 (TopMetal1 capacitance 0.843, global
  route 0.587 ns from the routed extraction before the ECO), so ``make
  signoff`` does not pass every own check. A flow change (TopMetal1's
  estimate per net class; for the BIST read-back bus, spacing or a step-up
  of its X1 and X2 drivers at global route) and a new layout are needed;
  neither was made.
- The coupling was read on the three nets of the worst path only, not over
  the whole BIST read-back bus.
- The strict antenna deck's 22 violations were not traced.
- The core reset and ``scan_en`` trees end at 0.618 and 0.669 ns of slew,
  over their 0.4 ns target; not traced on R25.
- No ECO script or metal-only change was made for this fix: the RTL change
  went into a new layout, so none stays in the tree.

CI
~~

``.ci/run`` passed on clean clones of 05baa72 (about 17 minutes) and of
8855438 (about 15 minutes), each with an empty home folder, exit status 0.
