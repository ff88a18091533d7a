Memory of make signoff on 8 cores and 23 GB
===========================================

Runs L36 and L37 were each one ``make signoff`` in a fresh clone with no
``build/`` folder, held to 8 cores and 23 GB of memory, on the 15-core,
47 GB machine of the other runs, with the specification's limits beside the
clone (``lock`` compared). GB here is 10^9 bytes.

How the runs were held
----------------------

Each run went into a memory control group (cgroup v1) of its own, limited to
23,000,000,000 bytes, with its cores fixed by ``taskset``; L36 had cores 0 to
7 and L37 cores 7 to 14, so the two shared core 7 while both ran (17:14 to
20:33)::

    mkdir /sys/fs/cgroup/memory/GROUP
    echo 23000000000 > /sys/fs/cgroup/memory/GROUP/memory.limit_in_bytes
    bash -c 'echo $$ > /sys/fs/cgroup/memory/GROUP/cgroup.procs; taskset -c 0-7 make signoff'
    scripts/memory_log.sh GROUP memory.txt

``scripts/memory_log.sh`` wrote the group's use (page cache included) and its
resident anonymous memory every 10 s. The group's limit holds page cache too,
so the kernel reclaims cache before it kills a process. Kills were read from
the kernel's log (``Memory cgroup out of memory: Killed process``) and the
group's ``memory.oom_control``.

L36: 18487be, three lanes at a time
-----------------------------------

At 18487be each round started its three lanes at once, each sign-off run
with ``-j 5``. Started 16:28:42, ended 20:33:14 (245 minutes).

.. list-table::
   :header-rows: 1

   * - Phase
     - Time
     - Peak use / resident
     - What happened
   * - builds: releases 1.0 to 1.4, the depth-4 part and the compact part
       side by side
     - 16:28 to 17:13 (depth-4 part done 16:37, compact part 16:50)
     - 8.0 / 5.0 GB
     - all exit 0; final DEFs of 1.0, 1.1, 1.3 and 1.4 equal to L23's, and
       the comparison's self-test failed on its changed DEF
   * - first round: lanes 1.0, 1.3 and 1.7
     - 17:13 to 19:34
     - 23.0 / 22.9 GB (17:21:49)
     - at 17:21:57 the kernel killed the sign-off run of release 1.7
       (``signoff run signoff/leq_d4.toml -j 5``, 4.3 GB resident); its
       lane then failed its own cell check ("cannot measure SRAM power,
       build/signoff/leq_d4/power/instances.tsv is missing") and exited
       with status 2 at 17:35. Lanes 1.0 and 1.3 exited 0: SIGNOFF PASS on
       1.0 (29 passed), 1.1, 1.3 and 1.4 (30 passed each)
   * - release 1.3 against release 1.1
     - 19:34
     - 
     - passed
   * - second round: lane 1.6 and the release runs of 1.4 and 1.6
     - 19:35 to 20:33
     - 23.0 / 22.8 GB (19:38:21)
     - at 19:38:25 the kernel killed the release run of 1.4 (``signoff run
       signoff/leq_metal.toml --release -j 5``, 4.3 GB resident), after its
       lock, placement, size, design and structure checks had passed; the
       lane exited with status 2. Lane 1.6 exited 0 (SIGNOFF PASS, 29
       passed) and the release run of 1.6 gave SIGNOFF PASS (29 passed)

``make signoff`` printed ``signoff: exit status 1`` and exited with status 2.
Each round's three lanes together outgrew 23 GB: in L36's samples a sign-off
command held up to 6.5 GB itself, and a layout tool that one of its checks
started up to 5.2 GB.

L37: 4ed59be, lanes by the free memory
--------------------------------------

At 4ed59be each round asks ``scripts/machine_share.py`` how many lanes the
free memory holds at 17 GB each. In the group it printed ``signoff: 17.6 GB
of memory free and 8 cores: 1 lane(s) at a time, each sign-off run with -j
8`` (the group's limit less its use, page cache included), so the lanes ran
one after the other. Before the second round it found 12.9 GB free, less
than one lane's 17 GB, because the group's use counts its page cache; it
printed ``machine_share: note: 12.9 GB is less than one run's 17 GB`` and
ran that round one lane at a time too. In a control group the share can so
give fewer lanes than would fit; it never gives more than the free memory
holds. Started 17:14:04, ended 22:48:53 (335 minutes).

.. list-table::
   :header-rows: 1

   * - Phase
     - Time
     - Peak use / resident
     - What happened
   * - builds, as in L36
     - 17:14 to 17:58 (depth-4 part done 17:22, compact part 17:33)
     - 8.1 / 5.0 GB
     - all exit 0; final DEFs equal to L23's, the comparison's self-test
       failed on its changed DEF
   * - lane 1.0: releases 1.0 and 1.1
     - 17:58 to 19:16
     - 19.7 / 13.2 GB
     - SIGNOFF PASS on 1.0 (29 passed) and 1.1 (30 passed), own checks pass
   * - lane 1.3: releases 1.3 and 1.4
     - 19:16 to 20:51
     - 22.6 / 12.8 GB
     - SIGNOFF PASS on 1.3 and 1.4 (30 passed each), spare and metal checks
       pass
   * - lane 1.7: the depth-4 part
     - 20:51 to 21:21
     - 21.2 / 10.9 GB
     - SIGNOFF PASS (29 passed), the part's checks pass
   * - release 1.3 against release 1.1
     - 21:21
     - 
     - passed
   * - lane 1.6: the compact part
     - 21:21 to 21:57
     - 23.0 / 12.7 GB
     - SIGNOFF PASS (29 passed), the part's checks pass
   * - release run of 1.4
     - 21:57 to 22:20
     - 23.0 / 12.1 GB
     - SIGNOFF PASS (30 passed)
   * - release run of 1.6
     - 22:20 to 22:48
     - 22.8 / 11.5 GB
     - SIGNOFF PASS (29 passed)

``make signoff`` printed ``signoff: exit status 0`` and exited with status 0;
the group's ``memory.oom_control`` counted no kill. Use reached the 23 GB
limit in the last lanes with page cache, which the kernel reclaimed; the
resident memory stayed at 13.2 GB or less. The lanes' 78, 95, 30, 36 and 23
minutes are longer than alone on a full machine: CI ran beside L37 from 20:34
to 21:00 on cores 0 to 6, and L36 until 20:33.
