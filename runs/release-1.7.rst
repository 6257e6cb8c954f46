Release 1.7
===========

Release 1.7 is one ``make signoff`` run of all six levels from a fresh clone,
after the A stepping was laid out again as run a10, with its spares at 2.02%
of the routed cells, and the B stepping's respin was redone on it as run b4
(runs/, A stepping spare share).

The run's commit is 428680a. Against release 1.6 it changes:

- A's spare sizing (``SPARE_ROUTED_GROWTH`` 1.08), and so A's and B's
  layouts, whose digests in ``runs/released_layouts.sha256`` are now those of
  runs a10 and b4, and their figures in ``runs/signoff.csv``;
- B's frozen check: the nets of b4 whose VIA12 cuts change;
- the project's checks: the spare share held at 2.0% on every call, the
  spare reach bounded over every point of the core, the outline's start and
  aspect held to what whole sites and rows can cause, the grade's
  port-register sides with no tolerance;
- a row in ``signoff/pending`` for the specification's 300 ps clock latency.

The commits after 428680a change documents, records and two tests (the spare
reach bound's unit test and the layout XOR test's fixture), none of which
``make signoff`` runs.

The grade, the compact and the low-power derivatives and the low-power B
stepping keep their layouts; the grade and the low-power derivative set the
spare growth of 1.065 with which they were laid out.

The run
-------

A fresh clone of 428680a was made beside the locked limits, with an empty
build folder under ``/var/cache``, and this was run in it::

    make -k -j2 signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

It started at 15:28:48 UTC on 2026-12-27 and make exited with 0 at 17:35:06,
after 2 hours 6 minutes 18 seconds. No level was restarted or run again by
hand. ``scripts/resource_monitor.py`` sampled the run's process tree. Other
jobs ran on the machine in another checkout, on two threads each: A's DRC
draws with seeds 2 and 3 side by side until 15:45, and B's one after the
other from 15:30 to about 16:30.

Every level rebuilt its layout to its released digest, and each respin's
base was checked before its changes. Every project check before each
sign-off passed, and each level gave SIGNOFF PASS at ``--release``, with
version 1.6d of the command and an empty ``not_run`` list in each
``report.json``:

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuilt DEF
     - Rebuild
     - Checks before sign-off
     - Sign-off (lock held)
     - Verdict
   * - ``bodkin_dec``
     - digest of run a10
     - 15:28 to 15:31, 3 min
     - 3 min
     - 15:34:32 to 15:55:30, 21 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-lp``
     - digest of run lp
     - 15:28 to 15:31, 3 min
     - 3 min
     - 15:55:30 to 16:15:39, 20 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-b``
     - digest of run b4, base checked as a10
     - 15:55 to 15:57, 2 min
     - 12 min
     - 16:15:39 to 16:36:26, 21 min
     - SIGNOFF PASS, 30 passed
   * - ``bodkin_dec-lp-b``
     - digest of run lpb1, base checked as lp
     - 16:15 to 16:18, 3 min
     - 13 min
     - 16:36:26 to 16:58:24, 22 min
     - SIGNOFF PASS, 30 passed
   * - ``bodkin_dec-compact``
     - digest of run c6
     - 16:36 to 16:38, 2 min
     - 3 min
     - 16:58:24 to 17:16:04, 18 min
     - SIGNOFF PASS, 29 passed
   * - ``bodkin_dec-1ghz``
     - digest of run grade
     - 16:58 to 17:01, 3 min
     - 3 min
     - 17:16:04 to 17:35:06, 19 min
     - SIGNOFF PASS, 29 passed

The sign-offs held the lock one after another for 2 hours 0 minutes of the
run. They took 18 to 22 minutes each, against 26 to 32 minutes in release
1.6; the cause was not looked into. Each record check passed 17 of 17::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bodkin_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 217 s
    SIGNOFF PASS bodkin_dec-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-lp-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bodkin_dec-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/release-1.7-stamps.log`` holds the run's stamp, disk check, digest and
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
     - +107.3
     - +10.6
     - 105.26
     - 51,540
   * - ``bodkin_dec-b``
     - +107.5
     - +10.6
     - 105.25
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

Sign-off's RTL match left 593 of 38,279 compare points to random cycles on
A, 592 on the grade, and 20 to 31 on the others.

Disk, memory and time
---------------------

A GB is 10^9 bytes. ``scripts/run_resources.py`` turned the samples
(``runs/release-1.7-samples.jsonl.gz``) and the stamps into
``runs/release-1.7-resources.txt``:

- The build folder's peak was 39.8 GB, as in release 1.6, and each level's
  share is within 0.1 GB of release 1.6's. The largest rise between two disk
  samples was 2.5 GB (1.6: 2.3 GB), inside the 7 GB margin of the disk check,
  which passed with 100.9 GB free.
- The summed resident memory of the run's processes peaked at 25.5 GB, during
  the grade's sign-off. The machine's memory in use peaked at 32.3 GB at
  15:38, 26.8 GB above the start, while the DRC draws of the other checkout
  ran beside A's sign-off, so that figure is not the run's alone.

CI
--

CI (``.ci/run``) in a fresh clone with an empty home folder, after the run:

- on commit 00d615d: 54 passed, 1 failed, in 655 s. The layout XOR test's
  fixture stretched the first M3 wire of A's GDS, and on run a10's layout
  that wire's stretch runs into another wire of its net and adds no drawn
  metal, so the XOR rightly saw no change where the test expected one;
- on commit 80df420, whose fixture takes the first wire whose stretch adds
  metal: 55 passed, 0 failed, in 661 s. Later commits change only the README
  and this record.

What was not run
----------------

- The DRC draws with seeds 2 and 3 ran on runs a10 and b4 before this
  release, in the working checkout, on the same layouts by digest, and
  passed (runs/, A stepping spare share). For the other levels the earlier
  draws stand.
- Memory was sampled every 5 s and disk every 60 s.
