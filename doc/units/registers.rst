Core registers and ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register ring node (``ring_node``) runs on ``ring_clk``. It forwards the ring, holds the
configuration registers and the staging bank, and answers reads. The core registers
(``core_registers``) run on ``core_clk`` below a gate whose enable is tied high, so they keep running
while ``CONTROL.run`` is 0. They hold the core's copy of the configuration, the status counters and the
snapshot bank. Two four-phase handshakes join the two halves, one for the configuration copy and one
for the snapshot. The register map, the access rules and the outcomes where requests meet are given in
the interface document (Lohja-DEMOD interface, sections Registers and Commit and configuration copy),
and this section describes how the two modules implement them.

Ring frames
^^^^^^^^^^^

Every word and its frame flag leave on ``ring_out_data`` and ``ring_out_frame`` one cycle after they
arrive. The forwarding register has no reset, so the ring keeps moving while the node is in reset. The
frame tracking flops are reset, so a read during reset is forwarded with its data words unchanged.

The node acts on a frame whose header arrives while its synchronized reset is released. The first such
header is the one taken at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises at the pin,
because ``reset_sync`` takes two edges.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``ring_in``
     - ``ring_out``
     - node
   * - h
     - header
     - word before
     - decodes the header and takes the read value at the end of the cycle
   * - h + 1
     - data word 1
     - header
     -
   * - h + 2
     - data word 2
     - data word 1, or bits 31:16 of the read value
     - writes the register at the end of the cycle
   * - h + 3
     - next word
     - data word 2, or bits 15:0 of the read value
     - the written register holds its new value

A write uses only bits 10:0 of data word 2, because no register has bits above 10. A header that
arrives in place of a data word starts a new frame, and the cut frame is not acted on. A read cut after
its first data word has already had that word replaced.

Configuration copy
^^^^^^^^^^^^^^^^^^

A commit loads the staging bank from the configuration registers and raises ``config_request``, both
at the end of the cycle of data word 2. The bank is frozen while ``config_request`` or the synchronized
``config_acknowledge`` is high. A commit that arrives while the bank is frozen sets the waiting flag
(``COMMIT`` bit 1), and the bank is loaded again, with the registers as they are then, in the first
cycle in which it is free. The node never raises a request while the synchronized acknowledge is high.
``COMMIT`` bit 0 is high while the bank is frozen.

.. list-table::
   :header-rows: 1

   * - step
     - domain
     - when
   * - the staging bank is loaded and ``config_request`` rises
     - ring
     - end of the commit's data word 2
   * - the synchronized request is high
     - core
     - two or three core edges later
   * - the configuration is copied and ``config_acknowledge`` rises, at one edge
     - core
     - at the next ``copy_point``, or at the next edge while ``run`` is 0
   * - ``config_request`` falls
     - ring
     - the edge after the synchronized acknowledge is seen high, three or four ring edges after
       the copy
   * - ``config_acknowledge`` falls
     - core
     - the edge after the synchronized request is seen low
   * - the bank is free
     - ring
     - two or three ring edges later

The staging bank is 20 bits wide: bit 0 ``run``, bits 11:1 ``blank_threshold``, bits 15:12
``weight_shift`` and bits 19:16 ``reliability_shift``. It has no reset, and it loads nothing while
the node is in reset, because the core's synchronized request stays high for two or three core edges
after a ring reset drops ``config_request``, and the core can copy the bank in those edges. The request
that follows the reset loads the defaults instead.

The node leaves reset with a commit waiting, so it loads the defaults and raises a request at the
second edge after its reset ends, once the synchronized acknowledge is low. It also treats every rise
of the synchronized core ready as a commit. After ``core_rst_n`` the core runs with its reset values,
core ready rises, and the node copies the configuration registers as they are. The core ready
synchronizer also rises just after the node's own reset, so a ring reset is followed by a second copy,
of the registers as they are when the first copy has completed.

