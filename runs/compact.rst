Compact part
============

Release 1.5 is release 1.4's function laid out afresh on a die of 80% of
release 1.1's. The plan, what limits its outline and the review of that plan
are in Plan of the latency equalizer, section Release 1.5, and design review
rows Y1 to Y10. This record gives the runs that decided the outline, the
grid and the spare pool, in the order they ran, and then the part's sign-off.

.. image:: layout_compact.png
   :width: 600

Outline
-------

The first outline, P0, was sized with its die at 1.6:1 (170.964 x 106.38 um,
18,187 um2). It placed with 38.1 ps of setup slack, but its core came to
1.633:1, over the floorplan check's 1.6 +- 0.02. The outline was resized so
that the core is 1.6:1 (P1, die 169.344 x 107.46 um, 18,198 um2). The plan
did not depend on its arguments yet, so the first layout after the change
was still P0's. The review found it (row Y1), and the plan's arguments now
sit in a stamp file that the plan and the placement name.

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - P1
   * - die (um2)
     - 18,187
     - 18,198
   * - core aspect
     - 1.633
     - 1.600
   * - placed utilization
     - 65.0%
     - 64.9%
   * - setup at placement, SS
     - +38.1 ps
     - +89.0 ps
   * - overflow at the placement check's global route
     - 15
     - 28
   * - setup and hold after the ECO stage (flow's own)
     - +30.7 and +7.4 ps
     - +30.3 and +3.1 ps
   * - router violations
     - 0
     - 0

P1's global route after the trees ended with 19 tracks of overflow on 19
gcell edges of M6, each one track over its adjusted capacity with free
tracks still, 17 of them at the pin edges of table macros; the tightest
area lay at the pin edge of a table macro (103.7, 70.7 um). After timing
repair the incremental global route left one edge one track over, at the
west pin edge of the table macro ``g_source[4]`` macro 1 (103.74 to 104.31
um by 74.10 to 74.67 um), and detailed routing ended with 0 violations.
This misses the plan's rule of no overflow at global route (design review
row Y7)::

    [INFO GRT-0096] Final congestion report:
    M6              284336         96685           34.00%             1 /  0 / 19
    Total          2024891        474641           23.44%             1 /  0 / 19

Grid and feed points
--------------------

Run C2 signed off P1 with all 20 pads of the bump array over the die and
the M8 and M9 straps at 5.4 um. Trial G1 laid out the same outline with
release 1.0's 10.8 um straps and ran only the sign-off command's power and
drop checks::

    C2  PASS  ir  drop/VDD 1.90 %, drop/VSS 2.09 %
    G1  FAIL  ir  drop/VSS: 3.1657 % (at most 3), 22.2 mV at macro_clock_buffer4134 (122.256, 94.5)

The part keeps the doubled straps.

Spare pool
----------

Release 1.3's plan on P1's routed layout stops: 3,718 cells of the register
block and the slot state have no place with room within their distance, and
639 still do with the fix cost read in 5 um steps. Trial C1-T1 let every group stand where the cells fill up to 70%
(41 groups) and failed the pool check: the second flop of ``spare_g36`` was
legalized 8.9 um from its group and both of its tie nets were routed up to
M6. Run C1 keeps the 55% rule for the groups by share and allows 70% only
for the groups added for reach, with the fix cost read in 5 um steps: 39
groups, 741 cells and 78 tie nets, the farthest spare 3.56 um from its
group's centre, and every unit within its distance (``spare_list_compact.rst``).
The stage's own timing was the same before and after the pool (setup 30.3
ps, hold 3.1 ps), and the path script moved no group by more than 0.5 ps.

Sign-off
--------

Run C3 signed off the part with the pool, with ``--record``, and wrote the
part's rows of ``signoff.csv``::

    SIGNOFF PASS leq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run L24, a clean ``make signoff`` of commit 66c65a1, rebuilt the part with
a final DEF equal to run C3's, and then stopped in its lanes when the
machine's disk filled. Run L27, a clean ``make signoff`` of commit 1be19fa,
rebuilt every layout, the part's with a final DEF equal to run C3's, and
signed it off with the other releases (run records Final sign-off)::

    SIGNOFF PASS leq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``compact_figures.rst`` gives every figure of releases 1.4 and 1.5 side by
side from that run.
