Model flag and overflow rates
=============================

The reference model decoded random patch-rounds of the distance-11 code at
every allowed ``ELIM_ROWS`` to show how often a decode comes out flagged and
why. It ran first with the fixed lane cap of the first plan and then with the
shared cycle budget that replaced it. You can repeat the second run, which
takes about 20 seconds on four processes::

    python3 model/rates.py --samples 40000 --seed 1 --jobs 4

Each error-rate point draws 40,000 patch-rounds with a fixed seed, and both
runs drew the same patch-rounds. An erased qubit carries a uniformly random
Pauli, and every other qubit has a Pauli fault at the stated rate. Syndromes
are taken as exact, so measurement errors are not modelled. Growth and peeling
depend on ``ELIM_ROWS`` only through ``GROW_CAP``, so each patch-round is
decoded once and then judged against every setting.

Rates in the tables are percent of patch-rounds. The reason columns and array
used are at the workload rates (2% erasure, 0.3% Pauli). The last three
columns give the flagged rate at the heavier rates in their headings (erasure
/ Pauli).

First run, fixed lane cap
-------------------------

``GROW_CAP`` was ``min(220 - 3N - ceil(N/6), 2N + 1)``, a cap on each lane
alone, with the full array time held in reserve.

==  ========  =======  ========  =================  ==========  =========  =========  =========
N   GROW_CAP  Flagged  Lane cap  Lane inconsistent  Array used  4% / 0.3%  2% / 1.0%  6% / 0.6%
==  ========  =======  ========  =================  ==========  =========  =========  =========
32  65        38.95    38.78     0.16               30.75       73.56      57.45      92.80
33  67        33.59    33.42     0.16               35.86       69.48      52.07      91.29
34  69        32.71    32.53     0.17               36.66       68.20      50.95      90.68
35  71        25.64    25.45     0.18               40.35       62.90      44.07      88.58
36  73        24.75    24.55     0.19               41.23       61.80      43.06      87.92
37  75        22.87    22.66     0.20               42.71       59.16      40.66      86.44
38  77        21.84    21.64     0.20               43.63       57.75      39.38      85.50
39  79        20.00    19.78     0.21               45.38       55.18      36.97      83.96
40  81        19.33    19.11     0.22               46.03       54.04      36.00      83.12
41  83        17.41    17.17     0.23               47.92       51.27      33.14      81.30
42  85        16.47    16.22     0.24               48.82       49.85      31.71      80.25
43  83        17.41    17.17     0.23               47.92       51.27      33.14      81.30
44  80        19.62    19.39     0.21               45.74       54.56      36.49      83.50
45  77        21.84    21.64     0.20               43.63       57.75      39.38      85.50
46  74        23.71    23.52     0.19               41.96       60.33      41.73      87.11
47  71        25.64    25.45     0.18               40.35       62.90      44.07      88.58
48  68        32.94    32.76     0.17               36.46       68.54      51.21      90.83
49  64        39.28    39.12     0.16               30.42       73.97      57.82      92.97
50  61        44.06    43.94     0.12               27.13       77.66      62.67      94.24
51  58        46.73    46.63     0.10               24.51       79.82      65.12      95.13
52  55        51.80    51.71     0.09               19.58       83.37      69.76      96.28
==  ========  =======  ========  =================  ==========  =========  =========  =========

The cap dominated the flagged rate. These lines are from the run::

    Row or column overflow, patch-rounds over all settings
    2% / 0.3%: 0
    6% / 0.6%: 0

    One bulk fault takes 44 lane cycles, two far-apart bulk faults in one basis 70.

    Longest lane of a patch-round, cycles at the percentile
    rates | 50% | 90% | 99% | max
    2% / 0.3% | 56 | 94 | 133 | 261

Cause
-----

The longest lane of about half the workload's patch-rounds needed more than
the 55 cycles of the smallest cap, and two separated faults in one basis need
70. Meanwhile the array time that the cap held in reserve went largely unused.
The workload's decodes left a median of 2 columns for the array, 19 at the
99th percentile and 44 at most, where the reserve at 48 rows was sized for 48.
The later lane's cycles plus two for every column (``L + 2C``, the part of the
latency that depends on the decode) stay at 161 or fewer for 99% of the same
patch-rounds, against the 164 that the 48-row setting allows in total.

Change
------

The specification now gives the lanes and the array one budget,
``GROW_CAP = 220 - N - ceil(N/6)`` (164 at 48 rows, 182 at 32 and 159 at 52).
The load into the array takes a fixed ``N + 2`` cycles and is left out of the
budget. A lane still stops and flags overflow when its own count passes
``GROW_CAP``. After the row and column limits, a decode whose ``L + 2C``
passes ``GROW_CAP`` is flagged as overflow before the array starts, so
``fallback_used`` is 0. The pacing interval is ``224 - ceil(N/6)`` (216 at 48
rows). The model judges the reasons in this order: lane cap, lane
inconsistent, row overflow, column overflow, cycle budget, then the array. An
intermediate rule, ``L + 3C`` within ``220 - ceil(N/6)``, was replaced because
the array shifts every column through its whole width, so the load takes
``N + 2`` cycles whatever the column count.

Second run, shared budget
-------------------------

Row overflow is left out of the table because it did not occur at the
workload rates.

