Clock tree trial
================

Run r32cts took the placed database of r32a through the flow's own clock-tree
step, with timing repair after the tree from the project's post-tree hook and
a hold margin of 15 ps. It was run to see what the stock tree gives before
the designed tree is built. It took 26 s on 6 threads.

Results
-------

From the tree step's log::

    [INFO CTS-0010]  Clock net "clk" has 11881 sinks.
    [INFO CTS-0018]     Created 696 clock buffers.
    [INFO CTS-0901]  Latency 305.2 - 414.1 ps, skew 108.9 ps, largest slew at a register 74.7 ps
    [INFO CTS-0901]  Latency 136.3 - 138.0 ps, skew 1.7 ps, largest slew at a register 25.1 ps
    [INFO RSZ-0046] Found 6077 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9018 hold buffers.

Setup slack after the tree was +192 ps with no violation. Most hold
violations end on scan inputs (for example
``u_elim.g_row[30].u_row.coefficients[31]/SI``): a chain link from one flop's
output to the next flop's scan input is a few microns of wire, and the 109 ps
of skew on ``clk`` exceeds it. The rest end on the macros' inputs, whose hold
time is 50 ps.

Decision
--------

The stock tree is not kept. The designed tree of the next step must bring the
skew well under the 109 ps seen here, set the clock wire RC for the layer that
carries the tree, and hang the macros' clock pins about 50 ps ahead of the
flops that drive them, as the floorplan plan says, so that the hold buffers
fall from 9,018 to a count the channels can hold.

Not checked
-----------

No routing, extraction or sign-off ran on this database. The hold count is
the repair's estimate with placement parasitics.
