Reports of run R27
==================

Generated files, copied unchanged from ``build/ebla_dds/reports/`` of run R27
(``make signoff THREADS=12`` from a clean clone of 5e598e2 and an empty build
folder; ``runs/r27_release.rst``):

- ``worst_func_slow.rpt``, ``worst_func_fast.rpt``, ``worst_shift_fast.rpt``:
  ``flow/worst_paths.tcl`` (``make worst-paths``), the five worst paths of
  each path group, stage by stage, on the final database with the flow's
  extraction of that corner; setup at slow, hold at fast.
- ``correlation.rpt``: ``flow/correlation.py``, the per-layer fit of the
  typical extraction against the flow's estimate (fails on TopMetal1's
  capacitance).
- ``stage_slack.rpt``: ``flow/stage_slack.py``, stage margins and the
  global-route figure against sign-off and against the routed extraction
  before the ECO (passes).
- ``current.rpt``: ``flow/check_current.py``, the supply grid's currents
  against the technology LEF's limits.

``record_run_excerpt.txt`` holds the check lines of the ``signoff run
--record`` on the same layout, less the lock check's line (not applicable in
that run, as in the verdict line). ``make_signoff_excerpt.txt`` holds the verdict lines of the run's ``signoff
run`` and the summary lines of the own checks, copied from its log.
``runs/r27_route.png`` is the stage's own picture of R27's final layout
(``build/ebla_dds/reports/9_final.png``).
