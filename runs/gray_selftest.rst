Gray bus check on a delayed pointer bit
=======================================

The Gray bus check (``make own-gray``) holds three figures of each lane
crossing: the spread of a pointer bus at its first synchronizer stage (at most
150 ps), each pointer bit's delay from its launch clock pin (at most 600 ps)
and the buffer data to the core read flop (at most 900 ps). Its earlier bad
input moved one synchronizer flop of lane 0 across the placed layout. That
layout has no clock trees, so the check also reported 27 read pointer bits
over 600 ps, and the self-test did not show that the spread limit fails on its
own.

Bad input
---------

The self-test now builds its bad input from the routed layout each time it
runs. ``scripts/gray_fault.tcl`` reads the layout, takes the fillers out and
puts two delay cells (``HB4xp67_ASAP7_75t_R``) in front of the D pin of
``g_lane[0].u_lane_rx.u_buffer.u_write_code_sync.sync_stage1[1]``, which is bit
1 of lane 0's write pointer. Detailed placement puts both cells inside the
bus's fence, next to the flop, and moves no cell by more than 0.5 um. The
router then routes the three changed nets incrementally with no violation,
the fillers go back in and the bad layout is written as a DEF in the build
folder. The other loads of the bit stay on their old net, so only the
synchronizer sees the delay.

Two cells were chosen because four gave 449.4 ps of spread at SS and put the
bit at 544.0 ps from its launch pin, too close to the 600 ps limit. Three
cells would, at the same delay per cell, put the FF spread at about 150 ps, on
the limit itself.

Result on run L16
-----------------

You run it on the routed layout of run L16 (the ECO's ``6_final.def``) with::

    make own-selftest-gray OWN_DEF=<L16 build>/flow/results/asap7/leq/eco/6_final.def

It took about a minute on 4 threads (57 s and 68 s in two runs), about 2 s
for the bad layout and the rest for the check's extraction and timing. The
check ends with exactly one miss, and the self-test holds it to that::

    fault: gray_fault_delay1 (HB4xp67_ASAP7_75t_R) inserted in front of g_lane[0].u_lane_rx.u_buffer.u_write_code_sync.sync_stage1[1]$_DFF_P_/D
    fault: gray_fault_delay2 (HB4xp67_ASAP7_75t_R) inserted in front of g_lane[0].u_lane_rx.u_buffer.u_write_code_sync.sync_stage1[1]$_DFF_P_/D
    check: MISS lane 0 write pointer at ss: spread 212.1 ps, over 150 ps
    check: FAIL, 1 misses
    selftest: the check failed on the bad input, as expected: MISS lane 0 write pointer at ss: spread
    selftest: the spread of lane 0's write pointer at ss is the only miss

The faulted bus in the report (ps)::

    lane bus            corner bits earliest   latest   spread  capture  from pin  latest bit
    0    write pointer  ss        4    272.1    484.1    212.1      0.1     306.7  ...sync_stage1[1]$_DFF_P_/D
    0    write pointer  ff        4    143.0    240.8     97.8      0.1     141.8  ...sync_stage1[1]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Lane 0 write pointer
     - Limit
     - L16
     - Bad layout
   * - spread at SS
     - 150 ps
     - 1.3 ps
     - 212.1 ps (miss)
   * - spread at FF
     - 150 ps
     - 0.4 ps
     - 97.8 ps
   * - bit 1 from its launch pin at SS
     - 600 ps
     - 94.9 ps
     - 306.7 ps
   * - bit 1 from its launch pin at FF
     - 600 ps
     - 44.1 ps
     - 141.8 ps

The other three bits of the bus move by at most 0.7 ps, and every other line
of the report is the same as in run L16. The seven other buses keep their
spread of at most 4.8 ps and bits of at most 107.0 ps, and the buffer data of
the four lanes stays at 249.5 to 279.6 ps from the launch pin at SS.

The old case is dropped. Its only assertion was this spread miss, and its
other misses came from the missing clock trees and were never asserted. To
show that the new assertion catches a layout that fails for other reasons as
well, the self-test was also run with the placed layout of run L16 as its
input. The bad layout then missed the spread and 32 read pointer bits over
600 ps, and the self-test failed with ``33 misses where only the spread of
lane 0's write pointer at ss was expected``. With a layout that does not exist
it failed before the check, because the fault script cannot run.

What is not covered
-------------------

The 600 ps bit limit and the 900 ps data bound still have no bad input of
their own. The bad layout was checked by the router's own count and by the
placement check only, and no other timing of it was looked at.
