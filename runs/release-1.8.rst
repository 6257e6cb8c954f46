Release 1.8
===========

Release 1.8 is one ``make signoff`` run of all six levels from a fresh clone,
after the A stepping was laid out again as run a11, with its late clock gates
sized up, and the B stepping's respin was redone on it as run b5 (runs/, A
stepping clock latency).

The run's commit is 1fa3a5d. Against release 1.7 it changes:

- A's clock step (``CTS_SIZE_LATE_GATES`` 1), and so A's and B's layouts,
  whose digests in ``runs/released_layouts.sha256`` are now those of runs a11
  and b5, and their figures in ``runs/signoff.csv``;
- the project's checks: every level's routed checks hold its latest ``clk``
  flop at SS to the figure that ``signoff/pending`` lists, B has a clock
  report of its own, and the clock report counts the flops over the aim;
- B's frozen check: ``_011451_``, whose VIA12 cut moves on b5;
- the search list of B's changes (``eco/b5_found.txt``) and CI's steps;
- the interface's figure for the end of a patch-round's flight.

The commit after 1fa3a5d changes only the run record of a11 and b5, which
``make signoff`` does not read.

The grade, the compact and the low-power derivatives and the low-power B
stepping keep their layouts; the low-power derivative sets
``CTS_SIZE_LATE_GATES`` to 0, with which it was laid out.

The run
-------

A fresh clone of 1fa3a5d was made beside the locked limits, with an empty
build folder under ``/var/cache``, and this was run in it::

    make -k -j2 signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

It started at 19:59:06 UTC on 2026-12-27 and make exited with 0 at 22:24:46,
after 2 hours 25 minutes 40 seconds. No level was restarted or run again by
hand. ``scripts/resource_monitor.py`` sampled the run's process tree. Other
jobs ran on the machine in another checkout: A's DRC draws with seeds 2 and 3
until 20:07 and B's until 20:29, on two threads each, and B's metal-only
change on 8 threads from 19:59 to 20:03, to compare its DEF with run b5's.

Every level rebuilt its layout to its released digest, and each respin's
base was checked before its changes. Every project check before each
sign-off passed, the new clock latency check included at each level, and
each level gave SIGNOFF PASS at ``--release``, with version 1.6d of the
command and an empty ``not_run`` list in each ``report.json``:

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuilt DEF
     - Latest ``clk`` flop, listed figure
     - Sign-off (lock held)
     - Verdict
   * - ``bodkin_dec``
     - digest of run a11
     - 319.6 ps, 319.6 ps
     - 20:05:22 to 20:27:40, 22 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-lp``
     - digest of run lp
     - 342.1 ps, 342.1 ps
     - 20:27:40 to 20:52:36, 25 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-b``
     - digest of run b5, base checked as a11
     - 308.8 ps, 308.8 ps
     - 20:52:36 to 21:14:48, 22 min
     - SIGNOFF PASS, 30 passed
   * - ``bodkin_dec-lp-b``
     - digest of run lpb1, base checked as lp
     - 333.0 ps, 333.0 ps
     - 21:14:48 to 21:36:32, 22 min
     - SIGNOFF PASS, 30 passed
   * - ``bodkin_dec-compact``
     - digest of run c6
     - 334.8 ps, 334.8 ps
     - 21:36:32 to 21:57:35, 21 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-1ghz``
     - digest of run grade
     - 318.3 ps, 318.3 ps (200 flops over 300 ps, 200 listed)
     - 21:57:35 to 22:24:46, 27 min
     - SIGNOFF PASS, 29 passed

The sign-offs held the lock one after another for 2 hours 19 minutes of the
run, 21 to 27 minutes each, against 18 to 22 minutes in release 1.7; the
cause was not looked into. Each record check passed 17 of 17::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-lp-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/release-1.8-stamps.log`` holds the run's stamp, disk check, digest and
verdict lines.

Figures against the records
---------------------------

The headline figures, read from each level's ``report.json``, equal the
README's table at its precision:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, ps
     - Hold at FF, ps
     - Power over the workload, mW
     - Synthesized cells
   * - ``bodkin_dec``
     - +94.9
     - +13.4
     - 105.25
     - 51,540
   * - ``bodkin_dec-b``
     - +95.0
     - +13.4
     - 105.24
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

Sign-off's RTL match left 31 of 38,279 compare points to random cycles on
A, 592 on the grade, and 20 to 31 on the others.

Disk, memory and time
---------------------

A GB is 10^9 bytes. ``scripts/run_resources.py`` turned the samples
(``runs/release-1.8-samples.jsonl.gz``) and the stamps into
``runs/release-1.8-resources.txt``:

- The build folder's peak was 39.9 GB (1.7: 39.8 GB), and each level's share
  is within 0.1 GB of release 1.7's. The largest rise between two disk
  samples was 2.1 GB, inside the 7 GB margin of the disk check, which passed
  with 98.7 GB free.
- The summed resident memory of the run's processes peaked at 23.7 GB,
  during the low-power B stepping's sign-off. The machine's memory in use
  peaked at 25.4 GB at 20:08, 15.5 GB above the start, while the DRC draws
  of the other checkout ran beside A's sign-off, so that figure is not the
  run's alone.

CI
--

CI (``.ci/run``) in a fresh clone of commit 04b872c with an empty home
folder, after the run, gave 56 passed, 0 failed, in 966 s. Its new step
``clock_latency`` read A's routed layout at 319.6 ps against the listed
319.6 ps. Most steps took about 1.4 to 1.5 times as long as in the CI run
of release 1.7 (661 s in all), with the machine otherwise idle; the cause was
not looked into. Later commits change only the README and the run records.

What was not run
----------------

- The DRC draws with seeds 2 and 3 ran on runs a11 and b5 before and beside
  this release, in the working checkout, on the same layouts by digest, and
  passed (runs/, A stepping clock latency). For the other levels the earlier
  draws stand.
- Memory was sampled every 5 s and disk every 60 s.
