Release runs
============

Release 1.4
-----------

Release 1.4, ``STATUS`` bit 15 in metal, is commit e906ca9. ``make signoff``
(run L23, see the final sign-off record) built and signed off all five
releases in a clean checkout of that commit, with the specification's limits
beside it, and then ran the release bars of release 1.4's configuration on
the same layout and build folder, as its last step::

    signoff run signoff/leq_metal.toml --release --out build/signoff/release_metal

It gave SIGNOFF PASS with 30 checks passed, with the release flag set in its report
(``release_L23.txt``). ``record`` passed all 16 of its items against the rows
of run S14-T2, whose layout L23 rebuilt. ``frozen`` passed its 20 items
against release 1.3's final layout, and ``goals`` its 7. ``signoff/pending``
was empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``goals``
     - 7 of 7: 1,066.7 Mkeys/s (at least 1,066.6), die at most the locked
       22,825 um2, ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 64 (at most 120)
   * - ``frozen``
     - 20 of 20: ports, pins, pin order, outline, clock tree, placement, base
       layers, and layers V0 and V4 to Pad unchanged
   * - ``record``
     - 16 of 16 items, every main figure within 2% of ``signoff.csv``
   * - own checks on the same layout (in ``make signoff``)
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan`` and
       ``own-reset`` pass; the plan's logic and figures, the pool check, the
       mask list (M2, M3, M4, V1, V2, V3), the views read-back with the 21
       spares in use named, the abstract comparison, the final netlist's
       proof, the comparison with release 1.3, the measured paths and the 41
       faults pass

Release 1.3
-----------

Release 1.3, the spare pool, is commit 538fd00. ``make signoff`` (run L21,
see the final sign-off record) built and signed off all four releases in a
clean checkout of that commit, with the specification's limits beside it,
and then ran the release bars of release 1.3's configuration on the same
layout and build folder, as its last step::

    signoff run signoff/leq_spare.toml --release --out build/signoff/release_spare

It gave SIGNOFF PASS with 30 checks passed, with the release flag set in its
report (``release_L21.txt``). ``record`` passed all 16 of its items against
the rows of run S13-T3, whose layout L21 rebuilt. ``frozen`` passed its 14
items against release 1.1's final layout, its goals included.
``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``goals``
     - 4 of 4: 1,066.7 Mkeys/s (at least 1,066.6), die at most the locked
       22,825 um2, ``cells_added`` 684 (at most 722), ``nets_rerouted`` 111
       (at most 456)
   * - ``record``
     - 16 of 16 items, every main figure within 2% of ``signoff.csv``
   * - own checks on the same layout (in ``make signoff``)
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan`` and
       ``own-reset`` pass; the spare checks, the views read-back with every
       spare kept ``dont_touch``, the abstract comparison, the final
       netlist's proof and the comparison with release 1.1 pass

The comparison with release 1.1 in L21 left the throughput out, since it
took every figure that ends in ``_s`` for a run time. The script now
compares it; the throughput is 1,066.7 Mkeys/s in both releases.

Release 1.2
-----------

Release 1.2, the depth-4 part, is commit 90a081b. After ``make signoff
SIGNOFF_FLAGS=--record`` (run L20, see the final sign-off record) had built
and signed off all three releases in a clean checkout of that commit, with
the specification's limits beside it, the release bars of the part's
configuration were run on the same layout and build folder::

    signoff run signoff/leq_d4.toml --release --out build/signoff/release_d4

It took 10 minutes and gave SIGNOFF PASS with 29 checks passed, with the
release flag set in its report (``release_L20.txt``). Against the run that
had just written the part's rows of ``signoff.csv``, ``record`` passed all 16
of its items. ``goals`` held the locked throughput and die area and the
part's own die area. ``signoff/pending`` was empty. The same release run on
run L19's layout, which is equal to L20's, had also passed with 29 checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``goals``
     - 3 of 3: 1,066.7 Mkeys/s (at least 1,066.6), die 20,660 um2 (at most
       the locked 22,825 and the part's own 20,660)
   * - ``record``
     - 16 of 16 items, every main figure equal to ``signoff.csv``
   * - own checks on the same layout (in ``make signoff``)
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan`` and
       ``own-reset`` pass; the views read back, the final netlist is
       equivalent to the part's RTL, and the depth checks pass

Release 1.1
-----------

Release 1.1 is commit 765aefe. After ``make signoff
SIGNOFF_FLAGS=--record`` (run L18, see the final sign-off record) had built
and signed off both releases in a clean checkout of that commit, with the
specification's limits beside it, the release bars of the ECO's
configuration were run on the same layout and build folder::

    signoff run signoff/leq_eco.toml --release --out build/signoff/release_r11

It took 13 minutes and gave SIGNOFF PASS with 30 checks passed, with the
release flag set in its report (``release_L18.txt``). Against the run that
had just written the release 1.1 rows of ``signoff.csv``, ``record`` passed
all 16 of its items, the 14 main figures among them. ``frozen`` held the
ports, pins and their order, the outline, the clock trees and the placement
of the release 1.0 layout, and ``goals`` the ECO's size.
``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``frozen``
     - 6 of 6 items passed: 181 cells added, none moved, resized or
       removed, 702 nets rerouted
   * - ``goals``
     - 4 of 4: 181 cells added (at most 380), 702 nets rerouted (at most
       1,600), and the locked throughput and die area
   * - ``record``
     - 16 of 16 items, every main figure equal to ``signoff.csv``
   * - own checks on the same layout (in ``make signoff``)
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan`` and
       ``own-reset`` pass
   * - views read back, abstracts compared (in ``make signoff``)
     - ``eco-views-check`` passes, the abstract equals release 1.0's

Run L17 had made the same two runs on commit 8524a50, before the ECO's shift
timing moved to the path script, with the same verdicts and figures.

Release 1.0
-----------

Release 1.0 is commit 97d547c. After ``make signoff SIGNOFF_FLAGS=--record``
(run L16, see the final sign-off record) had built and signed off the layout
in a clean checkout of that commit, with the specification's limits beside
it, the release bars were run on the same layout and build folder::

    signoff run signoff/leq.toml --release --out build/signoff/release

It took about 12 minutes and gave SIGNOFF PASS with 29 checks passed, the
release flag set in its report and nothing left unrun (``release_L16.txt``).
Against the run that had just written ``signoff.csv``, ``record`` compared all
16 main figures and passed. ``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``lock``
     - compared, 2 of 2 items passed
   * - ``record``
     - 16 of 16 figures within 2% of ``signoff.csv``
   * - own checks on the same layout (in ``make signoff``)
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan`` and
       ``own-reset`` pass
   * - views read back (in ``make signoff``)
     - ``views-check`` passes
   * - worst paths (``make paths``, after the release run)
     - a path in every group in both modes (``worst_paths.rst``)
   * - drift runs with random lane phases (``make phase-drift``)
     - 5 of 5 seeds with zero early, late or missing results; the report
       came out identical to the committed ``phase_drift.rst``

The hand-over reports of the release are the Gray bus report
(``gray_bus_report.txt``, all eight pointer buses at SS and FF, counted from
the launch clock's port, and each lane's buffer data), the drift report
(``phase_drift.rst``) and the views read-back (``views.rst``), all from this
run's checkout. What the release leaves open is listed in Release 1.0,
section Open items.
