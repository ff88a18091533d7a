Final sign-off
==============

Run L31 signs off releases 1.6 and 1.7, and runs the sign-off command and
the own checks on releases 1.0, 1.1, 1.3 and 1.4 again. It was built from a
clean checkout of commit 9f1cd94, with an empty build folder and the
specification's limits beside the checkout, by one command::

    make signoff

That built release 1.0 to GDS with its views and pictures, release 1.1's ECO
on it, release 1.3's spare pool and release 1.4's metal change, and beside
them the depth-4 part (release 1.7) and the compact part (release 1.6), each
from its own synthesis to GDS, views and pictures on 6 threads of its own. It
compared the final DEFs of releases 1.0, 1.1, 1.3 and 1.4 with run L23's
checksums (all equal, and the comparison's self-test failed on a changed
DEF, as it must), then ran its lanes in two rounds of three: releases 1.0
and 1.1, releases 1.3 and 1.4, and the depth-4 part; then the compact part
and the release runs of releases 1.4 and 1.6. It took 95 minutes and ended
with exit status 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command
     - Own clock check
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - open: 104.2 ps in both modes at SS, on the pending list
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - open, as release 1.0
   * - release 1.3, ``signoff/leq_spare.toml``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - open, as release 1.0
   * - release 1.4, ``signoff/leq_metal.toml``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - open, as release 1.0
   * - release 1.7, ``signoff/leq_d4.toml``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - pass, 66.2 ps in both modes at SS
   * - release 1.6, ``signoff/leq_compact.toml``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - pass, 67.9 ps in both modes at SS
   * - release 1.4, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     -
   * - release 1.6, ``--release``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     -

