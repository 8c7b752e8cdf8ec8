DRC with the kit's extra rules
==============================

Routine sign-off runs leave the kit's extra DRC rules out
(``[decks] extra_rules = false`` in ``signoff/ebla_dds.toml``), as a release
run does above 10,000 cells, because they take over an hour on this die.
``make drc-extra`` runs them through ``signoff/ebla_dds_extra.toml`` with
``--only drc``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Time
     - Result
   * - run R5's final GDS
     - 5,120 s
     - fail on rule M5.d alone (Metal5 minimum area of 0.144 um2), 14 places; these are the 14 short Metal5 pieces of clock nets that sign-off's routing check also found under R5's double-spacing clock rule, which R7 no longer uses. Density was not checked.
   * - run R7's final GDS
     - 4,821 s
     - pass (3 of 3 items); density was not checked. R8 differs from R7 only in the ECO's changes and their reroute, and was not run with the extra rules.
   * - run R11's final GDS, the signed-off layout
     - 5,012 s
     - pass (3 of 3 items, ``-j 6``); the SRAMs are black boxes, not checked inside; density was not checked
   * - run R14's final GDS, the signed-off layout (equal to R13's by ``strmcmp``)
     - 9,355 s
     - pass (3 of 3 items, ``-j 8``, beside the release run and CI, which slowed it); the SRAMs are black boxes, not checked inside; density was not checked
   * - run R25's final GDS, release 1.4's first layout
     - 3,990 s
     - pass (3 of 3 items, three cores; ``runs/r25_release.rst``); the SRAMs are black boxes, not checked inside; density was not checked
   * - run R27's final GDS, release 1.4's second layout
     - 4,230 s
     - pass (3 of 3 items, ``-j 6``, beside the antenna deck and probe M1; ``runs/r27_release.rst``); the SRAMs are black boxes, not checked inside; density was not checked
   * - run R28's final GDS, release 1.4's third layout
     - 4,413 s
     - pass (3 of 3 items, ``-j 4`` at low priority, beside the antenna deck and CI; ``runs/r28_release.rst``); the SRAMs are black boxes, not checked inside; density was not checked
