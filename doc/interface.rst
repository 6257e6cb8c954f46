BODKIN-DEC interface
====================

This document gives everything that you can see at the ports and registers of
``bodkin_dec``, with the outcome wherever two requests meet on one address or
resource. The decode function itself is in the BODKIN-DEC specification.
``N`` stands for ``ELIM_ROWS``, and a cycle is a ``clk`` cycle unless stated.

Ports
-----

Every data port is synchronous to ``clk``, except the register port, which is
synchronous to ``reg_clk``. A valid/ready transfer happens at a rising edge
where both are high. Until a beat is accepted, the source may change or
withdraw it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 900 MHz (1.000 ns in the 1 GHz speed grade)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous to ``clk``
   * - ``reg_clk``
     - in
     - 1
     - south
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - register-port reset, active low, asynchronous to ``reg_clk``
   * - ``rd_valid``
     - in
     - 1
     - west
     - readout beat valid
   * - ``rd_ready``
     - out
     - 1
     - west
     - beat accepted; also paces the last beat of a frame
   * - ``rd_data``
     - in
     - 128
     - west
     - beat payload
   * - ``rd_patch``
     - in
     - 4
     - west
     - patch of the frame, read on its first beat
   * - ``rd_last``
     - in
     - 1
     - west
     - marks the fifth beat of a frame
   * - ``pf_valid``
     - out
     - 1
     - east
     - correction beat valid
   * - ``pf_ready``
     - in
     - 1
     - east
     - frame tracker accepts the beat
   * - ``pf_data``
     - out
     - 64
     - east
     - 64 bits of a correction
   * - ``pf_patch``
     - out
     - 4
     - east
     - patch of the correction
   * - ``pf_basis``
     - out
     - 1
     - east
     - 0 for X, 1 for Z
   * - ``pf_last``
     - out
     - 1
     - east
     - marks the fourth beat of a basis
   * - ``pf_flag``
     - out
     - 1
     - east
     - the decode is uncorrectable, constant over the basis
   * - ``reg_req``
     - in
     - 1
     - south
     - four-phase request
   * - ``reg_ack``
     - out
     - 1
     - south
     - four-phase acknowledge
   * - ``reg_write``
     - in
     - 1
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. Scan is
stitched after placement (see the specification).

At its faster ``clk`` the 1 GHz speed grade behaves at every port as the A
stepping does, cycle for cycle. It reads ``ID`` as the A stepping does, and
the rest of this document applies to it unchanged.

Readout input
-------------

A frame carries one patch-round in five beats, in this order:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``rd_data[63:0]``
     - ``rd_data[127:64]``
   * - 0
     - X syndrome, checks 0 to 63
     - Z syndrome, checks 0 to 63
   * - 1
     - atom loss, sites 0 to 63
     - atom loss, sites 64 to 127
   * - 2
     - atom loss, sites 128 to 191
     - atom loss, sites 192 to 255
   * - 3
     - leakage, sites 0 to 63
     - leakage, sites 64 to 127
   * - 4
     - leakage, sites 128 to 191
     - leakage, sites 192 to 255

``rd_last`` is high on beat 4 only. The erasure map is loss OR leakage, site by
site, and a site is the qubit of the same index in both bases. ``rd_patch`` is
taken from beat 0 and ignored on the other beats.

A malformed frame is dropped and sets ``STATUS.FRAME_ERR``. ``FRAME_ERR`` is
set, and the frame leaves flight, when the beat that makes it malformed is
accepted (``rd_last`` on beat 0 to 3, or beat 4 without it), not at the end of
a discard:

- ``rd_last`` on beat 0 to 3: the frame ends there, and the next beat starts a
  new frame.
- Beat 4 without ``rd_last``: every beat up to and including the next one with
  ``rd_last`` is discarded, and the beat after that starts a new frame.

A dropped frame uses no round slot and leaves no other trace.

``rd_ready`` depends only on the block's state, never on ``rd_valid`` or the
payload. While the block is out of reset and ``CTRL.ENABLE`` is 1, beats 0 to 3
and discarded beats are accepted at once. Beat 4 is accepted only when both
hold:

- at least ``224 - ceil(N/6)`` cycles (218 at 32 rows, the chosen setting) have passed since the
  last accepted beat 4, counted from the cycle of that transfer;
- the correction slot {round slot, patch} of this frame is free, that is the Z
  basis of the patch-round that used it before has transferred its ``pf_last``
  at least four cycles earlier.

Each patch has a two-bit round counter, which selects its slot and advances
when a beat 4 is accepted. Both counters and slots start at zero after reset,
and the first beat 4 after a reset is not paced.