Every other own check passed on all six layouts, and for release 1.6 the
floorplan check, the pool checks, the views read-back, the final netlist's
proof and the drift runs too. The depth-4 part's drift runs were run after
the lane in the same checkout (``make d4-phase-drift``, 5 of 5 seeds meet
the specification's run). The command's output is in ``signoff_L31.txt``,
``release_L31_14.txt`` and ``release_L31_16.txt``, and the faults, trials and
figures of the two parts in Mends of releases 1.6 and 1.7 (``mend.rst``).
The clock reports of releases 1.1, 1.6 and 1.7 in both modes are
``clock_report.txt``, ``clock_report_compact.txt`` and
``clock_report_d4.txt`` with their ``_shift`` twins.

Runs L27 and L28
----------------

Run L27 signed off all six releases of its time from a clean checkout of
commit 1be19fa, and run L28 repeated it at a6a46ee, each with exit status 0
and SIGNOFF PASS on every configuration and release run, with the clock
check of the time, which held the register clock pins alone to the skew
limit. Their output is in ``signoff_L27.txt``, ``release_L27_14.txt``,
``release_L27_15.txt`` and ``signoff_L28.txt``.

Release 1.4, run L23
--------------------

Run L23 signed off all five releases of its time. It was built from a clean checkout of
commit e906ca9, with an empty build folder and the specification's limits
beside the checkout, by one command::

    make signoff

That built release 1.0 to GDS with its views and pictures, release 1.1's ECO
on it, release 1.3's spare pool on release 1.1's routed layout and release
1.4's metal change on release 1.3's, and beside them the depth-4 part
(release 1.2) from its own synthesis to GDS, views and pictures on 6 threads
of its own. It then ran three lanes side by side, each with its own log:
releases 1.0 and 1.1, releases 1.3 and 1.4, and the depth-4 part, each with
the sign-off command (``record`` compared with ``signoff.csv``), the
project's own checks, the views read-back and the release's own checks.
Once the lanes had joined, it compared release 1.3 with release 1.1, and
last it ran the release bars on release 1.4. It took 113 minutes and ended
with exit status 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command
     - Own checks, views
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 29 passed, ``lock`` and ``record`` compared
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan``,
       ``own-reset`` and ``views-check`` pass
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 30 passed, ``frozen`` against the 1.0 layout
     - the same checks on the ECO's layout pass, and ``eco-abstract``
   * - release 1.2, ``signoff/leq_d4.toml``
     - SIGNOFF PASS, 29 passed, goal ``die_area_um2`` at 20,660 um2 among
       them
     - the same checks on the part's layout pass, and ``equiv-final``
       (EQUIVALENT), ``d4-depth``, ``d4-drop-wait`` and its self-test
   * - release 1.3, ``signoff/leq_spare.toml``
     - SIGNOFF PASS, 30 passed, ``frozen`` against the 1.1 layout with its
       goals (``cells_added`` 684 of at most 722, ``nets_rerouted`` 111 of at
       most 456)
     - the same checks on the pool's layout pass, and ``spare-plan``,
       ``spare-check`` with its cases and self-test, the clock, scan,
       dont_touch and abstract self-tests, ``spare-phase-drift``,
       ``spare-abstract``, ``spare-equiv`` (EQUIVALENT) and, after the
       lanes, ``spare-compare`` with its self-test
   * - release 1.4, ``signoff/leq_metal.toml``
     - SIGNOFF PASS, 30 passed, ``frozen`` 20 of 20 against the 1.3 layout
       (``base_layers`` and layers V0, V4 to Pad among them), goals 7 of 7
       (cells added, removed, resized and moved 0, ``nets_rerouted`` 64 of
       at most 120)
     - the same checks on the change's layout pass, and ``metal-plan`` with
       its self-test, ``metal-check`` with its self-test, ``metal-masks``
       (M2, M3, M4, V1, V2, V3) with its self-test, ``metal-views-check``
       and ``metal-abstract`` with their self-tests, ``metal-equiv``
       (EQUIVALENT), ``metal-compare``, ``metal-measured`` and
       ``metal-faults`` (41 of 41)
   * - release 1.4, ``--release``
     - SIGNOFF PASS, 30 passed, with the release flag set; ``record`` 16 of
       16
     - 

The command's output is in ``signoff_L23.txt``. Each release's figures were
compared with the record and passed; release 1.4's with the rows of its
development run S14-T2, whose layout L23 rebuilt. The final DEFs of all five
releases equal run L22's, and those of releases 1.0 to 1.3 run L21's. Every
slack group of release 1.4 is within 0.3 ps of release 1.3's in the same
run. Release 1.4 against release 1.3, figure by figure, is in Sign-off
figures of releases 1.3 and 1.4 (``release_figures_r14.rst``), and the change
itself in Status bit 15 in metal (``metal_r14.rst``).

Run L22, from commit baa40f3, built the same five layouts and gave SIGNOFF
PASS on every configuration and on release 1.4's release bars, but ended with
exit status 1: two of the project's own checks failed for reasons of their
own. The comparison of release 1.3 with release 1.1 ran in the 1.3 lane while
the 1.1 lane's sign-off had emptied its report folder, and the mask list's
bad-input case passed its layers through a make call as a comma-separated
list, which make split. Commit 2da3bf5 moved the comparison after the lanes
and gave the mask list one ``--allowed`` per layer.

Release 1.3, run L21
--------------------

Run L21 signs off all four releases. It was built from a clean checkout of
commit 538fd00, with an empty build folder and the specification's limits
beside the checkout, by one command::

    make signoff

That built release 1.0 to GDS with its views and pictures, release 1.1's ECO
on it, and release 1.3's spare pool on release 1.1's routed layout, and beside
them the depth-4 part (release 1.2) from its own synthesis to GDS, views and
pictures on 6 threads of its own. It then ran the sign-off command on each
configuration in turn, with each one's figures compared with ``signoff.csv``
(``record``), the project's own checks and the views read-back on each
layout, the comparison of the abstracts, release 1.3's spare checks, proof
and comparison with release 1.1, the part's final netlist proof, depth checks
and ``drop_wait`` run, and last the release bars on release 1.3. It took
101 minutes, with 8 threads for releases 1.0, 1.1 and 1.3 and 6 for the part,
and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command
     - Own checks, views
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 29 passed, ``lock`` and ``record`` compared
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan``,
       ``own-reset`` and ``views-check`` pass
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 30 passed, ``frozen`` against the 1.0 layout
     - the same checks on the ECO's layout pass, and ``eco-abstract``
   * - release 1.3, ``signoff/leq_spare.toml``
     - SIGNOFF PASS, 30 passed, ``frozen`` against the 1.1 layout with its
       goals (``cells_added`` 684 of at most 722, ``nets_rerouted`` 111 of at
       most 456)
     - the same checks on the pool's layout pass, and ``spare-plan``,
       ``spare-check`` with its cases and self-test, the clock, scan,
       dont_touch and abstract self-tests, ``spare-phase-drift``,
       ``spare-abstract``, ``spare-equiv`` (EQUIVALENT) and
       ``spare-compare`` with its self-test
   * - release 1.2, ``signoff/leq_d4.toml``
     - SIGNOFF PASS, 29 passed, goal ``die_area_um2`` at 20,660 um2 among
       them
     - the same checks on the part's layout pass, and ``equiv-final``
       (EQUIVALENT), ``d4-depth``, ``d4-drop-wait`` and its self-test
   * - release 1.3, ``--release``
     - SIGNOFF PASS, 30 passed, with the release flag set; ``record`` 16 of
       16
     - 

The command's output is in ``signoff_L21.txt``. Each earlier release's
figures were compared with the record of run L20 and passed; release 1.3's
with the rows of its development run S13-T3, whose layout L21 rebuilt. Every
slack of release 1.3 is within 0.2 ps of release 1.1's in the same run,
release 1.1's own clock and Gray bus reports equal run L20's line for line,
and the final DEFs of releases 1.0, 1.1 and 1.2 equal run L20's.
Release 1.3 against release 1.1, figure by figure, is in Sign-off figures of
releases 1.1 and 1.3 (``release_figures_r13.rst``), and the pool itself in
Spare pool of release 1.3 (``spare_r13.rst``).

Release 1.2, run L20
--------------------

Run L20 signs off all three releases. It was built from a clean checkout of
commit 90a081b, with an empty build folder and the specification's limits
beside the checkout, by one command::

    make signoff SIGNOFF_FLAGS=--record

That built release 1.0 to GDS with its views and pictures and release 1.1's
ECO on it, and beside them the depth-4 part (release 1.2) from its own
synthesis to GDS, views and pictures on 6 threads of its own. It then ran the
sign-off command with ``--record`` on each configuration in turn, the
project's own checks and the views read-back on each layout, the comparison
of the abstracts of 1.0 and 1.1, and the part's final netlist proof and depth
checks. It took 69 minutes, with 8 threads for releases 1.0 and 1.1 and 6 for the
part, and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command
     - Own checks, views
   * - release 1.0, ``signoff/leq.toml``
     - SIGNOFF PASS, 28 passed, ``lock`` compared
     - ``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan``,
       ``own-reset`` and ``views-check`` pass
   * - release 1.1, ``signoff/leq_eco.toml``
     - SIGNOFF PASS, 29 passed, ``lock`` compared, ``frozen`` against the
       1.0 layout
     - the same checks on the ECO's layout pass, and ``eco-abstract``
   * - release 1.2, ``signoff/leq_d4.toml``
     - SIGNOFF PASS, 28 passed, ``lock`` compared, goal ``die_area_um2``
       at 20,660 um2 among them
     - the same checks on the part's layout pass, and ``equiv-final``
       (EQUIVALENT) and ``d4-depth``

The command's output is in ``signoff_L20.txt``. Every figure of releases 1.0
and 1.1 in L20 equals run L18's except the simulator's run time, and the
final DEFs of both equal L18's, so the changes to the floorplan step, the
scan swap and the constraints for the depth-4 part leave release 1.0's flow
as it was. The part's final DEF equals that of its development run D4-L2.

Run L19 was the same command on commit 34b98c4, before ``make views`` also
built the part's views. It gave the same verdicts and every figure of all
three configurations equal to L20's but the simulator's run time
(``signoff_L19.txt``), and the release run of the part on its layout passed
too.
``signoff.csv`` holds the figures that the run wrote for all three
configurations. Release 1.2 against release 1.1, figure by figure, is in
Release 1.1 and release 1.2 side by side (``d4_figures.rst``), and the
part's clock and Gray bus reports are ``clock_report_d4.txt`` and
``gray_bus_report_d4.txt``. The release run of 1.2 on the same layout is
recorded in ``release.rst``.

Release 1.1, run L18
--------------------

Run L18 signed off releases 1.0 and 1.1 from a clean checkout of commit
765aefe, in 49 minutes on 8 threads, with the same verdicts as L20
(``signoff_L18.txt``). Release 1.1's ECO figures against 1.0 are in the ECO
record and, all of them, in Sign-off figures of releases 1.0 and 1.1.

Release 1.0, run L16
--------------------

Run L16 is the layout that the project signs off. It was built from a clean
checkout of commit 97d547c, with an empty build folder and the
specification's limits beside the checkout, by one command::

    make signoff SIGNOFF_FLAGS=--record

That ran synthesis, the floorplan, scan insertion, placement, the clock
trees, routing, the ECO, the GDS, the hand-off views and the pictures, then
the sign-off command with ``--record``, the project's own checks
(``own-clocks``, ``own-gray``, ``own-cells``, ``own-scan``, ``own-reset``)
and the read-back of the views (``views-check``). It took 21 minutes 23 s on
8 threads and ended with exit status 0. The sign-off command gave SIGNOFF
PASS with 28 checks passed and ``lock`` compared (``signoff_L16.txt``), and
every own check and the read-back passed. ``signoff.csv`` holds the figures
that the run wrote. The release run on the same layout is recorded in
``release.rst``.

A second build of the same sources in the project's working tree (run L15's
folder, rebuilt after the table row change) gave the same Gray, clock and
placement reports line for line, so the flow repeats exactly at a fixed
thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - L13
     - L16
   * - setup WNS, func, SS / TT / FF
     - +78.4 / +161.0 / +195.1 ps
     - +63.0 / +164.6 / +198.0 ps
   * - hold WNS, func, SS / TT / FF
     - +27.9 / +15.7 / +7.2 ps
     - +26.8 / +16.7 / +9.3 ps
   * - setup and hold WNS, shift, SS / FF
     - +6.31 ns / +7.2 ps
     - +6.29 ns / +3.0 ps
   * - insertion at SS (``clock_report.txt``)
     - 170 to 223 ps
     - 156 to 232 ps
   * - skew per domain at SS and FF (``clock_report.txt``)
     - at most 12 ps
     - at most 16.9 ps (``core_clk`` at FF; 18.4 ps with the clock script
       as changed for design review F1)
   * - Gray spread and worst bit, SS (``gray_bus_report.txt``)
     - 130.5 ps, 287.6 ps from the launch pin
     - 4.8 ps, 107.0 ps from the launch pin
   * - buffer data to the core read flop, SS
     - 288 ps
     - 279.6 ps
   * - power, workload at TT, with 0.5 mW added to each SRAM
     - 109.0 mW
     - 108.8 mW
   * - static IR drop, VDD / VSS
     - 2.70%
     - 2.72% (19.0 mV) / 2.67%
   * - lowest SRAM power carried by the drop analysis (``own-cells``)
     - 4.04 mW
     - 4.041 mW (3.541 mW workload + 0.5 mW)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells at synthesis, placed cells, utilization
     - 27,036, 35,257, 53.4%
     - 27,036, 35,650, 53.5%
   * - die and core (frozen)
     - 189.54 x 120.42 um, 185.22 x 116.10 um
     - the same

