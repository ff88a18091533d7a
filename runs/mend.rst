Mends of releases 1.6 and 1.7
=============================

Releases 1.6 and 1.7 are the compact part and the depth-4 part with two
faults of the release 1.0 RTL mended, laid out afresh with clock trees that
hold every clock pin of a domain within the specification's 80 ps. This
record gives the faults, the runs that show them and their mends, the clock
trials K1 to K4, and the sign-off run L29.

The faults
----------

Join wait. A lane that joins at a drain point holds ``req_ready`` low until
its write side reports. The wait bit of a joining lane was cleared only by
that report, also when a later drain point disabled the lane, and a disabled
lane's write side never reports, since it needs the enable. A lane reset
before the report, or a lane clock that stopped in a lane reset, so left
``req_ready`` low until the lane was enabled again or the core was reset.
``mend/rtl.patch`` drops, at each drain point, the wait of every lane that
the drain point leaves disabled or out.

SLACK clear. The clear of a read ``SLACK[s]`` was guarded by the logic
reset ``cfg_rst``, which rises two ``cfg_clk`` edges after ``cfg_rst_n``
falls, so every read whose address had been taken cleared the minimum, even
when the pin fell before its read data was loaded. The clear now waits one
core edge and is committed only while ``cfg_rst_port`` is low. That flop is
set at the load edge exactly when the pin fell before it, and until the
commit the minimum takes slacks as before, with the new one started beside
it.

The runs ``join_cut``, ``join_stop`` and ``slack_cut`` (Verification of the
latency equalizer, section Runs) fail on the parts' sources without the
mends and pass with them. ``make mend-selftest`` shows the first::

    bench: join_cut: BENCH FAIL join_cut: 20 mismatches, stopping
    MISMATCH cycle 3706: req_ready low in cycle 3706, 16 cycles after the drain point at edge 3690 (drain point after the lane 0 reset ended)
    bench: join_stop: BENCH FAIL join_stop: 20 mismatches, stopping
    MISMATCH cycle 788: req_ready low in cycle 788, 16 cycles after the drain point at edge 772 (drain point that disabled lane 3 with its clock stopped)
    bench: slack_cut: BENCH FAIL slack_cut: 20 mismatches, stopping
    MISMATCH cycle 423: SLACK[4] reads 000000ff after a read cut off 1 ps after its address edge, expected 00000003

With the mends, all three pass on both parts, and so does every earlier run
of both parts (``make compact-bench``, ``make d4-bench``).

Clock trials
------------

The clock check now judges each domain over every register and macro clock
pin, at SS and FF, in both modes. On release 1.5's layout the ``core_clk``
domain spans 96.0 ps at SS, with the macros clocked 60 ps ahead of their
input registers. Each trial below laid out both parts with the mends; the
figures are the check's at SS on the final layout, the compact part's with
its spare pool.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Compact part, func / shift
     - Depth-4 part, func / shift
   * - K1
     - lead 30 ps, floor 50 ps, lane gap 30 ps (latest cell that keeps the
       lane ahead of ``core_clk``)
     - 92.4 / 106.4 ps
     - 86.8 / 95.3 ps
   * - K2
     - as K1, bank gates within 60 um of their tree net
     - stopped (see below)
     - stopped at the tree
   * - K3
     - as K1, clock wires estimated on M5
     - stopped (see below)
     - routed, not measured; the same bank gate hangs as K1
   * - K4
     - lead 30 ps, no gate on the port's net, floor 50 ps, lane gap 50 ps
       (least cell that reaches the gap)
     - 67.9 / 67.9 ps
     - 66.2 / 66.2 ps

In K1 the gates of sources 0 and 3 hung on the ``core_clk`` port's own net,
and their macros came out at 135 to 142 ps in the routed layout against 168
to 186 ps estimated at the tree. In the depth-4 part the gates on the trunk
came out within 11 ps of their estimate and those on the root buffer's net
28 ps early. In K4 the earliest macro of each part came out 15 to 18 ps
ahead of its estimate, so the estimate still errs early, by less. The lane
cell at the port, chosen by its delay in a small tree, added 25 to 77 ps to
the large lane trees, which put two lanes 20 ps behind ``core_clk``.

