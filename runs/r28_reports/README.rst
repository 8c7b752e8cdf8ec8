Reports of run R28
==================

Generated files, copied unchanged from ``build/ebla_dds/reports/`` of run R28
(``make signoff THREADS=12`` in a clean clone of 2c91726;
``runs/r28_release.rst``):

- ``worst_func_slow.rpt``, ``worst_func_fast.rpt``, ``worst_shift_fast.rpt``:
  ``flow/worst_paths.tcl`` (``make worst-paths``), the five worst paths of
  each path group, stage by stage, on the final database with the flow's
  extraction of that corner; setup at slow, hold at fast.
- ``correlation.rpt``: ``flow/correlation.py``, the per-layer fit of the
  typical extraction against the flow's estimate (fails on TopMetal1's
  capacitance, 0.898).
- ``stage_slack.rpt``: ``flow/stage_slack.py``, stage margins and the
  global-route figure against sign-off and against the routed extraction
  before the ECO (passes).
- ``current.rpt``: ``flow/check_current.py``, the supply grid's currents
  against the technology LEF's limits.

``make_signoff_excerpt.txt`` holds the lines of the run's ``signoff run``
less the lock check's line (not applicable in that run, as in the verdict
line), and the summary lines of the own checks, copied from its log, with
the line of ``make check-spares`` run again (``runs/r28_release.rst`` says
why). ``record_run_excerpt.txt`` holds the check lines of the ``signoff run
--record`` on the same layout, less its first line (the log folder) and
the lock check's line.
``runs/r28_route.png`` is the final stage's own picture of R28's layout
(``build/ebla_dds/reports/9_final.png``).
