Depth-4 part
============

Release 1.2 is a second part of the latency equalizer, built from the
release 1.1 sources with lane buffers of four entries instead of eight. The
specification accepts any depth from 4 to 8 with throughput and latencies
unchanged, so the part suits a chip that needs the area back more than the
deeper buffers. It has its own layout on a smaller outline and its own
sign-off configuration, ``signoff/leq_d4.toml``, which includes the
specification's limits unchanged and adds the goal ``die_area_um2`` at the
part's frozen die of 20,660 um2. Its ports, registers and timing budgets are
release 1.1's. Its floorplan is derived in Plan of the latency equalizer,
section Depth-4 part, and what a chip must know about it is in Integration
notes, section Depth-4 part. Release 1.7 is the same part with the mends of
the join wait and the ``SLACK`` clear, on a new layout of the same outline
whose clock trees keep every clock pin of a domain within the skew limit
(Releases, section Releases 1.6 and 1.7). It replaces release 1.2 in the
build, and what follows holds for both unless it says otherwise.

Sources
-------

The 1.0 RTL stays frozen. ``make d4-sources`` copies ``rtl``, ``tb``,
``model`` and ``tests`` to ``build/d4/src`` and applies, in this order:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch``
     - release 1.1: the ``ERRORS`` register, its reference model and its
       testbench checks
   * - ``d4/depth.patch``
     - the default of the top's ``EB_DEPTH`` parameter, from 8 to 4
   * - ``d4/overflow.patch``
     - how the lane buffer passes its drops to the overflow toggle (below)
   * - ``d4/tb.patch``
     - the testbench run ``drop_wait``, which fills the lane's wait of drops
       (below)
   * - ``mend/rtl.patch``, ``mend/tb.patch``
     - release 1.7: the mends and their testbench checks, at the end of the
       ``drain`` and ``registers`` runs

``d4/design.json`` names the patched files and the same twelve testbench
runs as release 1.1's design file. A design file holds twelve runs at most,
so ``signoff/leq_d4.toml`` lists ``drop_wait`` as a bench of its own, which
the sign-off command's coverage and mutant checks run.

How the depth reaches each step
-------------------------------

The depth is the top's parameter default, so nothing downstream sets a
parameter of its own:

* Synthesis elaborates ``leq`` from the patched sources with no parameter
  override, so every ``leq_lane_rx`` and ``leq_elastic_buffer`` is built
  with four entries and 3-bit pointers.
* The testbench instantiates ``leq`` without parameters, so the sign-off
  command's bench, coverage and mutants, the simulator's runs (``make
  d4-bench``) and the gate-level runs all see depth 4.
* The constraints take the depth from ``LEQ_EB_DEPTH``, which the part's
  make passes to every stage and its sign-off configuration sets in both
  modes. At depth 4 they bound each Gray pointer bit at 350 ps (Plan of the
  latency equalizer, section Clocks).
* The layout stages run from the 1.0 makefile in ``build/d4``, with the
  part's die given to the floorplan step and its check.

``make d4-depth`` shows the depth in each form, and fails on any other:

.. list-table::
   :header-rows: 1

   * - Where
     - Check
     - Result in run L20
   * - RTL, as the testbench elaborates it
     - ``d4/leq_depth_probe.sv`` compiled into a short run reads the entry
       count of each lane's buffer
     - ``depth: lane 0 buffer built with 4 entries``, and the same for lanes
       1 to 3
   * - synthesized and final netlists
     - ``scripts/netlist_depth.py`` counts each lane's entry clock gates and
       entry data flops
     - 4 gates and 4 x 144 flops in every lane of both netlists
   * - written functional constraints
     - ``scripts/sdc_pointer_bound.py`` reads the bound on every pointer
       bit's first synchronizer stage
     - 350 ps on all 24 bits

``make d4-depth-selftest`` runs the same three checks on release 1.1's
depth-8 RTL, release 1.0's netlist and a constraint file with the 600 ps
bound, and each of them fails.

The overflow toggle at depth 4
------------------------------

On the release 1.1 sources at depth 4 the testbench's ``registers`` run
failed with 15 mismatches. Its bursts drive a lane clock of 500 ps, faster
than the specification's, so that the buffer fills and drops words. Every
burst lost exactly two words, counted neither in ``UNEXP`` nor in ``OVFL``::

    MISMATCH cycle 5835: lane 0 burst of 63 words: UNEXP 0 to 34, OVFL 0 to 27

A full four-entry buffer drops words on back-to-back lane edges until the
first read pointer step comes back across the crossing, and the overflow
toggle then flips twice within one core period, which the core side cannot
see. At depth 8 the buffer is still reading steadily when it fills, so it
never drops on two lane edges in a row in that run.

