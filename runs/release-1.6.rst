Release 1.6
===========

Release 1.6 is the first single ``make signoff`` run of all six levels, from
a fresh clone, to its end in one make call. It also measures what that run
needs. No level's RTL, patches, ECO scripts, settings, constraints or layout
changed from release 1.5, nor did the locked testbench, cases or limits.
``runs/released_layouts.sha256`` is unchanged.

The run's commit is 4e924bd. It adds three things to release 1.5:

- the disk check that ``make signoff`` makes before any level starts;
- a time stamp line at each step of each level's target;
- the sampler ``scripts/resource_monitor.py``.

None of them makes or reads a layout.

The run
-------

Old build folders were deleted first, among them the 34 GB working build
folder. A fresh clone of 4e924bd was made beside the locked limits, with an
empty build folder on the same file system (``/var/cache``), and this was
run in it::

    make -k -j2 signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

Beside it, ``scripts/resource_monitor.py`` sampled the run's process tree.
The run started at 04:08:02 UTC on 2026-12-27 and make exited with 0 at
07:14:57, after 3 hours 6 minutes 55 seconds (11,215 s). No level was
restarted or run again by hand, and no other job ran on the machine. The
``time`` command gave 870% CPU over the run.

Every level rebuilt its layout to its released digest. Each respin's base
was checked before its changes. Every project check before each sign-off
passed, since ``make -k`` stops a level's recipe at its first failing step,
and each level gave SIGNOFF PASS at ``--release``, with version 1.6d of the
command and an empty ``not_run`` list in each ``report.json``:

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuilt DEF
     - Rebuild
     - Checks before sign-off
     - Sign-off (lock held)
     - Verdict
   * - ``bodkin_dec``
     - digest of run a9
     - 04:08 to 04:11, 3 min
     - 3 min
     - 04:14:54 to 04:45:28, 31 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-lp``
     - digest of run lp
     - 04:08 to 04:11, 3 min
     - 4 min
     - 04:45:28 to 05:16:59, 32 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-b``
     - digest of run b3, base checked as a9
     - 04:45 to 04:49, 4 min
     - 18 min
     - 05:16:59 to 05:48:43, 32 min
     - SIGNOFF PASS, 30 passed
   * - ``bodkin_dec-lp-b``
     - digest of run lpb1, base checked as lp
     - 05:17 to 05:22, 5 min
     - 19 min
     - 05:48:43 to 06:20:32, 32 min
     - SIGNOFF PASS, 30 passed
   * - ``bodkin_dec-compact``
     - digest of run c6
     - 05:48 to 05:52, 4 min
     - 4 min
     - 06:20:32 to 06:46:34, 26 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-1ghz``
     - digest of run grade
     - 06:20 to 06:24, 4 min
     - 4 min
     - 06:46:34 to 07:14:57, 28 min
     - SIGNOFF PASS, 29 passed

A's rebuild includes its synthesis. The respins' checks include their
proofs, the two refused cases, the gating checks, views and reset
simulations. The six sign-offs held the lock one after another for 3 hours
0 minutes of the run's 3 hours 7 minutes. The run's time is therefore that
of the sign-offs, and the layouts and checks of the next levels ran while
the lock was held. The last lines of each sign-off were::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-lp-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/release-1.6-stamps.log`` holds the run's stamp, disk check, digest and
verdict lines.

Figures against the records
---------------------------

Each sign-off's record check compared its figures with ``runs/signoff.csv``
and passed 17 of 17. The headline figures were also read from each level's
``report.json`` and set beside the README's table. They are equal to it at
the table's precision:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, ps
     - Hold at FF, ps
     - Power over 62 to 90 us, mW
     - Synthesized cells
   * - ``bodkin_dec``
     - +75.8
     - +12.7
     - 105.20
     - 51,540
   * - ``bodkin_dec-b``
     - +76.2
     - +12.7
     - 105.19
     - 49,240
   * - ``bodkin_dec-compact``
     - +120.4
     - +11.0
     - 105.03
     - 51,540
   * - ``bodkin_dec-lp``
     - +119.1
     - +11.3
     - 49.60
     - 49,852
   * - ``bodkin_dec-lp-b``
     - +69.9
     - +11.3
     - 49.57
     - 49,849
   * - ``bodkin_dec-1ghz``
     - +61.1 (1 GHz)
     - +7.9
     - 116.46
     - 49,832

Disk, memory and time
---------------------

Here a GB is 10^9 bytes. ``scripts/resource_monitor.py`` took a sample every 5 s and a disk sample
every 60 s. A memory sample holds the machine's memory in use (``MemTotal``
less ``MemAvailable``) and the summed resident memory of every process under
the run. A disk sample holds ``du -b`` of the build folder and of each folder
one and two levels below it, and the file system's used space.
``scripts/run_resources.py`` turns these samples and the log's stamps into
the figures, and ``runs/release-1.6-resources.txt`` is its output. It gives
each build folder to the level that writes it and stops on a folder that no
level owns. The samples are committed as ``runs/release-1.6-samples.jsonl.gz``.

- The build folder's peak was 39.8 GB, at the end of the run. It only grows:
  no step deletes what an earlier one wrote. The largest rise between two
  disk samples was 2.3 GB. The file system's use above its use at the start
  equalled the build folder throughout, so the run wrote nothing of size
  outside it.
