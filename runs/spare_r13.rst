Spare pool of release 1.3
=========================

Run L21 built release 1.3 as a stage of ``make signoff``, on the routed
release 1.1 layout that the same run had just built and signed off. The plan
and its derivation are in Plan of the latency equalizer, section Release
1.3. This record gives what the stage did, what the checks measured, and the
trial insertions that came before.

.. image:: layout_r13.png
   :width: 600

The 38 groups are marked in yellow. Each stands in a place with room beside
the logic that it serves, and none lies on a macro.

The stage
---------

``flow/spare_cells.tcl`` printed::

    spare: before setup 30.5 ps, hold 4.3 ps
    spare: 38 groups, 722 cells and 76 tie nets added
    [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, spare_g03_flop_a by 3.3 um, ...
    spare: farthest spare cell 3.56 um from its group's centre
    spare: after setup 30.5 ps, hold 4.3 ps

Its slack figures are the flow's own, with both corners in one session. The
incremental route started with 64 violations and ended with none after three
passes. Fill took 53,316 filler and decap cells.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``, run L21)
     - Plan
     - Measured
     - Goal
   * - ``cells_added``
     - 722
     - 684
     - at most 722
   * - ``nets_rerouted``
     - 76 tie nets and up to 380 neighbours
     - 111
     - at most 456
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0
     - 0, 0, 0
     -

The command does not count the 38 high ties among the added cells, since
none is connected. The router moved 35 neighbours besides the 76 tie nets,
and held every wire from M6 up (frozen ``layers``). The clock tree
comparison allowed the 76 spare flops, its only exceptions.

The spare check
---------------

``make spare-check`` on the final layout (``build/r13/check/spare_check.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Distance (um)
     - Largest reach (um)
     - Complete groups within the distance, fewest and median
   * - lane 0, 1, 2, 3
     - 2,795 to 2,844
     - 40
     - 34.13, 36.56, 32.08, 36.61
     - 1; 2, 2, 3, 2
   * - source writers, table receivers, banks
     - 8,226
     - 40
     - 36.34
     - 1; 3
   * - release
     - 3,921
     - 40
     - 35.32
     - 1; 5
   * - intake and slot state
     - 8,006
     - 30
     - 25.97
     - 1; 5
   * - registers and reset synchronizers
     - 3,842
     - 20
     - 17.06
     - 1; 3
   * - clock trees
     - 584
     - 40
     - 33.24
     - 1; 3

All 1,520 spare inputs are on their ties, all 646 spare outputs and high ties
are open, the longest tie net is ``spare_g16_low_a`` at 12.58 um, the highest
tie layer is M4, and all 38 groups are complete. Its self-test removed the
two groups of lane 0 (``spare_g01``, ``spare_g10``) and found 340 misses, the
first ``MISS reach lane 0: _37125_ is 40.39 um from the nearest complete
group (spare_g06)``, and took ``spare_g00_and5/E`` off its tie (``MISS tie
spare_g00_and5/E is on no net``).

Trial insertions
----------------

Three insertions ran in the build folder, on the release 1.1 layout of run
L20, before the plan was final. Each was judged by the sign-off command and
the own checks, and each finding is a row of the design review.

.. list-table::
   :header-rows: 1

   * - Trial
     - Plan
     - Result
   * - S13-T1
     - 36 groups of 17 cells, distances set by hand, tie nets named as their
       tie cells
     - every check that reads the netlist stopped (W1); groups spread up to
       6.5 um (W2); 42 of 72 tie nets on M4
   * - S13-T2
     - 31 groups of 17 cells, reach from a linear cost model at the 5th
       percentile, centres at places with room
     - SIGNOFF FAIL: ``frozen`` (``clock_tree``, 62 spare flops, V1) and
       ``record`` (no row yet); own ``paths``, ``own-clocks`` (W5) and
       ``own-scan`` (V2) failed on the spare flops; the layout the review
       read
   * - S13-T3
     - the final plan: 38 groups of 19 cells, reach from timed fixes
     - SIGNOFF PASS, 29 passed, with ``--record`` to add release 1.3's rows
       to ``signoff.csv``; the same layout as L21

Every slack of S13-T2 and S13-T3 was within 0.2 ps of release 1.1's in run
L20.