Figures near their limits
-------------------------

Three figures end within 10% of their limits in releases 1.0 and 1.1 (L16,
L18, L19 and L20), and two in release 1.2. Each is listed with what moves it and
what would be tried next.

* Static drop, 2.72% of the 3% allowed on VDD. The worst point is the
  east-most table macro (``g_source[5]`` slice 2, at 183.2, 88.2 um), which
  lies furthest from the VDD feed points at x = 168.76 um. The drop rises
  with that macro's distance from the feed rows (2.95% with the table row one
  step higher, run L15), with the power added to each SRAM, and with the
  feed points that the chip's bumps give. A feed on the east-most VDD strap
  (x = 179.56 um) or a denser M8 over the north-east corner would be tried
  next.
* Hold in shift mode at FF, +3.0 ps in release 1.0 and +2.8 ps in 1.1,
  from ``req_key[15]`` to ``u_intake.key[15]``. Shift mode launches every
  input at 0 ps from the mean register arrival, and the layout constraints
  pad the north inputs' hold by 35 ps to cover it. A larger pad costs setup
  on the north inputs (+91.7 ps in ``worst_paths.rst``). An ECO with one more
  delay cell on the few north inputs under 10 ps would be tried next. The
  0.2 ps that release 1.1 lost is explained in the ECO record.