A ring reset drops ``config_request`` at once. The core can still copy the bank, which holds, in the
two or three edges before its synchronized request falls. If it has not copied by then it abandons the
copy, and otherwise it drops its acknowledge. A core reset returns the core's configuration to its reset
values and drops ``config_acknowledge``. A request that is still high is then taken again once the core
has left reset, so the handshake always completes.

Snapshot
^^^^^^^^

A write to ``SNAPSHOT`` raises ``snapshot_request`` unless a snapshot is in progress, which is while
``snapshot_request`` or the synchronized ``snapshot_acknowledge`` is high. When the synchronized
request is high and the acknowledge low, the core copies every counter and the status bits into the
snapshot bank at one edge and raises ``snapshot_acknowledge``. The request and the acknowledge then
fall as in the configuration copy.

.. list-table::
   :header-rows: 1

   * - snapshot bank bits
     - content
   * - 16i + 15 to 16i, i = 0 to 12
     - the counter at address 0x11 + i (``BLANK_COUNT0`` to ``BYTE_COUNT``)
   * - 210 to 208
     - ``trained[2:0]`` (``STATUS`` bits 3:1)
   * - 211
     - ``frame_open`` (``STATUS`` bit 4)

The snapshot bank has a separate clock gate on the core root, enabled by the take (the synchronized
request high and the acknowledge low), so it is clocked only at the take's edge. The bank keeps the
take as its load enable.

A status read (0x10 to 0x1D) returns 0x80000000 while the synchronized core ready is low, 0x40000000
while a snapshot is in progress, and otherwise the bank, with ``STATUS`` bit 0 set from the live
synchronized core ready. The counters and the bank are cleared by ``core_rst_n``. A snapshot that a
core reset interrupts is completed after the reset, with the cleared counters, so the bank holds zeros.

Clearing snapshot
^^^^^^^^^^^^^^^^^

The clearing snapshot of the interface document (Lohja-DEMOD interface, section Clearing snapshot)
keeps the snapshot handshake and its timing as they are for a plain snapshot.

