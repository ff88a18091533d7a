Runs
====

Every run below was made on 2026-12-25, L17 onwards on 2026-12-26, C4
onwards on 2026-12-27 and L32 onwards on 2026-12-28, at
the full size (EB_DEPTH = 8, 19 macros, 937.5 ps), except the depth-4 part's
runs (D4-S1, D4-L1, D4-L2, and its part of L19 and L20), at EB_DEPTH = 4 on its own
outline. Figures are the flow's own after extraction unless they are
marked as sign-off's. Setup is at SS and hold at FF, with 5% OCV and the
specification's uncertainties. Overflow is the count of global-route edges
over their adjusted capacity (all of them had free tracks). DRC is the
router's count. Area is the flow's design area with the macros, or the
sign-off's cell area without them where it is marked. The records of the runs that decided something are beside
this file, and ``signoff.csv`` holds the figures that sign-off compares later
runs with. A clean checkout in the rows up to L31 is a fresh clone whose
``build/`` was an empty folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - P1
     - first synthesis and placement of the full RTL
     - placement
     - +63.7 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 4,757 logic
     - 29,236 synthesis, 33,420 placed
   * - P2
     - core RTL complete, scan stitched by location
     - placement
     - +87.5 (ideal clocks)
     - 0
     - -7 (before the tree)
     - 0
     - 
     - 4,565 logic
     - 26,860 synthesis, 30,934 placed
   * - P3
     - placement of the netlist that L11 signs off (the CI flow)
     - placement
     - -170.1 (ideal clocks)
     - -208.2
     - -3.4
     - 0
     - 
     - 5,620 cells
     - 26,748 synthesis, 31,219 placed
   * - L1
     - bank clock gates hung straight on the tree
     - clock tree
     - +49
     - 0
     - +9.3
     - 
     - 
     - 11,153
     - 
   * - L2
     - macro rows off the M4 pin grid
     - global route, failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L3
     - macro rows on the M4 grid
     - detailed route
     - +68
     - 0
     - +10
     - 6
     - 1,320
     - 11,455
     - 
   * - L4
     - macros clear of M5 tracks
     - GDS
     - +76
     - 0
     - +10
     - 12
     - 0
     - 11,565
     - 36,357
   * - L5
     - trunk buffer on ``core_clk``, input hold pad 45 ps
     - GDS and ECO
     - +71
     - 0
     - +10
     - 5
     - 0
     - 
     - 35,896
   * - L6
     - input hold pad 25 ps; first whole sign-off
     - GDS and ECO, sign-off FAIL
     - +99
     - 0
     - +2.7
     - 5
     - 0
     - 6,011 cells (sign-off)
     - 35,279
   * - L7
     - north input pad 55 ps
     - GDS and ECO
     - +51
     - 0
     - +4.0
     - 9
     - 0
     - 
     - 35,291
   * - L8
     - lane entry gates on the first tree buffer (dropped)
     - GDS and ECO
     - +38
     - 0
     - +9.7
     - 9
     - 0
     - 
     - 36,430
   * - L9
     - every clock gate sized up before the tree
     - GDS and ECO
     - +28
     - 0
     - +9.9
     - 8
     - 0
     - 
     - 
   * - L10
     - north input pad 35 ps
     - GDS and ECO
     - +72
     - 0
     - +9.6
     - 4
     - 0
     - 
     - 
   * - L11
     - clean ``make signoff``
     - GDS, ECO, views, sign-off
     - +71.5 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 8
     - 0
     - 6,022 cells (sign-off)
     - 35,223
   * - L12
     - full adder barred in synthesis
     - GDS, sign-off FAIL on static drop (VSS 3.60%)
     - +71.9 at placement
     - 0
     - 
     - 9
     - 0
     - 5,611 cells at placement
     - 31,084 placed
   * - L13
     - full adder barred again; strong buffers at the ``core_clk`` root
       spread over several grid straps; ``make views picture`` and sign-off
       with ``--record``
     - GDS, ECO, views, sign-off PASS
     - +71.9 at placement, +78.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 9
     - 0
     - 6,030 cells (sign-off)
     - 35,257
   * - L14
     - each Gray pointer bus fenced with its synchronizer after the first
       placement, and bound at 180 ps in layout; Gray report counted from
       the clock port
     - GDS, ECO
     - +71.9 at placement
     - 0
     - 
     - 
     - 0
     - 
     - 
   * - L15
     - lane band sized with the scan twins' area (19.44 um), macro placer halo
       1.08 um, Gray fences made after timing-driven placement, pointer bound
       stated from EB_DEPTH; whole sign-off in the working tree
     - GDS, ECO, views, sign-off PASS
     - +87.6 at placement, +71.4 (sign-off)
     - 0
     - +6.9 (sign-off, shift at FF)
     - 1
     - 0
     - 6,019 cells (sign-off)
     - 27,036 synthesis, 35,376 placed
   * - L16
     - table macro row kept at 71.28 um (north band at least 13 um); macro
       read monitor, proofs and EB_DEPTH 4 runs added; ``make signoff
       SIGNOFF_FLAGS=--record`` from a clean checkout of 97d547c with the
       limits beside it, then ``--release`` on the same layout
     - GDS, ECO, views, sign-off PASS (lock compared), every own check,
       release
     - +109.4 at placement, +63.0 (sign-off)
     - 0
     - +9.3 func, +3.0 shift (sign-off, FF)
     - 12
     - 0
     - 6,052 cells (sign-off)
     - 27,036 synthesis, 35,650 placed
   * - L17
     - release 1.1: the ERRORS patches and the ECO on the routed 1.0 layout;
       ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
       8524a50, then ``--release`` of the ECO; the ECO's shift timing was
       then moved to the path script, so L18 repeats it
     - both releases to GDS and views, sign-off PASS on both, every own
       check, release of 1.1
     - +63.0 (sign-off, both)
     - 0
     - +9.3 func, +3.0 / +2.8 shift (1.0 / 1.1, sign-off, FF)
     - 
     - 0
     - 6,052 / 6,069 cells (sign-off)
     - 27,036 / 27,175 synthesis, 35,650 / 35,831 placed
   * - L18
     - the same, from a clean checkout of 765aefe, which release 1.1
       is
     - both releases to GDS and views, sign-off PASS on both, every own
       check, release of 1.1
     - +63.0 (sign-off, both)
     - 0
     - +9.3 func, +3.0 / +2.8 shift (1.0 / 1.1, sign-off, FF)
     - 
     - 0
     - 6,052 / 6,069 cells (sign-off)
     - 27,036 / 27,175 synthesis, 35,650 / 35,831 placed
   * - D4-S1
     - first synthesis of the depth-4 part, which sized its outline
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,809 logic
     - 24,470 synthesis
   * - D4-L1
     - depth-4 part, first layout; the scan swap left the 350 ps pointer
       bound with no end, on every path from the core and lane clocks
     - GDS
     - -30.4 placed, -825.1 final
     - 4,715 endpoints
     - -32.5
     - 1
     - 0
     - 
     - 29,100 placed
   * - D4-L2
     - depth-4 part; the swap unsets the clock exceptions that it leaves
       without ends
     - GDS, sign-off (28 passed, no record row yet)
     - +57.1 placed, +33.5 (sign-off)
     - 0
     - +2.3 shift, +8.8 func (sign-off, FF)
     - 3
     - 0
     - 4,979 cells (sign-off)
     - 24,396 synthesis, 31,884 placed
   * - L19
     - all three releases: ``make signoff SIGNOFF_FLAGS=--record`` from a
       clean checkout of 34b98c4, then ``--release`` of the depth-4 part;
       ``make views`` then took the part's views too, so L20 repeats it
     - all three to GDS and views, sign-off PASS on each, every own check,
       release of 1.2
     - +63.0 (1.0, 1.1), +33.5 (1.2), sign-off
     - 0
     - +3.0 / +2.8 / +2.3 shift at FF (1.0 / 1.1 / 1.2, sign-off)
     - 
     - 0
     - 6,052 / 6,069 / 4,979 cells (sign-off)
     - 27,036 / 27,175 / 24,396 synthesis, 35,650 / 35,831 / 31,884 placed
   * - L20
     - all three releases: ``make signoff SIGNOFF_FLAGS=--record`` from a
       clean checkout of 90a081b, which release 1.2 is, then ``--release``
       of the depth-4 part
     - all three to GDS and views, sign-off PASS on each, every own check,
       release of 1.2
     - +63.0 (1.0, 1.1), +33.5 (1.2), sign-off
     - 0
     - +3.0 / +2.8 / +2.3 shift at FF (1.0 / 1.1 / 1.2, sign-off)
     - 
     - 0
     - 6,052 / 6,069 / 4,979 cells (sign-off)
     - 27,036 / 27,175 / 24,396 synthesis, 35,650 / 35,831 / 31,884 placed

   * - S13-T1
     - release 1.3 trial: 36 spare groups on L20's release 1.1 layout, tie
       nets named as their tie cells
     - GDS; sign-off stopped on the netlist's names
     - +63.0 (flow)
     - 0
     - 
     - 
     - 0
     - 
     - 612 spare cells
   * - S13-T2
     - release 1.3 trial: 31 groups, reach from a linear cost model
     - GDS, sign-off (28 passed; ``frozen`` and ``record`` failed)
     - +63.0 (sign-off)
     - 0
     - +2.8 shift at FF (sign-off)
     - 
     - 0
     - 
     - 527 spare cells
   * - S13-T3
     - release 1.3: 38 groups, reach from timed fixes, with ``--record``
     - GDS, sign-off PASS (29 passed), ``signoff.csv`` rows
     - +63.0 (sign-off)
     - 0
     - +2.8 shift at FF (sign-off)
     - 
     - 0
     - 6,152 cells (sign-off)
     - 35,831 placed and 722 spare cells
   * - L21
     - all four releases: ``make signoff`` from a clean checkout of
       538fd00, which release 1.3 is, then ``--release`` of release 1.3
     - all four to GDS and views, sign-off PASS on each, every own check,
       release of 1.3
     - +63.0 (1.0, 1.1, 1.3), +33.5 (1.2), sign-off
     - 0
     - +3.0 / +2.8 / +2.3 / +2.8 shift at FF (1.0 / 1.1 / 1.2 / 1.3,
       sign-off)
     - 
     - 0
     - 6,052 / 6,069 / 4,979 / 6,152 cells (sign-off)
     - 35,650 / 35,831 / 31,884 / 35,831 placed, release 1.3 with 722
       spare cells
   * - S14-T1
     - release 1.4: STATUS bit 15 from 21 spares of L21's release 1.3
       layout, after the plan's review
     - GDS, sign-off (29 passed; ``record`` failed, no row yet), every
       release 1.4 check
     - +63.0 (sign-off); the change's worst path +237.4 (own)
     - 0
     - +2.8 shift at FF (sign-off)
     - 
     - 0
     - 6,152 cells (sign-off)
     - 35,831 placed and 722 spare cells, 21 in use
   * - S14-T2
     - release 1.4: S14-T1's layout signed off with ``--record``
     - sign-off PASS (29 passed), ``signoff.csv`` rows
     - +63.0 (sign-off)
     - 0
     - +2.8 shift at FF (sign-off)
     - 
     - 0
     - 6,152 cells (sign-off)
     - as S14-T1
   * - L22
     - all five releases: ``make signoff`` from a clean checkout of
       baa40f3, then ``--release`` of release 1.4
     - all five to GDS and views, sign-off PASS on each (1.4 with 30
       passed) and on 1.4's release bars; exit status 1, since two own
       checks failed: the comparison of 1.3 with 1.1 ran while the 1.1 lane
       had emptied its report folder, and the mask list's bad input lost its
       layer list in a make call. Every final DEF equal to run L21's and
       S14-T1's
     - +63.0 (1.0, 1.1, 1.3, 1.4), +33.5 (1.2), sign-off
     - 0
     - +2.8 shift at FF (1.4, sign-off)
     - 
     - 0
     - 6,152 cells (1.4, sign-off)
     - as L23
   * - L23
     - all five releases: ``make signoff`` from a clean checkout of
       e906ca9, which release 1.4 is, then ``--release`` of release 1.4
     - all five to GDS and views, sign-off PASS on each, every own check,
       release of 1.4; exit status 0 in 113 minutes. A first start from
       2da3bf5 was stopped in its build, when the committed plan figures
       were found older than their generator's titled form
     - +63.0 (1.0, 1.1, 1.3, 1.4), +33.5 (1.2), sign-off
     - 0
     - +3.0 / +2.8 / +2.3 / +2.8 / +2.8 shift at FF (1.0 / 1.1 / 1.2 /
       1.3 / 1.4, sign-off)
     - 
     - 0
     - 6,052 / 6,069 / 4,979 / 6,152 / 6,152 cells (sign-off)
     - 35,650 / 35,831 / 31,884 / 35,831 / 35,831 placed, releases 1.3 and
       1.4 with 722 spare cells
   * - C-P0
     - release 1.5, the compact part: first outline, die 170.964 x 106.38 um
       at 1.6:1 (core 1.633:1); routed once since the plan ignored its
       arguments
     - routed; the floorplan check fails the core aspect
     - +38.1 placed, +30.7 routed
     - 0
     - +7.4
     - 15 (placement check)
     - 0
     - 18,187 die
     - 31,026 placed
   * - C-P1
     - release 1.5: die 169.344 x 107.46 um, core 165.024 x 103.14 um at
       1.600, 15 pads planned
     - routed and filled, floorplan check passes
     - +89.0 placed, +30.3 routed
     - 0
     - +3.1
     - 28 (placement check), 19 after the trees
     - 0
     - 18,198 die
     - 31,047 placed
   * - C2
     - C-P1's layout signed off with all 20 pads over the die and the M8 and
       M9 straps 5.4 um apart
     - sign-off: every check passed but ``record`` (no row yet); drop 1.90%
       VDD, 2.09% VSS
     - +58.6 (sign-off)
     - 0
     - +5.95 func, +3.49 shift at FF (sign-off)
     - 
     - 0
     - 6,040 cells (sign-off)
     - 35,572 placed
   * - G1
     - C-P1 with release 1.0's M8 and M9 straps (10.8 um), same 20 pads:
       layout, then sign-off's power and drop checks only
     - drop FAIL: 2.92% VDD, 3.17% VSS (limit 3%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C1
     - release 1.5's spare pool on C-P1's routed layout: groups by share at
       55% room, groups for reach at up to 70%, fix cost in 5 um steps (after
       trial C1-T1, 41 groups all at 70%, whose pool check failed)
     - 39 groups, 741 cells, pool check PASS
     - +58.6 (path script, unchanged by the pool)
     - 0
     - +6.0 func, +3.5 shift at FF (path script)
     - 
     - 0
     - 
     - 36,313 placed with the pool
   * - C3
     - release 1.5: C1's layout signed off with ``--record``, ``signoff.csv``
       rows
     - sign-off PASS (28 passed); every own check, the pool checks, views
       read-back, final proof EQUIVALENT and 5 drift seeds pass
     - +58.6 (sign-off)
     - 0
     - +6.0 func, +3.5 shift at FF (sign-off)
     - 19 (global route after the trees), 1 after timing repair
     - 0
     - 6,124 cells (sign-off), 18,198 die
     - 36,313 placed
   * - L24
     - all six releases: ``make signoff`` from a clean checkout of 66c65a1
     - every layout built, the final DEFs of releases 1.0 to 1.4 equal to
       L23's and the compact part's to C3's; then the machine's disk filled
       (old build folders) and its four lanes stopped in their first checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L25
     - ``make signoff`` from a clean checkout of eef1488, lanes in two rounds
     - stopped in its first lane on the same full disk; the old build
       folders were then removed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L26
     - ``make signoff`` from a clean checkout of 79c905e
     - every layout rebuilt; ``make defs-check`` had no rule, since the
       lanes' rework had dropped it, so the run was stopped in its first
       round of lanes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L27
     - all six releases: ``make signoff`` from a clean checkout of 1be19fa,
       lanes in two rounds, then ``--release`` of releases 1.4 and 1.5
     - all six to GDS and views, final DEFs of 1.0 to 1.4 equal to L23's,
       SIGNOFF PASS on all six and on both release runs, every own check;
       exit status 0 in 169 minutes
     - +63.0 (1.0, 1.1, 1.3, 1.4), +33.5 (1.2), +58.6 (1.5), sign-off
     - 0
     - +3.5 shift at FF (1.5, sign-off)
     - 
     - 0
     - 6,124 cells (1.5, sign-off)
     - 36,313 placed (1.5, with 741 spare cells)
   * - C4
     - release 1.5: the final netlist's equivalence proof with its work
       folder renamed (``make compact-equiv-final`` at e99800c, on C3's
       routed layout in the development build)
     - EQUIVALENT, exit status 0, in 9 seconds
     - 
     - 
     - 
     - 
     - 
     - 
     - 36,313 placed (the routed netlist with the pool)
   * - L28
     - all six releases: ``make signoff`` from a clean checkout of a6a46ee,
       lanes in two rounds, then ``--release`` of releases 1.4 and 1.5
     - as L27: SIGNOFF PASS on all six and on both release runs with the
       same check counts, final DEFs of 1.0 to 1.4 equal to L23's and the
       part's to L27's, the part's final proof EQUIVALENT in its renamed
       folder, every own check; exit status 0 in 176 minutes
     - as L27
     - 0
     - as L27
     - 
     - 0
     - as L27
     - as L27
   * - K0
     - the clock check over every register and macro clock pin, in both
       modes, on the layouts of releases 1.0 to 1.4 (built from 3283dfa, final
       DEFs equal to L23's) and of releases 1.2 and 1.5 (built from 1be19fa)
     - ``core_clk`` and ``scan_clk`` domains 104.2 ps at SS (1.0 to 1.4),
       96.4 ps (1.2), 96.0 ps (1.5): misses; at FF 68.5, 58.2 and 60.1 ps
     - 
     - 
     - 
     - 2 then 1 (1.2), 19 then 1 (1.5)
     - 
     - 
     - 
   * - K1
     - releases 1.6 and 1.7 with the mends: macros 30 ps ahead of their
       registers, floor 50 ps, lane trees delayed to within 30 ps by the
       latest cell that keeps them ahead of ``core_clk``
     - GDS; domains at SS 92.4 / 106.4 ps (compact, func / shift), 86.8 /
       95.3 ps (depth-4): gates on the port's net 35 to 45 ps early, two
       lanes 20 ps behind ``core_clk``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - K2
     - as K1, gates within 60 um of their tree net
     - stopped: the far banks' gates 25 to 46 ps late at the tree; the
       depth-4 part's run stopped at the tree on a fixed lane cell; the
       compact run clashed with K3 in one build folder
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - K3
     - as K1, clock wires estimated on M5
     - depth-4 part to GDS with K1's gate hangs (the estimate prices clock
       wires by their routing layers); compact run stopped at placement,
       clashing with K2
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - K4
     - as K1, no gate on the ``core_clk`` port's net, lane gap 50 ps by the
       least cell that reaches it; compact spare plan renewed (46 groups)
     - GDS with the pool; domains at SS 67.9 ps (compact) and 66.2 ps
       (depth-4) in both modes; sign-off ``slack`` and ``electrical`` pass
       on both
     - +47.0 (compact), +40.3 (depth-4), sign-off
     - 0
     - +7.2 / +8.6 at FF (sign-off)
     - 24 then 4 (compact), 3 then 3 (depth-4)
     - 0
     - 
     - 27,389 / 24,409 synthesis
   * - L29
     - ``make signoff`` from a clean checkout of f2a7fd5
     - stopped during the first lanes: CI at the same commit failed the
       design check of both parts on 15 bench runs, over the 12 that a
       design file holds
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L30
     - ``make signoff`` from a clean checkout of fe756e3, the new tests in the
       ``drain`` and ``registers`` runs
     - stopped while the layouts were built: the parts' main figures had
       moved beyond the record check's 2%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M1, M2
     - ``signoff run --record`` of releases 1.6 (M1) and 1.7 (M2) on K4's
       layouts as fe756e3 builds them, side by side in two clones
     - SIGNOFF PASS, 28 passed each; ``runs/signoff.csv`` renewed for both
       parts in 9f1cd94
     - +47.0 / +40.3 (sign-off)
     - 0
     - +7.2 / +8.6 at FF (sign-off)
     - 
     - 0
     - 6,207 / 5,068 cells (sign-off)
     - 37,141 / 32,806 placed
   * - L31
     - ``make signoff`` from a clean checkout of 9f1cd94: releases 1.0, 1.1,
       1.3, 1.4, 1.6 and 1.7, lanes in two rounds, then ``--release`` of
       releases 1.4 and 1.6
     - all six to GDS and views, final DEFs of 1.0, 1.1, 1.3 and 1.4 equal
       to L23's and the parts' to K4's; SIGNOFF PASS on all six and on both
       release runs; every own check passes, the clock check's skew misses
       of 1.0 to 1.4 open on the pending list; exit status 0 in 95 minutes
     - +47.0 (1.6), +40.3 (1.7), +63.0 (1.0 to 1.4), sign-off
     - 0
     - +7.2 shift at FF (1.6), +8.6 (1.7), sign-off
     - 24 then 4 (1.6), 3 then 3 (1.7)
     - 0
     - 6,207 / 5,068 cells (1.6 / 1.7, sign-off)
     - 37,141 / 32,806 placed (1.6 / 1.7)
   * - L32
     - ``make signoff`` in a fresh clone of 3272c48 (the design and layout
       of 9f1cd94) whose ``build/`` was a link to an empty folder, with no
       limits beside the clone (``lock`` not applicable)
     - SIGNOFF PASS on all six and on both release runs; exit status 0 in
       128 minutes, beside other runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L33
     - as L32, with an empty ``HOME``, Python's byte-code files written and
       a watch on every write under ``rtl``, ``tb``, ``model``, ``tests``,
       ``eco``, ``mend`` and ``compact``
     - stopped in the first lanes, both part builds passed and no file under
       the watched folders changed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L34
     - ``make signoff`` in a fresh clone of 3272c48 with no ``build/``
     - stopped after 20 minutes: the shell could not open
       ``build/d4_build.log`` nor ``build/compact_build.log``, so neither
       part build ran, which leaves the compact part's lane with no
       netlist; mended in 0a4ca18
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L35
     - ``make signoff`` in a fresh clone of 0a4ca18 with no ``build/``, no
       limits beside the clone (``lock`` not applicable)
     - all six to GDS and views; SIGNOFF PASS on all six and on the release
       run of 1.6, every own check passes, the skew misses of 1.0 to 1.4
       open on the pending list; the release run of 1.4 was killed by the
       kernel when memory ran out, with three sign-off runs at 15 cores each
       side by side; exit status 1 in 140 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L36
     - ``make signoff`` in a fresh clone of 18487be (three lanes at a time,
       ``-j 5`` each) with no ``build/``, held to 8 cores and 23 GB of
       memory, limits beside the clone (``signoff_memory.rst``)
     - every release and both parts to GDS and views (builds 8.0 GB at
       most), final DEFs equal to L23's; the kernel killed the sign-off run
       of release 1.7 in the first round and the release run of 1.4 in the
       second, each at the group's 23 GB; every other sign-off run SIGNOFF
       PASS; ``signoff: exit status 1``, exit status 2 in 245 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L37
     - ``make signoff`` in a fresh clone of 4ed59be with no ``build/``, held
       to 8 cores and 23 GB as L36, limits beside the clone
       (``signoff_memory.rst``)
     - lanes one at a time with ``-j 8``; every release and both parts to
       GDS and views, final DEFs equal to L23's; SIGNOFF PASS on all six and
       on both release runs, every own check passes, the skew misses of 1.0
       to 1.4 open on the pending list; no process killed, resident memory
       13.2 GB at most; exit status 0 in 335 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

* ``signoff_memory.rst``: the memory of ``make signoff`` held to 8 cores and
  23 GB, before the lanes' share of the machine (L36) and with it (L37).
* ``mend.rst``: releases 1.6 and 1.7, the mends of the join wait and the
  ``SLACK`` clear, the clock trials (K0 to K4), the record runs (M1, M2)
  and the sign-off (L31), with the pictures ``layout_compact.png`` and
  ``layout_d4.png``.
* ``signoff_L31.txt``, ``release_L31_14.txt`` and ``release_L31_16.txt``: the
  sign-off command's check lines of run L31 and of its two release runs.
* ``clock_report.txt``, ``clock_report_compact.txt`` and
  ``clock_report_d4.txt``, with their ``_shift`` twins: the clock reports of
  releases 1.1, 1.6 and 1.7 in both modes (L31); ``gray_bus_report_compact.txt``
  and ``gray_bus_report_d4.txt``: the Gray bus reports of releases 1.6 and
  1.7 (L31).
* ``compact.rst``: release 1.5, the compact part: its outline trials (C-P0,
  C-P1), the drop trial G1, the spare pool (C1) and its sign-off (C3, L27).
* ``compact_figures.rst``: every figure of releases 1.4 and 1.6 side by side
  (L31), generated by ``make compact-figures``.
* ``signoff_L27.txt``, ``release_L27_14.txt`` and ``release_L27_15.txt``: the
  sign-off command's check lines of run L27 and of its two release runs;
  ``signoff_L28.txt`` those of run L28 with its two release runs.
* ``spare_list_compact.rst`` and ``spare_list_compact.csv``: every spare
  group and cell of release 1.6 (L31), generated by ``make
  compact-spare-list``.
* ``phase_drift_compact.rst``: the drift runs on the compact part's sources,
  generated by ``make compact-phase-drift``; L31's runs wrote it unchanged.
* ``final_defs_L23.sha256``: the checksums of the final DEFs of releases 1.0
  to 1.4 from run L23, which ``make defs-check`` compares each build with.
* ``size.rst``: cell counts at synthesis and placement, and the choice of
  EB_DEPTH (P1, P2).
* ``macro_clocks.rst``: clocking the macros ahead of their write registers
  (L1, L4, L9).
* ``macro_access.rst``: macro pins on the routing grid (L2, L3).
* ``first_signoff.rst``: the first whole sign-off and its fixes (L6, L7, L10).
* ``parity_synthesis.rst``: the parity trees at placement and the clock
  root's static drop (P3, L12, L13).
* ``signoff.rst``: the final sign-off of all four releases (L21), and of
  three before release 1.3 (L20 and L19), with the command's output in
  ``signoff_L21.txt``, ``signoff_L20.txt`` and ``signoff_L19.txt``, of releases 1.0 and 1.1 (L18,
  ``signoff_L18.txt``) and of release 1.0 alone (L16, ``signoff_L16.txt``);
  the Gray bus report of release 1.1 in ``gray_bus_report.txt`` (L20).
* ``d4_layout.rst``: the depth-4 part's first layouts (D4-L1, D4-L2), with
  the placed picture by unit ``placement_units_d4.png``.
* ``d4_figures.rst``: releases 1.1 and 1.7 side by side (L31), generated by
  ``make d4-figures``.
* ``d4_overflow_reset.rst``: the proof of the depth-4 part's overflow toggle
  survivor.
* ``phase_drift_d4.rst``: the drift runs of the depth-4 part, generated by
  ``make d4-phase-drift``; L31's run wrote it unchanged.
* ``metal_r14.rst``: release 1.4, ``STATUS`` bit 15 in metal (L23, S14-T1,
  S14-T2), with the picture ``layout_r14.png``.
* ``status_plan.rst``: the plan figures of release 1.4's change, generated
  by ``make metal-plan`` from run L21's release 1.3 layout.
* ``status_route_trial.rst``: the trial of the held incremental route before
  release 1.4's first insertion.
* ``status_measured.rst``: each path of release 1.4's change measured beside
  its prediction (L23), generated by ``make metal-measured``.
* ``mask_list_r14.rst``: the GDS layers that differ between releases 1.3 and
  1.4 (L23), generated by ``make metal-masks``.
* ``spare_list_r14.rst``: every spare group of release 1.4 with the cells in
  use marked (L23), generated by ``make metal-list``.
* ``release_figures_r14.rst``: every sign-off figure of releases 1.3 and 1.4
  side by side (L23), generated by ``make metal-figures``.
* ``spare_r13.rst``: the spare pool of release 1.3 (L21) and its trial
  insertions (S13-T1 to S13-T3), with the picture ``layout_r13.png``.
* ``spare_list.rst`` and ``spare_list.csv``: every spare group and spare
  cell of release 1.3, generated by ``make spare-list`` (L21).
* ``release_figures_r13.rst``: every sign-off figure of releases 1.1 and 1.3
  side by side (L21), generated by ``make spare-figures``.
* ``phase_drift_r13.rst``: the drift runs on release 1.3's sources, generated
  by ``make spare-phase-drift``.
* ``errors_checks.rst``: the ``ERRORS`` checks at saturation, around counter
  edges and at a clear.
* ``mutants_second_draw.rst``: the proofs for the second mutant draw.
* ``eco_r11.rst``: the release 1.1 ECO (L18), with the pictures
  ``layout_r11.png`` and ``layout_r11_csr.png``.
* ``release_figures.rst``: every sign-off figure of both releases side by
  side (L18), generated by ``make eco-figures``.
* ``release.rst``: the release runs, of 1.1 on the layout of L18 and of 1.0
  on the layout of L16.
* ``worst_paths.rst``: the worst setup and hold path of every timing group
  (L16).
* ``path_correlation.rst``: the path script against sign-off (L16).
* ``clock_skew.rst``: what sign-off's ``clock_skew_ns`` measures (L16).
* ``gray_selftest.rst``: the Gray bus check on a delayed pointer bit (L16).
* ``views.rst``: the hand-off views read back (L16), and the abstracts of
  both releases compared (L18).
* ``phase_drift.rst``: the testbench's drift runs with random lane phases,
  generated by ``make phase-drift``.

``layout.png`` is drawn by ``flow/picture.tcl`` (``make picture``) and
``placement_units.png`` by ``flow/unit_picture.py`` (``make units``, with the
area table ``placement_units.txt``), both from the final DEF of L16.
``signoff.csv`` is written by ``signoff run signoff/leq.toml --record`` and
committed as it was written.