Frame-tracker output
--------------------

Patch-rounds come out in the order in which their beat 4 was accepted. Each
sends the X basis and then the Z basis, four beats each:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``pf_data``
     - ``pf_last``
   * - 0
     - correction bits 63:0
     - 0
   * - 1
     - correction bits 127:64
     - 0
   * - 2
     - correction bits 191:128
     - 0
   * - 3
     - correction bits 255:192
     - 1

``pf_patch``, ``pf_basis`` and ``pf_flag`` are constant over a basis, and
``pf_flag`` is the same on both bases of a patch-round. A flagged basis carries
an all-zero correction. Once ``pf_valid`` is high, it and every ``pf_`` output
hold until the transfer, except through a core reset. While ``pf_ready`` is
high, the four beats of a basis leave in consecutive cycles.

The decode function, the flag conditions and the latency budget are in the
specification. With ``pf_ready`` held high, the first beat of each basis leaves
at most 240 cycles after beat 4 of its frame was accepted.

Register port
-------------

The port is a four-phase handshake at ``reg_clk``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is high. For a write it
   is zero.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host raises the next request only after
   it sees ``reg_ack`` low.

An access takes about six ``reg_clk`` cycles, more while a decode keeps a
macro busy, up to about ``GROW_CAP`` ``clk`` cycles (182 at 32 rows) behind a
column phase of growth. Every address is acknowledged. An unmapped address reads as zero,
and a write to it or to a read-only register has no effect.

Registers
~~~~~~~~~

Addresses are 32-bit word addresses. Reset values apply at a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0xB0DC0A01 (A), 0xB0DC0B01 (B)
     - block identity: bits 31:16 the block code 0xB0DC, bits 15:8 the
       stepping (0x0A for A, 0x0B for B), bits 7:0 the revision, 0x01
   * - 0x0001
     - ``PARAM``
     - RO
     - see text
     - bits 7:0 ``ELIM_ROWS``, bits 15:8 the cycle budget ``GROW_CAP``
       (``220 - N - ceil(N/6)``), bits 31:16 the pacing interval
       (``224 - ceil(N/6)``)
   * - 0x0002
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE`` (accept frames), bits 7:4 ``CHEAP_WEIGHT``
   * - 0x0003
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``FRAME_ERR``, bit 1 ``REFUSED``, bit 2 ``FALLBACK_FLAGGED``
       (B stepping, reads 0 in the A stepping), bit 8 ``BUSY`` (read-only: a
       patch-round is in flight)
   * - 0x0004
     - ``DECODES``
     - RO
     - 0
     - patch-rounds delivered, counted at the Z basis ``pf_last``, wraps
   * - 0x0005
     - ``FALLBACKS``
     - RO
     - 0
     - delivered patch-rounds whose decode used the array
   * - 0x0006
     - ``FLAGGED``
     - RO
     - 0
     - delivered patch-rounds that were flagged
   * - 0x0010 + p
     - ``PATCH_CFG[p]``
     - RW
     - 0
     - bit 0 configuration, bits 6:4 weight table, for patch ``p`` (0 to 15)

Unused bits read as zero.

``ID`` tells the steppings apart. Software reads it once after reset and takes
bits 15:8: 0x0A is the A stepping, whose ``STATUS`` bit 2 always reads 0, and
0x0B is the B stepping, which has ``FALLBACK_FLAGGED`` and the shorter
fallback latency of the specification's B stepping. The two values differ in
bit 8 alone, so that the B stepping sets it with a few spare gates on A's
layout. A later stepping takes the next code in bits 15:8, and the block code
and revision do not change with the stepping.

In the B stepping, ``STATUS.FALLBACK_FLAGGED`` is set when a patch-round is
delivered that was flagged after its decode used the array. It is set at the
Z basis ``pf_last`` at which ``FALLBACKS`` and ``FLAGGED`` both count that
patch-round, so a flagged patch-round that did not use the array, or an
unflagged one that did, leaves it unchanged. Like bits 0 and 1, it stays set
until you write 1 to it.

Macro windows
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Window
     - Address
     - Access
     - Word and piece
   * - Row-form matrix
     - 0x1000 + cfg * 0x400 + basis * 0x200 + check * 8 + piece
     - RW
     - piece k is bits 32k+31:32k of ``row(check)``
   * - Column-form matrix
     - 0x2000 + cfg * 0x400 + basis * 0x200 + qubit * 2 + piece
     - RW
     - piece k is bits 32k+31:32k of ``col(qubit)``
   * - Weights
     - 0x3000 + basis * 0x100 + table * 0x20 + word
     - RW
     - the whole 32-bit word
   * - Corrections
     - 0x4000 + basis * 0x200 + slot * 0x80 + patch * 8 + piece
     - RO
     - piece k is bits 32k+31:32k of the stored correction

