# The compact derivative's outline, its own target and a departure from the A stepping's 46% start.
# The core is the largest 3:2 rectangle in whole sites (0.054 um) and rows (0.270 um) whose die,
# 2.16 um wider on every side as in the A stepping, stays within the 42,000 um2 goal: 4,545 sites
# by 606 rows, 245.43 x 163.62 um, in a die of 249.75 x 167.94 um (41,943.0 um2). A 3:2 core of
# 607 rows would need a die of about 42,070 um2.
export DIE_AREA = 0 0 249.750 167.940
export CORE_AREA = 2.160 2.160 247.590 165.780