The node decodes ``SNAPSHOT_CLEAR`` (0x0A) beside ``SNAPSHOT`` (0x09). A write to either raises
``snapshot_request`` as before, and a write while no snapshot is in progress also loads
``snapshot_clear``, a ``ring_clk`` register that is 1 for 0x0A and 0 for 0x09. The flag is written at
the same edge as the request and holds until the next request, so it is stable from before the
synchronized request rises until after the synchronized acknowledge has fallen. Both addresses read
``{30'd0, snapshot_clear, snapshot_busy}``, and ``ID`` reads 0x4C4A0002.

In the core, ``clear_held`` follows ``snapshot_clear`` while the synchronized request is low and holds
from the edge at which it rises. That edge is the last load. The bank is taken, and the counters
cleared, at the next edge, in the cycle in which the synchronized request is high and the acknowledge
still low, where a plain snapshot takes the bank. The request can be caught no earlier than it
arrives, and the synchronized request rises one core period later, so the flag must arrive well inside
that period. Its path from ``snapshot_clear`` to ``clear_held`` is therefore bounded to 6.0 ns, like the
Gray pointers, which leaves it at least 13.333 - 6.0 ns, less the clock skew and setup, to settle before
the last load. Under the crossings' general bound of 13.333 ns alone the flag could still be changing
at that edge when the request path is much faster than the flag's. The register then has a whole period
to settle before the counters use it. A ring reset that drops the flag near the last load can leave
``clear_held`` at either value, but it is one register, so every counter gets the same decision.

.. list-table::
   :header-rows: 1

   * - step
     - domain
     - when
   * - ``snapshot_request`` rises and ``snapshot_clear`` is loaded
     - ring
     - end of the write's data word 2, if no snapshot is in progress
   * - the synchronized request rises, and ``clear_held`` loads for the last time
     - core
     - two or three core edges later
   * - the bank is taken, every counter restarts if ``clear_held`` is 1, and ``snapshot_acknowledge``
       rises
     - core
     - the next edge
   * - the request and the acknowledge fall
     - both
     - as for a plain snapshot

On a clearing take, counter i loads 1 if its event counts in that cycle (its strobe is high, and
``run`` was high in the cycle before or i is the byte counter) and 0 otherwise. This takes priority
over the increment and over saturation. A core reset clears ``clear_held`` with the counters, and a
request that the node still holds after the reset is completed with the node's flag.

Counters
^^^^^^^^

Each of the 13 counters is 16 bits wide, saturates at 0xFFFF and takes at most one event per cycle,
even when several strobes are high in one cycle. An event is counted only if the data path was clocked
at the edge before, which is when ``run`` was high in the cycle before that edge. The strobes come from
flops on the run-gated clock, and a strobe that is high when the clock stops stays high until it starts
again. Every event strobe must therefore be a flop output of its unit.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``config_request``, ``snapshot_request``
     - ring to core
     - ``sync_2ff`` in ``core_registers``
   * - ``snapshot_clear`` (release 1.2)
     - ring to core
     - held from the request until the synchronized acknowledge has fallen, loaded into ``clear_held``
       only while the synchronized request is low, and bounded to 6.0 ns
   * - ``staging_bank``
     - ring to core
     - held from the load until the synchronized acknowledge has fallen, and sampled only while the
       synchronized request is high and the acknowledge low
   * - ``config_acknowledge``, ``snapshot_acknowledge``, ``core_ready``
     - core to ring
     - ``sync_2ff`` in ``ring_node``
   * - ``snapshot_bank``
     - core to ring
     - held between snapshots, and selected only while the synchronized core ready is high and no
       snapshot is in progress

The bounds are those of the specification (section Clock-domain crossings). The snapshot bank is
cleared asynchronously by ``core_rst_n``. The core ready synchronizer in the ring node is reset by
``core_rst_n`` as well, through a ``reset_sync`` of its own on the ring clock, so core ready falls in the
ring domain when the bank clears, and a status read during ``core_rst_n`` returns 0x80000000.

Unit test
^^^^^^^^^

``tb_registers`` in ``tests/unit/control/`` runs the two modules with their reset synchronizers on a
100.01 ns ring clock and a 13.333 ns core clock of random phase, and with a model of the run-gated
strobes, whose flops hold while the data path is stopped. The core registers' root clock is the same
core clock, and ``scan_en`` is held low. The test expects ``ID`` 0x4C4A0002 and writes only
``SNAPSHOT``, so the clearing snapshot is tested by the top-level testbench (Lohja-DEMOD verification,
section Clearing snapshot checks). It passed for the three seeds of ``tests/unit/control/run.sh``.

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - reads of all 256 addresses after reset, writes of every register, cut frames, other nodes
     - read values, every other word forwarded one cycle later, no write without its second word
   * - a second commit or a lone write 0 to 47 ring cycles after a commit
     - ``COMMIT`` bits, the core ends with the last committed set or keeps the first
   * - every core cycle
     - the core holds a set that went through the staging bank, or the defaults, and changes it only
       at a ``copy_point`` or while ``run`` is 0
   * - every load of the staging bank
     - a commit or an automatic request is waiting, and the synchronized acknowledge is low
   * - 24 snapshots with random events, across stops
     - bank against the counter model, ``STATUS`` 0x40000000 and a second request ignored during a
       snapshot
   * - all 13 strobes high in every cycle for 66,000 cycles, then for 2,000 more
     - every counter reads 0xFFFF after each, so it stops there and never wraps
   * - ``core_rst_n`` of 400 ns and 8 us, 0 to 38 ring cycles after a commit or a snapshot
     - 0x80000000 for status reads, the registers as they are copied afterwards, a bank of zeros
   * - ``ring_rst_n`` of 400 ns, 0 to 38 ring cycles after a commit, and both resets together
     - a read during reset forwarded unchanged, the first frame after the node's reset acted on with a
       commit waiting, the defaults in the core