* Release 1.2: hold in shift mode at FF, +2.3 ps, from ``req_key[9]`` to
  ``u_intake.key[9]``, the same north input path and the same cause as in
  release 1.0; and hold in the func mode at FF, +8.8 ps, on the scan-chain
  hop from ``u_release.res_data[16]`` to ``u_release.res_data[54]``, which
  the flow's 10 ps hold margin sets. Its static drop, 2.28%, is not within
  10% of the limit.
* Hold in the func mode at FF, +9.3 ps, on a scan-chain hop from
  ``g_source[0].u_writer.write_data[56]`` to the lane read flop's scan
  input. The flow repairs hold to a 10 ps margin, which sets it.

The sign-off command's ``clock_skew_ns`` figure, 79.1 ps in both releases,
is the spread of every register clock arrival in shift mode at SS, where one
test clock drives all six trees. It is not a skew within a domain, and no
path timed for hold in shift mode joins a lane tree to another tree (run
record Sign-off's clock skew figure, design review F3). The specification's
80 ps bound on skew in each domain is held by the own check, at most
18.4 ps.

What these figures leave out, as the command's notes say:

* The macros have only a typical timing view, so every path through them is
  an estimate, derated by 10%.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The DRC deck ran on 50 of the die's 247 windows, and 40,908 markers in
  rules that stock blocks also break were not judged.
* One set of RC rules serves both the slow and the fast corner.
* Power and IR drop are estimates for the macros, whose power is what their
  Liberty and the added 0.5 mW state.

Earlier sign-offs
-----------------

Run L11 was the first clean ``make signoff``. Run L13 was signed off from
separate steps in a clone without the specification's limits beside it, so
``lock`` was not compared, and the own SRAM power check failed on the
workload figure alone (design review C1 and C7).