A matrix write is staged. Each form has a full-width staging register, which
holds pieces of one word (configuration, basis and check, or configuration,
basis and qubit). The last piece (7 for row form, 1 for column form) writes the
whole staging register to its word and then clears it. To write a word, you
write the pieces that hold a one, in any order, and then the last piece, even
when it is zero. A read returns the macro's word, never the staging register.

A piece for another word clears the staging register before it is stored, so a
word is written only from pieces addressed to it since the register was last
cleared. A refused matrix write clears the staging register of its form, and a
core reset clears both. After a refusal or either reset, write the whole word
again. After a register-port reset, include the pieces that are zero, because
pieces that the core took before the reset can still be staged.

Where requests meet
~~~~~~~~~~~~~~~~~~~

A patch-round is in flight from the acceptance of its beat 0 until the array
has read its last column, ``L + C + 2`` cycles after beat 4 (``L`` when the
array runs no pass), with ``L`` and ``C`` as in the specification's Latency
section. It uses the configuration and weight
table that ``PATCH_CFG`` held when beat 0 was accepted.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Matrix write to a configuration that a patch-round in flight uses
     - Refused: the staging register of its form is cleared, the macro is
       not written, ``STATUS.REFUSED`` is set, and the write is acknowledged
       as usual
   * - Weight write to a table that a patch-round in flight uses (either
       basis)
     - Refused in the same way, with no staging register involved
   * - Matrix or weight write checked in the cycle in which a beat 0 that
       uses its configuration or table is accepted, or in the next cycle
     - Refused or performed, as the order is free. A performed write lands
       before the lanes of that patch-round read the macro
   * - Matrix or weight write to an idle configuration or table
     - Performed in the first cycle that the decode does not use the macro,
       unless a register-port reset withdraws it first (see Resets)
   * - Matrix, weight or correction read while a decode uses the macro
     - Waits for a free cycle and returns the word. The decode is never
       delayed. A register-port reset ends the wait, and the read is dropped
   * - Correction read of an entry that assembly writes at the same time
     - Returns the old or the new word; the order is free
   * - ``PATCH_CFG`` write while the patch has rounds in flight
     - Performed. Rounds in flight keep their latched values, and frames
       whose beat 0 is accepted after the acknowledge use the new ones
   * - ``PATCH_CFG`` write performed in the cycle in which a beat 0 of that
       patch is accepted
     - The frame takes the old or the new value, as the order is free
   * - ``CTRL.CHEAP_WEIGHT`` write while decodes run
     - A lane reads the value when it starts. A lane that starts in the cycle
       of the write may use either value
   * - ``CTRL.ENABLE`` cleared mid-frame
     - ``rd_ready`` falls at once. Accepted beats stay, and the frame
       completes once the bit is set again. Decodes in flight complete
   * - ``STATUS`` write of 1 to ``FRAME_ERR``, ``REFUSED`` or
       ``FALLBACK_FLAGGED`` in the cycle that its event sets it
     - The bit stays set
   * - Output stalled with four rounds of a patch in flight
     - Beat 4 of the next round of that patch waits until the slot is free;
       nothing is overwritten or lost
   * - Frame for a slot whose correction is undelivered
     - Beats 0 to 3 are accepted; beat 4 waits as above
   * - An inconsistent decode or an overflow
     - Both bases of the patch-round come out flagged, in order

Resets
------

Each reset input is synchronized by two flops in its own domain. Every flop
has a synchronous reset, so a reset acts while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two synchronizer stages, one cycle of internal reset, one cycle for a
       late synchronizer resolution
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the same for the front end. An access can wait for a macro (see
       Register port), but the core drops a withdrawn access within 4
       ``clk`` cycles of the request falling, well within one ``reg_clk``
       cycle

A core reset (``rst_n`` alone):

- ``rd_ready`` and ``pf_valid`` are forced low by the synchronized reset, so
  the ports close in the cycle in which the logic behind them enters reset. A
  beat accepted in the two cycles after ``rst_n`` falls, three with a late
  synchronizer resolution, is lost with the rest of the state.
- Every core register returns to its reset value: frames and decodes in
  flight, slot and round counters, pacing, counters, ``CTRL``, ``STATUS`` and
  ``PATCH_CFG``. Macro contents are kept, but undelivered corrections are
  never sent.