In the part, each dropped word waits in a count on the lane side, and the
toggle flips at most every second lane edge. Each level is then held for two
lane periods, longer than a core period for any lane clock down to 469 ps,
and the core side counts every flip as before. The crossing stays one bit
under the same 600 ps bound, with the same names, so the constraints and the
crossing declarations are unchanged. The change costs 152 cells. With it the
run counts every word::

    registers: lane 0: 63 words, 34 counted unexpected, 29 dropped at a full buffer

At the specification's lane clock a buffer of four or more entries never
overflows, so the change shows only under the testbench's faster clock. Up to
7 drops wait. While ``core_clk`` runs and the lane clock period is above
469 ps, the core frees an entry at least every second lane edge, and no more
than 2 drops wait. The ``drop_wait`` run therefore fills the wait with
``core_clk`` stopped: a lane's burst at 500 ps puts four words into the
buffer and drops the rest on successive edges. The core sees only whether
the toggle flipped an odd number of times during the stop, and then counts
the drops still waiting, which shows how many the wait kept. When and how
``OVFL[n]`` undercounts is stated in Interface of the latency equalizer,
section OVFL in release 1.2. The run's six cases all count as stated:

.. list-table::
   :header-rows: 1

   * - Drops
     - Flips during the stop
     - Waiting at the restart
     - Lost
     - ``OVFL[n]`` gained
   * - 12
     - 6
     - 6
     - 0
     - 6
   * - 14
     - 7
     - 7
     - 0
     - 8
   * - 15
     - 8
     - 7
     - 0
     - 7
   * - 16
     - 8
     - 7
     - 1
     - 7
   * - 24
     - 12
     - 7
     - 5
     - 7
   * - 41
     - 21
     - 7
     - 13
     - 8

The run begins with a 64-edge burst on every lane with ``core_clk``
running, where every drop is counted. ``make d4-drop-wait-selftest`` runs it
on a copy of the buffer whose wait holds 3 drops instead of 7, and the run
fails on its first case (``OVFL[0] gained 3, expected 6``).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make d4-sources``, ``make d4-synth``
     - the patched sources, and their synthesis into ``build/d4/synth``
   * - ``make d4-place``, ``make d4-floorplan-check``
     - the flow through placement with its checks, and the floorplan check
   * - ``make d4-gds``, ``make d4-views``, ``make d4-picture``, ``make d4-units``
     - the layout to GDS, the hand-off views (which ``make views`` builds
       too, with those of releases 1.0 and 1.1) and the pictures
   * - ``make d4-checks``
     - the sign-off command on ``signoff/leq_d4.toml``, the own checks, the
       views read back, the equivalence proof of the final netlist and the
       depth checks
   * - ``make d4-signoff``
     - ``d4-build`` (layout, views and pictures), then ``d4-checks``
   * - ``make d4-function``, ``make d4-model-test``, ``make d4-bench``
     - the sign-off command's lock, design, bench, coverage and mutants; the
       patched model's tests; the testbench runs in the simulator, the
       design file's and ``drop_wait``
   * - ``make d4-drop-wait``, ``make d4-drop-wait-selftest``
     - the ``drop_wait`` run alone, and the run on a wait of 3 drops, where
       it must fail
   * - ``make d4-equiv``, ``make d4-equiv-final``, ``make d4-early``
     - equivalence of the placed and the final netlist with the part's RTL,
       and the early sign-off run on the placed design
   * - ``make d4-own-checks``, ``make d4-paths``, ``make d4-phase-drift``
     - the own checks, the worst path of every timing group, and the drift
       runs at random lane phases (``runs/phase_drift_d4.rst``)
   * - ``make d4-depth``, ``make d4-depth-selftest``
     - the depth checks above and their bad inputs
   * - ``make d4-formal``, ``make d4-formal-selftest``
     - the proof that the overflow toggle's reset survivor changes nothing
       (Verification of the latency equalizer, section Depth-4 part), and
       its two bad inputs
   * - ``make d4-ci``
     - what CI runs on the part, ``make d4-drop-wait-selftest`` included

``make signoff`` builds the part beside releases 1.0 and 1.1 and signs it off
after them.

Sign-off
--------

Run L20 signed the part off from a clean checkout of commit 90a081b, in the
same ``make signoff`` as releases 1.0 and 1.1: SIGNOFF PASS with 28 checks
passed and ``lock`` compared, every own check, the views read back, the
final netlist proved equivalent to the part's RTL, and the depth checks.
The release run on the same layout is recorded in the run record Release
runs. The part's figures beside release 1.1's are in the run record Release
1.1 and release 1.2 side by side, and its first layouts in First layouts of
the depth-4 part.