==  ========  =======  ========  =================  ===============  ============  ==========  =========  =========  =========
N   GROW_CAP  Flagged  Lane cap  Lane inconsistent  Column overflow  Cycle budget  Array used  4% / 0.3%  2% / 1.0%  6% / 0.6%
==  ========  =======  ========  =================  ===============  ============  ==========  =========  =========  =========
32  182       0.68     0.03      0.30               0.05             0.27          63.84       6.40       3.06       26.79
33  181       0.70     0.03      0.30               0.04             0.31          63.81       6.55       3.14       27.25
34  180       0.72     0.03      0.30               0.03             0.33          63.80       6.72       3.21       27.75
35  179       0.73     0.04      0.30               0.02             0.35          63.79       6.87       3.29       28.25
36  178       0.76     0.04      0.30               0.02             0.37          63.76       7.09       3.36       28.70
37  176       0.80     0.04      0.30               0.01             0.42          63.72       7.48       3.49       29.75
38  175       0.83     0.04      0.30               0.00             0.47          63.68       7.67       3.60       30.22
39  174       0.86     0.05      0.30               0.00             0.48          63.66       7.91       3.68       30.78
40  173       0.88     0.06      0.30               0.00             0.50          63.64       8.12       3.79       31.32
41  172       0.90     0.06      0.30               0.00             0.52          63.61       8.38       3.87       31.92
42  171       0.93     0.07      0.30               0.00             0.53          63.59       8.59       3.96       32.47
43  169       0.99     0.09      0.30               0.00             0.58          63.53       9.08       4.17       33.59
44  168       1.03     0.09      0.30               0.00             0.62          63.48       9.32       4.28       34.11
45  167       1.04     0.10      0.30               0.00             0.63          63.47       9.58       4.38       34.69
46  166       1.09     0.10      0.30               0.00             0.67          63.43       9.86       4.49       35.25
47  165       1.12     0.10      0.30               0.00             0.69          63.40       10.12      4.61       35.85
48  164       1.16     0.11      0.30               0.00             0.73          63.35       10.38      4.73       36.49
49  162       1.24     0.13      0.30               0.00             0.79          63.28       10.99      5.00       37.69
50  161       1.28     0.14      0.30               0.00             0.83          63.23       11.30      5.15       38.27
51  160       1.33     0.15      0.30               0.00             0.86          63.18       11.60      5.28       38.89
52  159       1.39     0.16      0.29               0.00             0.91          63.13       11.90      5.45       39.44
==  ========  =======  ========  =================  ===============  ============  ==========  =========  =========  =========

The flagged rate grows from 0.68% at 32 rows to 1.39% at 52, because
``GROW_CAP`` loses at least a cycle for every row that the array gains. At 48
rows, 464 of the 40,000 workload patch-rounds are flagged (1.16%). The cycle budget flags
292 of them (0.73%), a lane inconsistency 119 (0.30%), the lane cap 44 (0.11%)
and an inconsistent array 9 (0.02%). The lane inconsistencies come from
faulted qubits that touch no lit check and that growth does not reach, such as
the middle qubit of a chain of three faults. The fixed cap used to hide them.
Column overflow appears at 37 rows and fewer. Row overflow occurs only at the
heavier rates and at 43 rows and fewer. These lines are from the run::

    Row or column overflow, patch-rounds over all settings
    2% / 0.3%: 79
    4% / 0.3%: 1773
    2% / 1.0%: 391
    6% / 0.6%: 11485

    L + 2C of a patch-round, cycles at the percentile
    rates | 50% | 90% | 99% | max
    2% / 0.3% | 61 | 108 | 161 | 315
    4% / 0.3% | 97 | 164 | 232 | 404
    2% / 1.0% | 75 | 134 | 196 | 349
    6% / 0.6% | 142 | 225 | 302 | 472

    Columns left to the array at the percentile
    rates | 50% | 90% | 99% | max
    2% / 0.3% | 2 | 8 | 19 | 44
    6% / 0.6% | 12 | 30 | 50 | 96

Before and after at 48 rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Before" is the first run with the fixed cap of 68 cycles, and "after" the
second run with ``GROW_CAP`` at 164.

=========  ===============  ==============  ==========  ==========  ============  ===========  ==========
Rates      Flagged, before  Flagged, after  Lane cap,   Lane cap,   Cycle budget  Array used,  Array used,
                                            before      after                     before       after
=========  ===============  ==============  ==========  ==========  ============  ===========  ==========
2% / 0.3%  32.94            1.16            32.76       0.11        0.73          36.46        63.35
4% / 0.3%  68.54            10.38           68.43       2.06        7.67          22.23        76.49
2% / 1.0%  51.21            4.73            50.77       0.56        2.75          31.23        72.86
6% / 0.6%  90.83            36.49           90.75       11.87       23.17         7.35         60.01
=========  ===============  ==============  ==========  ==========  ============  ===========  ==========

The cycle budget is the main reason at every rate, and it is tight at the
heavier rates, where more erasures leave more columns. At 4% / 0.3%
the 90th percentile of ``L + 2C`` already sits at the 164 cycles of the 48-row
setting, and at 6% / 0.6% the median decode needs 142 of them.

Setting used by the block
-------------------------

The first synthesis chose 32 rows, the setting nearest 50,000 cells (runs/,
ELIM_ROWS choice). The test cases are generated for it
(``python3 model/gen_cases.py --elim-rows 32``).

==================  ===============
Item                Value
==================  ===============
``ELIM_ROWS``       32
``GROW_CAP``        182
Pacing interval     218 cycles
Flagged, workload   0.68%
Array used          63.84%
==================  ===============

Not checked
-----------

The rates rest on the model alone. The RTL has not yet been compared with it,
and the logical error rate of unflagged corrections was not measured. The
first run used the model as it stood before the change, and you need that
version to repeat it. ``L`` is the lane's cycle count, not the later of the
count and the 35 cycles of the weight fetch. That never changes an outcome,
because ``35 + 2N`` stays within ``GROW_CAP`` at every allowed setting.
