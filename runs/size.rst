Size and buffer depth
=====================

The specification plans about 50,000 placed cells and lets the lane buffer
depth range from 4 to 8 entries, with the depth chosen so that the placed
count comes nearest 50,000.

Run P1, the first synthesis of the whole RTL, gave 29,236 cells with 10,142
registers and 4,757 um2 of logic. Placement with scan flops swapped in gave
33,420 cells, 37,226 with taps and end caps, at 51.3% utilization. Run P2,
with the finished core, gave 26,860 cells at synthesis and 30,934 placed.

A unit synthesis of the lane receiver gave 1,420, 1,624, 1,782, 2,078 and
2,188 cells for depths 4 to 8, so each entry costs about 770 cells over the
four lanes, not the 1,400 that the plan estimated. Every depth below 8 moves
the count further from 50,000, so EB_DEPTH stays at 8, the largest allowed.
The final layout (L13) has 35,257 placed cells, hold and tree cells
included. The block is therefore about 30% under its planned size. No logic was
added to reach it.

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
   * - first synthesis (P1)
     - 29,236
   * - first placement (P1)
     - 33,420
   * - synthesis, finished core (P2)
     - 26,860
   * - placement, finished core (P2)
     - 30,934
   * - final layout (L13, sign-off)
     - 35,257

Depth-4 part
------------

The first synthesis of the depth-4 part (release 1.2), run D4-S1, gave 24,470
cells with 7,820 registers. Release 1.1's sources at depth 8 give 27,194
cells, and the same sources at depth 4 with no other change 24,263. The four
entries that each lane loses therefore cost 2,931 cells, or 733 cells an
entry over the four lanes, close to the 770 of the unit synthesis above. The
part's change to the lane buffer's overflow crossing adds 152 cells in its
present form (24,415, run D4-S2) and 207 in the first form that D4-S1 had.
These counts are the synthesis report's and include the 19 macros, which the
sign-off command's ``synth_cells`` figure leaves out (24,396 for the part and
27,175 for release 1.1 in runs L19 and L20).

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
   * - release 1.1 sources, EB_DEPTH 8
     - 27,194
   * - release 1.1 sources, EB_DEPTH 4
     - 24,263
   * - first synthesis of the depth-4 part (D4-S1)
     - 24,470
   * - depth-4 part as signed off (D4-S2)
     - 24,415


Release 1.3
-----------

Release 1.3 adds 722 spare and tie cells to release 1.1's layout, which keeps
its 35,831 placed cells of the function (run L21). The sign-off command counts
36,553 placed cells, of which 722 are the pool, and 684 added cells, since the
38 high ties, which connect to nothing, are not counted as added. The pool is
not design size: none of its cells takes part in the function until a metal
fix joins it.

Release 1.4
-----------

Release 1.4 adds no cell. Its layout holds release 1.3's 36,553 placed cells,
of which 21 spares now carry ``STATUS`` bit 15 (run L23). Synthesis of the
release 1.4 RTL, the sign-off reference of its netlist, gives 27,126 cells
against 27,175 for release 1.1's RTL. The layout does not follow that
synthesis, since the change is made from spares.
