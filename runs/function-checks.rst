Function checks
===============

The sign-off command's function group (``signoff run signoff/bodkin_dec.toml
--only lock,design,bench,coverage,mutants``) was run three times as the
testbench came in. The runs took 1 to 5 minutes.

First run
---------

Lock, design, bench (11 runs) and coverage passed. Mutants stopped before any
mutant, because with no mutant on, three runs failed on the RTL as the
command's own reading of it gives::

    error run: with no mutant on, run test=array of bodkin_tb does not pass on
    the RTL as Yosys reads it: ... expected flag 0 correction
    0000000000480000..., seen flag 0 correction 00000000000...800000000000

The failing runs all depended on the weight table of ``PATCH_CFG``. The write
``patch_table[3 * access_addr[3:0] +: 3] <= ...`` becomes a shift by a
negated product in that reading, which lands the three bits at the wrong
place in the command's simulation, while Verilator, the simulator and the
synthesized netlist place them right. The same read of the RTL, mapped to
gates, passed every run. The RTL now writes ``PATCH_CFG`` in a loop over the
patches, with constant part-selects, which all readers take alike.

Second run
----------

Everything ran. Mutants caught 25 of 30 drawn over all modules (85% needed)
and 17 of 20 in control logic. The survivors were in the lanes' index trees
at their last groups, array row 11 of the pivot search, the in-flight count of
weight table 6, the correction-window read arbitration, the peel's
more-than-one test, and the discard state of ingest under a core reset.

Third run
---------

A twelfth run (dense traffic on two code placements that reach the last groups
of the index trees, rows past 11 and correction reads while the output
streams) and sharper configuration, malformed and register cases were added.
The command then passed all five checks. Its report gives, in summary::

    PASS  lock
    PASS  design
    PASS  bench        12 runs
    PASS  coverage     lines 99.3%, branches 98.8%
    PASS  mutants      30 of 30 over all modules, 20 of 20 in control logic
    figures: bench_cycles_per_basis=109 bench_max_latency_cycles=232

Each of the eight earlier survivors was checked against the final bench by
building its mutated netlist again, and each fails at least one run. Five of
them rest on the dense run alone.

After the register port's review fixes (commit 3122735), run function3 gave
coverage of 99.34% of lines and 98.83% of branches, and sign-off run a7
caught 30 of 30 and 20 of 20 mutants.

Not checked
-----------

Gate-level simulation, equivalence by the command and every layout check were
not part of these runs.
