Test
====

Iserlohn-ROB has two kinds of production test. A March C- memory test runs
over all 36 register file macros at once at the core clock, started and read
through the register port. Full scan covers every flop of the unit in 98
chains that are shifted at 100 MHz. This manual gives what the test team needs
for both. The ports, registers and resets are specified in the interface
specification, and the unit's placement and clocks in the integration notes.

Memory test
-----------

Macros
~~~~~~

The unit holds 34 macros of 128 words by 64 bits and 2 macros of 64 words by
64 bits, all with one read and one write port.

==============  ======  ======================  =================================
Partition       Macros  Type                    Use
==============  ======  ======================  =================================
each slice      8       ``fakeregfile_128x64``  descriptor banks 0 to 7
release         2       ``fakeregfile_128x64``  staging buffer, low and high half
release         2       ``fakeregfile_64x64``   counter macros 0 and 1
==============  ======  ======================  =================================

The march
~~~~~~~~~

The march controller (``u_mbist`` in the top) runs March C- over addresses 0
to 127 of every macro in parallel, in six elements.

=======  =========  ===============  ==========  ============  ==============
Element  Order      Operations       Write data  Read expects  Cycles
=======  =========  ===============  ==========  ============  ==============
0        up         w0               0           -             128
1        up         r0, w1           1           0             256
2        up         r1, w0           0           1             256
3        down       r0, w1           1           0             256
4        down       r1, w0           0           1             256
5        up         r0               -           0             128
=======  =========  ===============  ==========  ============  ==============

Up runs from address 0 to 127 and down from 127 to 0. The data backgrounds
are solid: a write stores all zeros or all ones in the 64 bits of a word, and
a read passes only if every bit equals the expected value. One operation is
made in each cycle. The read of an address and the write that follows it go in
consecutive cycles, because a macro word must not be read and written at one
edge.

A 128-word macro takes 1,280 operations (640 reads and 640 writes). A
64-word macro takes part only at addresses 0 to 63, where it receives the same
sequence, 640 operations in all. Its collar drops the enables and the compare
at addresses 64 to 127, so it sits idle for half of each element. Every macro
runs in the same 1,280 march cycles.

The controller spends one cycle at the starting write, one in setup and 8
draining the last reads through the collars, so a march takes 1,290 core
cycles from the edge that performs the starting write to the edge that sets
done, 1.21 us at 941 ps. ``BIST_CYCLES`` reads this figure, and the bench's
``bist`` run measured 1,290 against the specification's bound of 12,000.

Register sequence
~~~~~~~~~~~~~~~~~

The march runs in ``mbist`` mode, which differs from ``func`` only in that a
march is running: ``scan_en`` and ``test_mode`` are 0, ``clk`` runs at 941 ps
and ``reg_clk`` at 5 ns. ``rst_n`` and ``reg_rst_n`` must be high.

1. Stop the engine cluster. From the acknowledge of the starting write until
   the end of the core reset in step 6, ``cmp_ready`` and ``egr_valid`` are
   low, and the descriptors in the unit are lost.
2. Write ``0x00000001`` to ``BIST_CTRL`` (``0x0010``). A start while a march
   runs is ignored.
3. Read ``BIST_STATUS`` (``0x0014``) until bit 1 (done) is 1. Bit 0 reads 1
   while the march runs. Counters must not be read until step 6 is complete.
4. Read ``BIST_STATUS`` bit 2, which is 1 if any macro failed, and
   ``BIST_FAIL0`` (``0x0018``) and ``BIST_FAIL1`` (``0x001C``), which hold one
   bit per macro (see below).
5. Read ``BIST_CYCLES`` (``0x0020``), which should read 1,290.
6. Apply ``rst_n`` for at least 16 ``clk`` cycles, together with the traffic
   manager's receive side, before traffic starts again.

The core reset is required because the march overwrites the descriptors, the
staging buffer and the counters. It does not clear the results of steps 4 and
5, which are held until the next march starts or ``reg_rst_n`` is applied. A
core reset during a march aborts it, and done stays 0.

Collars
~~~~~~~

Each macro sits in a wrapper with a collar (``rob_desc_bank`` in the slices,
``rob_release_bank`` in the release partition). The collar has one level of
2:1 multiplexers on the macro's inputs: read address, read enable, write
address, write data and write enable, and in the release partition also the
write mask. The select, the test address, data and enables come from collar
registers, so the multiplexer is the only test cell between a register and a
macro input pin. The slice macros write whole words in both modes, so their
mask is tied high.

Nothing of the test lies on the read data. Each macro's read data go straight
to the functional read capture flop (``read_data`` in a slice bank,
``rdata`` in a release bank), and the compare reads that flop. The compare
result sets a sticky fail flag in the collar, which the march start clears.