- A register request that reaches the core during reset is held
  unacknowledged and performed after the reset. An access that the core has
  already acknowledged keeps its acknowledge and read data until the request
  falls, because the core's acknowledge and read-data flops are cleared only
  while the synchronized request is low.
- The first beat can be accepted once ``CTRL.ENABLE`` is written again.

A register-port reset (``reg_rst_n`` alone):

- ``reg_ack`` and ``reg_rdata`` are forced low by the synchronized reset, and
  the request to the core is withdrawn.
- The core performs an access only while the request stays high. When it sees
  the request low before the access is complete, it drops the access for
  good. It releases any macro request that it holds and never acknowledges
  the access. A write that has already reached its register or macro stays,
  and one that has not does not take effect. Which of the two applies to an
  access in flight is free. Write the value again after the reset, and for a
  matrix write the whole word, as described under Macro windows.
- A request that is high when the reset ends is passed to the core once the
  core's acknowledge of any earlier access has fallen, and the core takes it
  as a new access. Decoding is not disturbed, and the core registers keep
  their values, ``STATUS`` with ``FALLBACK_FLAGGED`` included.

Both resets together do both of the above.

At power-up, keep ``rst_n`` low until ``reg_rst_n`` has been low for its 4
``reg_clk`` cycles. Until its own reset has acted, the front end's request
flop holds an arbitrary value, and a core already out of reset takes a high
value as a register access, which can write ``CTRL``. The gate-level reset
simulation shows the unknown request reaching ``rd_ready`` when the core
leaves reset first.

Low-power derivative
--------------------

The low-power derivative (``bodkin_dec-lp``) gates each macro's clock by that
macro's access and changes nothing that you can see at the ports or
registers. Its ports, their timing against ``clk`` and ``reg_clk``, the
register map, ``ID`` (0xB0DC0A01), the resets and scan are the A stepping's,
and everything in this document applies to it as written. A macro whose access
is low keeps its memory and its output, so every output matches A's cycle for
cycle. The testbench's twelve runs pass on it with A's figures, and a checker
bound to the macro wrappers finds each macro clock pulse in exactly the cycles
that access the macro. Only its power differs (the specification, The
low-power derivative).

B stepping of the low-power derivative
--------------------------------------

The B stepping of the low-power derivative (``bodkin_dec-lp-b``) behaves as
the B stepping at every port and register, cycle for cycle. Everything in this
document that holds for the B stepping holds for it: ``ID`` reads 0xB0DC0B01,
``STATUS.FALLBACK_FLAGGED`` is set and cleared as above, and the stop term
gives B's shorter latency. Its macro clocks are gated as the low-power
derivative's, which you cannot see at the ports or registers. The testbench's
twelve runs pass on its RTL with B's figures (190 cycles of latency on the
workload, 229 at most), and the macro clock checker passes in every cycle of
them. Software tells the levels apart by ``ID`` alone:

.. list-table::
   :header-rows: 1

   * - Level
     - ``ID``
   * - ``bodkin_dec``, ``bodkin_dec-1ghz``, ``bodkin_dec-compact``,
       ``bodkin_dec-lp``
     - 0xB0DC0A01
   * - ``bodkin_dec-b``, ``bodkin_dec-lp-b``
     - 0xB0DC0B01

Integration notes
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Note
   * - Pins
     - ``rd_`` on the west edge at mid-height, ``pf_`` on the east edge at
       mid-height, in bus-bit order. Clocks, resets, ``reg_`` and ``scan_`` in a
       window at the middle of the south edge.
   * - Routing
     - The block uses M1 to M7 for signals. One M7 track in every three,
       across the whole block, is kept free for the top level's imaging-data
       spine.
   * - Supply
     - ``VDD`` and ``VSS`` on the block's M8 and M9 mesh, which is its supply
       pin.
   * - Macro power
     - 3.0 mW for each 64x256 or 256x64 macro (10 in the block) and 1.2 mW for
       each other macro (8), as stated for IR-drop analysis.
   * - Clocks
     - ``clk`` reaches flops and macros through the block's own tree. The
       macros' clock pins are about 50 ps ahead of the flops that drive them.
   * - B stepping
     - Hook nets in the A netlist: ``unpivoted_syndrome_zero`` and
       ``step_enable`` in the array, ``fallback_used`` at the output stage,
       ``status_reserved_bit`` for ``STATUS`` bit 2. The B respin changes
       metal only.
   * - Spares
     - The spare-cell map is delivered with the A database.