- The machine's memory in use peaked at 26.7 GB of its 50.7 GB (47.2 GiB), 25.9 GB above
  the start, at 04:50:29. The summed resident memory of the run's processes
  peaked at 26.0 GB at the same time, during the low-power derivative's
  sign-off, beside B's synthesis and proofs. ``time -v`` gave 12.7 GB
  (12,440,624 KiB) as the largest resident size of a single process.
- Times are in the table above. Rebuild runs from a level's start to its
  digest check, and checks from there to the end of its checks before
  sign-off. A sign-off starts when it takes the lock, which is the end of
  its checks or the end of the sign-off before it, whichever is later. It
  ends at the level's last stamp.

Each level's share of the build folder at the end, in GB:

.. list-table::
   :header-rows: 1

   * - Level
     - Sources, synthesis, proofs
     - Flow results
     - ECO work
     - Simulations
     - Views
     - Sign-off folder
     - All
   * - ``bodkin_dec``
     - 0.12
     - 2.03
     - 0
     - 0.49
     - 0.47
     - 2.32
     - 5.4
   * - ``bodkin_dec-b``
     - 1.21
     - 0
     - 4.86
     - 0.14
     - 0.51
     - 2.60
     - 9.3
   * - ``bodkin_dec-compact``
     - 0
     - 1.93
     - 0
     - 0.33
     - 0.45
     - 2.11
     - 4.8
   * - ``bodkin_dec-lp``
     - 0.12
     - 2.00
     - 0
     - 0.47
     - 0.46
     - 2.33
     - 5.4
   * - ``bodkin_dec-lp-b``
     - 1.21
     - 0
     - 4.90
     - 0.29
     - 0.51
     - 2.61
     - 9.5
   * - ``bodkin_dec-1ghz``
     - 0.12
     - 2.00
     - 0
     - 0.43
     - 0.46
     - 2.32
     - 5.3

The compact derivative lays out A's synthesis and has none of its own. The
respins' ECO work holds the copied base database and every stage of the
change.

The peak of 39.8 GB is under the 100 GB above which the release was to
prune stage databases. ``make signoff`` therefore prunes nothing, and every
target keeps its stage databases for restarts.

The disk check
--------------

``make signoff`` runs ``signoff-disk-check`` before either chain. The check
stops with a message naming the need, the margin and the free space when the
build folder's file system has less than need plus margin free.

In the run's commit the need was an estimate, 60 GB with a 15 GB margin,
because no measurement existed yet. The run passed the check with 127.8 GB
free. Commit f1ab17c then set the measured figures:

- need: 40 GB, the measured peak of 39.8 GB rounded up;
- margin: 7 GB. This is the 2.3 GB by which the peak can lie above the
  sample nearest it, plus 4 GB, a tenth of the need, for logs and scratch
  files that can differ on another machine or tool version, which one run
  cannot show.

That makes 47 GB in all. Both figures are make variables
(``SIGNOFF_DISK_NEED_GB``, ``SIGNOFF_DISK_MARGIN_GB``).

The check was seen to fail on f1ab17c with the need raised above the free
space. No level started, and make exited with 2::

    $ make -k -j2 signoff SIGNOFF_DISK_NEED_GB=200
    == signoff-disk-check: the run starts at 07:21:45
    disk check: FAIL, make signoff needs 200.0 GB with a margin of 7.0 GB, 207.0 GB in all; the file system of /work/main has 87.9 GB free. Free 119.1 GB more, or build elsewhere.
    make: *** [Makefile:95: signoff-disk-check] Error 1
    make: Target 'signoff' not remade because of errors.

With the default need, on the same file system, it passed with::

    disk check: PASS, make signoff needs 40.0 GB with a margin of 7.0 GB, 47.0 GB in all; the file system of /work/main has 87.9 GB free

Its test, ``tests/scripts/test_check_disk_need.py``, runs in CI's script
tests. It runs ``make -j2 signoff`` with the need above the free space and
sees no level start. It also tests a need that fits, a margin that tips the
balance, a build folder not yet made, and bad figures.

Two sampler faults
------------------

The sampler in the run's commit told a sign-off run by the words
``signoff run``. The command runs as its interpreter with the command's
path, so the sampler recorded no sign-off run. Commit f1ab17c fixed that
match. From 04:25:29 a second sampler with the fix, started on the same
make process, recorded the sign-off runs, which are in
``runs/release-1.6-lock-samples.jsonl.gz``. Its first and last samples of
each run agree with the lock times from the stamps to within 5 s. A's
sign-off started before it, so A's start, 04:14:54, comes from the stamps
alone: its checks ended then and no other run held the lock. The disk and
memory figures all come from the first sampler, which ran for the whole run.

CI
--

CI (``.ci/run``) in a fresh clone with an empty home folder, after the run,
and with nothing else running, gave:

- on commit f1ab17c: 55 passed, 0 failed, in 18 minutes 59 seconds;
- on commit 8ff4861, which adds the records: 55 passed, 0 failed, in
  20 minutes 22 seconds.

The disk check's tests and the figures script's tests are among its script
tests.

What was not run
----------------

- The DRC draws with seeds 2 and 3 were not repeated. The layouts are equal
  to the released ones by digest, so the earlier draws stand: runs/, A layout
  freeze (a9), B stepping identity (b3), 1 GHz grade closure (grade), Compact
  derivative floorplans (c6), Low-power derivative: layout runs (lp) and B
  stepping of the low-power derivative (lpb1).
- Memory was sampled every 5 s, so a shorter peak would not be seen.
- Disk was sampled every 60 s, which the margin covers.
- No pruned run was made, since none was needed.
