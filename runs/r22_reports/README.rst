Reports of run R22
==================

Generated files, copied unchanged from ``build/ebla_dds/reports/`` of run R22
(``make signoff THREADS=8`` in R19's folder at 27cdbfa, from the clock tree
on; ``runs/r19_release.rst``):

- ``worst_func_slow.rpt``, ``worst_func_fast.rpt``, ``worst_shift_fast.rpt``:
  ``flow/worst_paths.tcl`` (``make worst-paths``), the five worst paths of
  each path group, stage by stage, on the final database with the flow's
  extraction of that corner; setup at slow, hold at fast.
- ``correlation.rpt``: ``flow/correlation.py``, the per-layer fit of the
  typical extraction against the flow's estimate.
- ``stage_slack.rpt``: ``flow/stage_slack.py``, stage margins and the
  global-route figure against sign-off and against the routed extraction
  before the ECO.
- ``current.rpt``: ``flow/check_current.py``, the supply grid's currents
  against the technology LEF's limits.

``runs/r22_route.png`` is the stage's own picture of R22's final layout
(``build/ebla_dds/reports/9_final.png``).

Run R24 (release 1.3, ``make signoff`` from a clean clone of a42ffc7) wrote
the same six reports byte for byte (compared with ``cmp``); its own
verdict lines are in ``runs/r24_reports/make_signoff_excerpt.txt``.