The march controller drives a registered command bus (``bist_sel``,
``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_wdata``, ``bist_cmp``,
``bist_expect``, ``bist_clear``) to the five partitions at equal depth.
``bist_sel`` reaches each macro through three registers:

1. ``u_mbist.bist_sel`` in the top, set in the cycle after the starting write
   and cleared when the march ends,
2. the partition's command register ``bist_sel_q``, one per partition,
3. the collar register ``collar_sel``, one per macro, whose output selects the
   multiplexers.

The partitions' command registers and the collar registers are cleared by the
core reset, so ``rst_n`` always returns every macro to its functional inputs.
In ``func`` the constraints hold the partitions' ``bist_sel`` pins at 0, and in
``mbist`` at 1. The fail flags return through one register in each partition
(``bist_fail``) to the controller, which samples them 8 cycles after the last
read.

Fail bits
~~~~~~~~~

``BIST_FAIL0`` bit ``8s + m`` belongs to bank ``m`` of slice ``s``, and
``BIST_FAIL1`` bits 0 to 3 to the release partition's macros. The table gives
each bit's macro instance in the unit's netlist and its box on the die, in the
die's coordinates with the origin at the lower left corner. The slices of the
south row are mirrored (placed ``FS``), so their banks stand along the south
edge of the die, and those of the north row along the north edge.

.. include:: tables/bist_fail_map.rst

Scan
----

Chains
~~~~~~

Every flop is a scan flop (``SDFH`` cells, whose scan output is ``QN``). Each
chain runs on one clock and starts and ends at the scan ports of its own
level. The top carries every partition's chains to its own pins, so die chain
``n`` starts at ``scan_in[n]`` and ends at ``scan_out[n]``. The figures are
from the scan trace of the routed netlists (``scripts/scan_chains.py``, run by
``make check-scan-rob_top SCAN_STAGE=final``).

=========  =============  ===========================  ======  ======  ==========  ===============
Level      Die chains     Partition ports              Chains  Flops   Length      Clock
=========  =============  ===========================  ======  ======  ==========  ===============
slice 0    0 to 17        ``u_slice0/scan_in[0:17]``   18      3,854   214, 215    ``clk``
slice 1    18 to 35       ``u_slice1/scan_in[0:17]``   18      3,854   214, 215    ``clk``
slice 2    36 to 53       ``u_slice2/scan_in[0:17]``   18      3,854   214, 215    ``clk``
slice 3    54 to 71       ``u_slice3/scan_in[0:17]``   18      3,854   214, 215    ``clk``
release    72 to 91       ``u_release/scan_in[0:19]``  20      4,530   226, 227    ``clk``
top        92 to 96       top pins                     5       750     149 to 151  ``clk``
top        97             top pins                     1       74      74          ``reg_clk``
=========  =============  ===========================  ======  ======  ==========  ===============

A partition's chain ``i`` ends at its own ``scan_out[i]``. Of the 20,770
flops, every one is on a chain. From release 1.3 each level also carries
spare flops (``spare_gNNN_dff``, specification, Floorplan, Spare cells),
which are plain flops with their clock and data tied low. They are on no
chain, and the scan check leaves them out by their name and counts them. The longest chain holds 227 flops. The figures
are those of release 1.1, whose ECO added one flop to release chain 6 (die
chain 78, now 227 flops), the partition's ``u_credit.overrun``, and one to die
chain 96 (now 151 flops), the top's ``u_csr.overrun_flag``. In release 1.0.1
these chains held 226 and 150 flops and were true. Release 1.3.1's
metal-only ECO uses no spare flop and changes no scan connection, so its
chains, their order file and their lengths are release 1.3's; ``make
check-scan`` on its layouts traced all 98 die chains.

Because every flop passes ``QN`` to the next scan input and the stitch adds no
inverter, the flop at position ``p`` of a chain (counted from 0 at the flop
fed by ``scan_in``) holds the shifted bit inverted when ``p`` is odd, and a
chain of odd length delivers its bits inverted at ``scan_out``. The inverting
chains are 4 and 13 of each slice (die chains 4, 13, 22, 31, 40, 49, 58 and
67), release chains 1, 3, 5, 6, 7, 9, 12, 14, 16 and 18 (die chains 73, 75,
77, 78, 79, 81, 84, 86, 88 and 90) and die chains 94 and 96. Every other chain
is true.

Chain order file
~~~~~~~~~~~~~~~~

The hand-off carries each level's chain order as a text file with one line
per flop, in shift order from ``scan_in``. Each line holds three fields
separated by white space:

========  ==================================================================
Field     Contents
========  ==================================================================
chain     chain index at that level's own scan ports (0 to 17 in a slice,
          0 to 19 in the release partition, 92 to 97 in the top's own file,
          where it equals the die index)