K2 kept gates within 60 um of their net. The far banks then found no net
early enough and came out 25 to 46 ps late at the tree, and the depth-4
part's run stopped at the tree, where the lane step could not take out a
trial cell behind the first cell that it had kept and fixed. K3's wire setting changed nothing, since the tree's estimate prices clock
wires by the layers that will route them. In both K2 and K3 a second run of
the compact part was started in the same build folder while the first still
ran, so neither compact layout was kept. K4 keeps the port's net out and
tries each lane cell in place.

In K4 the compact part's global route ended with 24 tracks over, 20 of them
on M6, and after timing repair with 4 gcell edges 4 tracks over, all with
free tracks; detailed routing ended with 0 violations. The depth-4 part's
ended with 3 edges 3 tracks over. Both miss the rule of no overflow at
global route that the plan gives for the compact part.

Sign-off
--------

Runs M1 and M2 recorded the parts' figures (``signoff run --record``) on
K4's layouts as commit fe756e3 builds them, since the new layouts moved
them beyond the record check's 2%: SIGNOFF PASS with 28 checks passed on
each. Run L31 then built every release from a clean checkout of 9f1cd94
(``make signoff``, 95 minutes, exit status 0). The parts' final DEFs equal
K4's byte for byte::

    SIGNOFF PASS leq_d4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    pending: PASS, no misses                                   (own clock check, each part)
    pending: OPEN, 2 misses on the list under own:clocks:leq:skew    (and leq_eco, leq_spare, leq_metal)
    Verdict: EQUIVALENT (exit 0)                               (the compact part's final netlist)

.. list-table::
   :header-rows: 1

   * - Figure, at SS unless marked
     - Release 1.5 (L27, K0)
     - Release 1.6 (L31)
     - Release 1.2 (L20, K0)
     - Release 1.7 (L31)
   * - domain skew, ``func`` and ``shift``
     - 96.0 and 96.0 ps
     - 67.9 and 67.9 ps
     - 96.4 and 96.4 ps
     - 66.2 and 66.2 ps
   * - domain skew at FF
     - 60.1 ps
     - 44.6 ps
     - 58.2 ps
     - 42.0 ps
   * - ``core_clk`` registers, earliest to latest
     - 213.9 to 229.6 ps
     - 193.1 to 210.3 ps
     - 217.2 to 227.6 ps
     - 200.7 to 211.4 ps
   * - macro clock pins, earliest to latest
     - 133.6 to 166.3 ps
     - 142.4 to 169.6 ps
     - 131.2 to 163.5 ps
     - 145.2 to 177.2 ps
   * - lane registers, earliest to latest
     - 157.2 to 188.3 ps
     - 160.3 to 176.2 ps
     - 132.9 to 150.7 ps
     - 156.5 to 175.1 ps
   * - setup, ``func``
     - +58.6 ps
     - +47.0 ps
     - +33.5 ps
     - +40.3 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.0 and +3.5 ps
     - +9.0 and +7.2 ps
     - +8.8 and +2.3 ps
     - +8.6 and +8.6 ps

Setup at SS fell by 11.6 ps on the compact part and rose by 6.8 ps on the
depth-4 part. The worst path of each now runs inside the slot state's
pointer of one source (source 4 and source 5), not from a macro, and the
layouts differ throughout, so no single cause was found. Hold at FF rose on
both, and no own check or sign-off check failed.

Not done: the release 1.7 lane of L31 did not include the drift runs, which
were run after it in the same checkout and now belong to ``d4-checks``. The
estimate of the macro clock arrival at the tree still errs early by 15 to 18
ps, so a later layout change could move the domains by that much.