position  0 for the flop whose scan input ``scan_in[chain]`` drives, rising
          by 1 along the chain to length - 1 for the flop that drives
          ``scan_out[chain]``
instance  the flop's instance name in that level's routed netlist
========  ==================================================================

Lines are sorted by chain and then by position. A partition's file is used
for every instance of it: die chain ``18s + i`` is chain ``i`` of slice ``s``
under ``u_slice{s}/``, and die chain ``72 + i`` is chain ``i`` of the release
partition under ``u_release/``.

Modes and settings
~~~~~~~~~~~~~~~~~~

=================  ===========  =============  ==================================
Phase              ``scan_en``  ``test_mode``  Clocks
=================  ===========  =============  ==================================
shift              1            1              ``clk`` and ``reg_clk`` at 10 ns
capture            0            1              ``clk`` or ``reg_clk`` pulsed
functional use     0            0              ``clk`` 941 ps, ``reg_clk`` 5 ns
=================  ===========  =============  ==================================

The shift frequency is 100 MHz, the period of the ``shift`` mode's clocks in
the locked sign-off limits. Both clocks run in shift, in phase, since chain 97
runs on ``reg_clk`` and all the others on ``clk``. A full load and unload
takes 227 shift cycles, 2.27 us. In ``shift`` the scan inputs and outputs and
``scan_en`` are timed with 2.25 ns of outside delay. ``scan_en`` is timed
against both clocks to every scan enable and clock-gate test enable, with hold
against each register's own clock, and the top's sign-off times it into the
partitions through their timing views. Each partition keeps 2 ns of the cycle
for its own ``scan_en`` tree, and takes ``scan_en`` no earlier than 70 ps
after its mean clock arrival. At the tops of releases 1.1 and 1.3.1 a chain of
buffers between the ``scan_en`` pin and its tree gives hold at the scan
enables that the pin reaches first. Release 1.3's top has no such chain and
misses that hold (README, pending list). ``test_mode`` is static through a
scan test and is held at 1 in ``shift``, so no timed path starts at it.

``test_mode`` must be held at 1 for the whole scan test, through shift and
capture, and at 0 in every other mode.

Clock gates, resets and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates
  Every clock gate is an ``ICGx1_ASAP7_75t_R`` whose test enable is
  ``scan_en``. In shift all gated clocks run. In capture each gate follows its
  functional enable, which is latched from the loaded state, as in functional
  operation. The gates of the macro clocks (``rclk`` and ``wclk`` of every
  register file) behave the same way.

Resets
  All resets in the unit are synchronous. ``test_mode`` forces the inputs of
  the top's reset distribution registers (``u_reset.core_rst_n``,
  ``slice_rst_n``, ``release_rst_n`` and ``config_rst_n``) high, so in capture
  these registers load the inactive level whatever was shifted in. The
  register port's front end takes its reset straight from the ``reg_clk``
  synchronizer, ORed with ``test_mode``, so it is held out of reset in shift
  and capture alike. The partitions' own reset registers (``reset_n``) and
  every flop with a synchronous reset are on the chains, so in the first
  capture after a load they act on the value that was shifted in. In shift
  the reset logic has no effect, because every flop takes its scan input.

Synchronizers
  The two-flop synchronizers (``rob_sync``) are scanned. The stitch places
  each second stage directly after its first stage on the same chain. In
  capture a first stage samples a signal of the other clock domain or a pin
  (``rst_n``, ``reg_rst_n``). The tester must hold ``rst_n`` and
  ``reg_rst_n`` high through the scan test, and because ``clk`` and
  ``reg_clk`` are asynchronous in the constraints, a capture must pulse one
  of the two clocks only, or the first stages of the crossings
  (``u_regport.u_request_sync``, ``u_acknowledge_sync``,
  ``u_reset.u_config_sync``) must be masked.

Register files
  The macros are not scanned. Their read data are unknown to the pattern
  generator, so the read capture flops behind them must be masked in capture.
  In shift the macro clocks run and the enables at the macro pins change with
  the shifted data, so a scan test destroys the macros' contents. The macros
  are covered by the memory test.

End of a test
~~~~~~~~~~~~~

After the last unload the unit expects the tester to:

1. set ``scan_en`` to 0 and then ``test_mode`` to 0,
2. run ``clk`` at 941 ps and ``reg_clk`` at 5 ns,
3. apply ``rst_n`` for at least 16 ``clk`` cycles and ``reg_rst_n`` for at
   least 4 ``reg_clk`` cycles, in either order or together.

Until both resets have acted, the outputs are not specified. The state left
by scan, in the descriptors, staging buffer and counters alike, is cleared or
made unreachable by the core reset. ``TIMEOUT`` and ``BURST`` return to 1024
and 8 and must be written again, and the memory test results read 0. A memory
test after scan is started as above and, like every march, is followed by a
core reset.
