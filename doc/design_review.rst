Lohja-DEMOD design review
=========================

The plan was reviewed against the requirements before any design work, in passes that each worked
concrete cases through the whole design for one kind of failure: ordinary operation, limits, errors and
mode changes, and the budgets. A second pass read the plan again for hazards between units, and a
third pass reviewed two later changes to the architecture: the stream end at its cause and the copies
of every clock gate at each cluster of sinks. Release 1.2, the clearing snapshot, had two passes of its
own: one on the plan of the ECO and one, by a reviewer new to the design, on the changed
specification. Release 1.3, the power recovery, had one pass on its plan, with the SRAM and clock gate
views read for their figures and cases worked through the gated SRAM ports, the FFT's slots, the
decoder's frame end and the power budget. Each row
gives the failing case, its severity, the fix that the specification now carries, and the test or run
that covers it. The bench runs are described in the verification guide (Lohja-DEMOD verification).

First pass
----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Training symbols hold the frame marker high for 32 samples. Restarting on a marker at any count
       cut every training symbol to 225 samples, counted 64 alignment errors a frame, and no flag told
       the equalizer which symbols were training.
     - high
     - A symbol starts only on a rising edge of the marker. A marker still high at count 31 marks a
       training symbol, the flag travels with the samples and the FFT tag, and the group decides by a
       vote of two of three.
     - bench runs ``handoff`` (alignment count 0) and ``markers`` (a corrupted training marker on lane 0
       is still trained on)
   * - 2
     - After ``core_rst_n`` with 128 samples of skew, lane 0's first full symbol is k+1 while lanes 1 and
       2 hold k. Dropping the oldest symbol of every lane together kept the offset for good. The same
       followed ``rx_rst_nN`` alone or one stray marker.
     - high
     - Symbols are matched by completion time inside a 144-sample window. A symbol that is unmatched
       when its window closes is discarded on its own lane alone, and the next group carries a gap flag
       that abandons the frame in the decoder.
     - bench runs ``reset_core``, ``reset_lanes`` and ``markers``: decoding resumes without a bit error
       from the next frame, and the discard counters show the lost symbols
   * - 3
     - The MAC holds ``byte_ready`` low, the FFT stalls inside lane 1's oldest half, and lane 1 starts
       writing its third symbol over it. A symbol mixed from two symbols was decoded as valid.
     - high
     - A lane admits a symbol only when it starts writing, and only into a half that is free or whose
       read has started. Otherwise the group is dropped on all lanes and counted once. A group starts
       only when the deinterleaver has a free half, so the FFT never stalls inside a symbol.
     - bench run ``backpressure``: every byte that leaves belongs to an intact symbol, and each dropped
       group is counted once in ``DROP_COUNT``
   * - 4
     - The core copied live ring-domain registers up to 1,080 cycles after a request, so a ring write in
       that window could tear a threshold. After an even number of commits a ring reset left the request
       toggle unchanged, so the core never took the defaults.
     - medium
     - Configuration crosses through a staging bank that stays frozen during a four-phase handshake.
       The ring node raises a request by itself when its reset ends and when core ready rises.
     - bench runs ``ring``, ``reset_ring`` and ``reset_core``: the core's configuration always equals
       one committed set, and the first access after each reset behaves as the interface document says
   * - 5
     - An equalizer word of two ``DSP_WIDTH`` weight parts and an 8-bit reliability needs 34 bits at
       width 13 and 36 at width 14, against a 32-bit macro word.
     - medium
     - The stored weight stays at 12 plus 12 bits for every ``DSP_WIDTH``.
     - equalizer unit test at widths 12 and 14, synthesis and every bench run at the chosen width
   * - 6
     - The last traceback block of a frame needed 64 steps of a symbol that never comes, so the last
       12 bytes of a 40-symbol run never left, and a flush of 256 zeros was shorter than the FFT's
       latency.
     - medium
     - The FFT runs every cycle in 256-cycle slots with zeros in idle slots, so its latency is fixed.
       Each frame ends with six zero tail bits, and at the next training group, or once every lane has
       stopped and the last group has reached the deinterleaver, the decoder traces back from state 0
       and releases the frame. The idle timer of 1,792 cycles stays for a lane clock that stops early.
     - bench run ``handoff``: all 2,880 bytes leave, the last 2,339 cycles after the last sample
       (runs, records 30 and 33), within the specification's bound of 2,500 but above the plan's two symbol
       periods. The three FFT slots and the traceback set a floor of about 2,220 cycles, so this row
       stays open
   * - 7
     - ``core_clk`` runs about 4.8 mm from the pin to the farthest sink. Buffered wire costs 2.4 to
       2.7 ns at ss and the mux, gate and leaf buffer 1.1 to 1.4 ns more, against an insertion limit
       of 3.5 ns. Gated and free leaves under one tap use most of the 0.6 ns skew budget.
     - high
     - An element-by-element budget of 2.9 ns at ss: a scripted trunk of paralleled ``clkbuf_16``, an
       H-tree to four taps, exactly one clock gate level on every sink at equal depth, and at most two
       leaf levels.
     - trial clock tree (runs, record 13) and the tree of the routed layout (runs, records 18, 20, 21
       and 25), each with ``scripts/clock_report.py``: insertion and skew are met at tt and ff, but at
       ss the routed tree of record 21 has 5.09 ns of insertion and 0.90 ns of skew. Gates split over
       sixteen regions under an inverter H-tree (record 22) brought that to 4.05 and 0.69 ns in
       record 25. A copy of every gate at each cluster of sinks under a four-level inverter H-tree
       (record 27) reads 3.518 and 0.525 ns routed in record 30, and 3.438 and 0.547 ns in the
       release run of version 1.0 (record 33), where both limits are met with 62 ps of insertion to
       spare, the same in the release runs of version 1.1 (records 35 and 38)
   * - 8
     - Port 1's address pins sit on the right side and partly on the bottom, and the 512x32's clock on
       the left. With R0 only, the upper macro of a stack faced its read data away from its logic. No
       cell meets the views' 0.04 ns transition limit on address and mask pins at ss.
     - medium
     - Macros are R0 or MX with each read edge facing a logic channel. Every SRAM input is driven from a
       register beside its pin (the wrappers register them), and the address and mask pins are listed
       with the SDC's own limit.
     - placed timing of every SRAM path at ss (runs, record 08), the sign-off run's timing and
       electrical checks on the routed layout with the listed pins (runs, records 18 and 20), and the floorplan
       check of orientation and channels
   * - 9
     - The 64-state add-compare-select with ripple adders was estimated at about 13.3 ns of the 13.333 ns
       cycle at ss with OCV and uncertainty.
     - low
     - Branch metrics are precomputed and registered, synthesis maps for delay, and the decisions are
       registered before the survivor write.
     - placed timing of the add-compare-select at ss (runs, record 08) and setup at ss on the routed
       layout, -0.400 ns in record 18 and +0.155 ns in record 20, both in the add-compare-select.
       Record 21 reads -0.937 ns at one decision flop, behind a ``clkbuf_1`` that the ECO's repair put
       on its net, not in the recursion itself. With that buffer size barred, record 25 meets setup at
       ss by 0.685 ns, on a path in the equalizer

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - Two lanes complete symbol n at once and the third 128 samples later. With the group waiting 255
       cycles for a slot, the lane read second was finished only after its lane had to start writing
       symbol n+2 into the same half, so about one symbol in six was dropped at a legal skew.
     - high
     - A half may be refilled once its read has started, because reads run one word per cycle in
       ascending order and stay ahead of writes, which come every 3.75 cycles.
     - deskew unit test of admission into a half whose read has started, and bench runs ``workload``,
       ``handoff`` and ``slow`` (skews 0, 0, 128, then 0, 128, 61 and 61, 128, 0 samples)
   * - 11
     - Group starts fall on 256-cycle slots, so they are 1,024 or 1,280 cycles apart. A timeout of 1,080
       cycles fired in mid-frame and traced back from state 0 where the true state is arbitrary, and at
       the end of a frame it fired before the last symbol was decoded.
     - high
     - The training boundary travels to the decoder in order with the data. The idle timeout counts
       1,792 cycles from the last group start, longer than both the largest gap between starts and the
       time a lost symbol takes to be seen, and queues its frame end behind the halves that wait.
     - deinterleaver unit test (idle flush) and bench runs ``handoff`` and ``workload``
   * - 12
     - A lane reset asserted just before a ``core_clk`` edge cleared the lane's front end asynchronously,
       so its outputs changed inside the setup window of the shared deskew.
     - medium
     - Both edges of each lane reset are synchronized into ``core_clk``, and the lane's core side is
       cleared synchronously. The delay is part of the reset's minimum length.
     - bench runs ``reset_lanes`` and ``reset_min``
   * - 13
     - At power-up with a silent link the core acknowledged the automatic copy only at a symbol boundary
       that never came, and a commit while the bank was frozen was ignored, so the defaults reached the
       core once the link started.
     - medium
     - The core copies at the next slot boundary at which no group slot starts, within 256 cycles while
       the deskew is idle. A commit while the bank is frozen is remembered and reloaded once the
       acknowledge drops.
     - core registers unit test (commit while frozen) and bench run ``ring``
   * - 14
     - The run enable gated the clock of the synchronizers and registers that must see it set again, so
       a cleared run enable stopped the core until a core reset.
     - medium
     - The reset synchronizers, the crossing synchronizers of the core registers and the run-enable
       register sit below gates of the same depth whose enable is tied high, and a copy is made at once
       while the data path is stopped.
     - bench run ``ring`` (run cleared and set again through commits)
   * - 15
     - After power-up in mid-frame, data groups were decoded with equalizer weights that were never set,
       and a lane whose training symbols were both blanked used random weights for a whole frame.
     - medium
     - A trained flag per lane is cleared by core reset and set by an unblanked training symbol. Data
       groups are discarded until the first training group, and the soft values of an untrained lane
       are zero.
     - equalizer unit test (data before training, untrained lane) and bench run ``reset_core``

Third pass
----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Two passes of the 40-symbol case with a gap of 0 to 150 samples between them. The earliest lane
       starts again before the last group's token, ``stream_idle`` falls, and the flush waits for the
       timer or the next training group: the first frame's last byte leaves 2,685 or 3,612 cycles after
       its last sample, against the bound of 2,500.
     - medium
     - The deskew keeps each lane's stop until the next group forms, and the deinterleaver keeps the
       idle report until its flush is queued or a group starts. The bound holds for any silence between
       streams longer than the lane skew, which the specification states.
     - deskew unit test (stop kept while the earliest lane restarts), deinterleaver unit test (idle
       report that falls before the last token) and bench run ``workload`` (a second stream right
       after the first, whose last byte leaves within the bound)
   * - 17
     - All three lane resets inside one data symbol, or a stray or missing marker on all three lanes.
       The writing halves are freed without a discard, no ``stream_gap`` is raised, and the frame is
       spliced: about 2,100 of 2,808 bytes leave wrong as a good frame. The fault is older than the
       stream-end change.
     - high
     - A lane reset or stray marker that frees a half being written sets the gap flag, a group whose
       three halves were all admitted after their lanes stopped carries the gap, and the deskew reports
       the loss when the stream goes idle with the gap flag set. A marker missing on all three lanes
       looks like the end of a stream and stays a stated limit (specification, Lost symbols).
     - deskew unit test (lane clear and stray marker on every lane, loss reported at the stream's
       idle, stray marker in the cycle a group forms) and bench run ``reset_min`` (all three lane
       resets inside one data symbol). The missing marker on all lanes is not run
   * - 18
     - The lane clocks stop one or two edges after the last sample. With one edge the last symbol never
       reaches the deskew, and with two the lanes never report their stop, so the timer ends the frame
       2,685 cycles after the last sample.
     - medium
     - The interface requires each ``rx_clkN`` to run three edges past the last sample with the marker
       low, or ``rx_rst_nN`` to be asserted between 1 and 10 us after it.
     - bench run ``handoff`` (each lane clock stops three edges after the last sample). The lane
       reset after an early stop is not run
   * - 19
     - The remote stops inside a symbol while its clock runs. The lane pads the symbol with idle words,
       and its 72 bytes leave wrong as a good frame. The specification had said that the timer ends
       such a stream.
     - medium
     - No check in the block can tell a padded symbol from a whole one. The interface requires the clock
       recovery to assert ``rx_rst_nN`` on loss of lock, which abandons the frame, and the sentence is
       corrected.
     - not run in the bench, since it is outside the interface's rules. A scratch probe of the
       review showed the 72 wrong bytes without the lane reset
   * - 20
     - The latency bound of 2,500 cycles did not state its conditions (``byte_ready`` high, silence
       between streams, lane clocks running).
     - low
     - The specification states them with the bound.
     - rows 16 and 18
   * - 21
     - The per-segment budget of the gate-copy tree is 3.35 ns at ss, 3.52 ns with the 5% late derate,
       over the limit of 3.5 ns before any balancing, and the global route's estimate reads 3.815 ns.
     - high
     - None in the structure yet: the routed figure decides, and a miss stays pending with the segment
       that limits it.
     - clock report on the routed layout: 3.518 ns at ss in record 30, and 3.438 ns in the release runs
       (runs, records 33, 35 and 38), met with a margin of 62 ps that lies in the H-tree's first two levels
   * - 22
     - Launch and capture flops under gate copies in different quarters of the H-tree share only the
       mux and trunk (1.2 of 3.7 ns). An equalizer path launched 0.33 ns after its capture had +0.18 ns
       of setup on the global route, and would fail if the routed skew on the pair grew to 0.6 ns.
     - medium
     - None in the structure: the ECO rounds repair setup on the extracted wires.
     - sign-off setup at ss on the routed layout: +0.292 ns in record 30 and +0.083 ns in records 33
       and 35, each on an add-compare-select path


Release 1.2, the plan of the ECO
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - A patch that copied whole fan-in cones of the counter bits removed the released strobe
       repeaters and left strobe nets up to 3 mm long unbuffered. Slew and antenna repair came after
       the last route, so their cells were never routed.
     - high
     - The edit is the smallest one: clear terms in front of the counter flops, with the counter
       logic and its repeaters kept, and each new input on the nearest net of its repeater tree.
       Slew, capacitance and fanout repair run on the placed patch before the route, and the antenna
       repair routes only its own nets again, before fill.
     - the ECO stage's route and antenna results, and sign-off ``routing``, ``antenna``,
       ``electrical`` and ``lvs`` of release 1.2 (runs, record 40)
   * - 24
     - In ``shift`` the new flag path and the new scan links are ``test_clk`` paths between leaves of
       different trees, and the ECO had no hold or setup repair, nor room for its buffers in the
       goal on added cells.
     - medium
     - Setup and hold repair in both modes at ss and ff, with buffers on the patch's nets only, and a
       stated allowance for them in the goals.
     - sign-off ``slack`` of ``func`` and ``shift`` at ss and ff, and the scan shift simulation
       through every chain of the ECO's layout (record 40)
   * - 25
     - Release 1.1's final database is filled, so the new cells found no free site, and moving fill
       broke the rule that no start cell moves.
     - medium
     - The ECO takes the fill out, but not the taps, before placement, excepts it in the ``[frozen]``
       comparison with its reason, and fills again at the end.
     - sign-off ``frozen`` with ``placement`` kept, and the floorplan check on the ECO's layout
       (record 40)
   * - 26
     - The estimate of 250 to 400 cells counted only the net growth of a cone copy, which understated
       the placement and routing work about threefold.
     - low
     - The estimate is restated for the smallest edit, and the goals are derived from the edit's
       measured size.
     - the ``[frozen]`` figures ``cells_added``, ``cells_removed`` and ``nets_rerouted`` against
       the ECO's goals (record 40)
   * - 27
     - With the clear on bit 1 of ``SNAPSHOT``, software written for release 1.1 that writes any
       nonzero value would clear the counters and lose an interval's counts.
     - low
     - The clearing snapshot has its own address, ``SNAPSHOT_CLEAR`` at 0x0A, and ``SNAPSHOT``
       behaves as in release 1.1.
     - bench of the patched copy, run ``ring``: plain snapshots written with 0, 1, 3 and
       0xFFFFFFFF leave every counter running, and a write to 0x0A clears

Release 1.2, the changed specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The flag and the request leave the ring node at one edge, but under the crossings' general
       bound of 13.333 ns the flag's path may be slower than the request's by almost a period. With a
       fast request and a flag that arrives 12.6 ns later, it is still changing at the core's last
       load of ``clear_held``, so a plain snapshot can clear the counters, and a clearing one can
       fail to. A simulation with such delays gave 2 wrong plain and 1 wrong clearing snapshot in 200
       of each.
     - medium
     - The flag's path from ``snapshot_clear`` to ``clear_held`` is bounded to 6.0 ns, like the Gray
       pointers, which leaves it 13.333 - 6.0 ns, less skew and setup, to settle before the load.
       The specification states the bound and the margin, and the main line keeps the bound in the
       functional constraints.
     - sign-off ``slack`` of ``func`` at ss and ff on release 1.2's layout, with
       ``eco/clearing_snapshot.sdc`` (record 40)
   * - 29
     - The change had no test of its own: the released bench still expected ``ID`` 0x4C4A0001 and
       failed four runs on the patched copy, and nothing checked the clearing snapshot or its
       resets.
     - high
     - A bench patch in ``eco/`` for the patched copy, with the cases of the verification guide's
       section Clearing snapshot checks. The main line's ``tb/`` holds the patch.
     - sign-off ``bench``, ``coverage`` and ``mutants`` of release 1.2 (record 40)
   * - 30
     - Make targets of the ECO were declared without recipes and passed while doing nothing, and the
       sign-off configuration named a layout that no target wrote, without a ``[frozen]`` table or
       goals. The chains that the new flops join were not stated.
     - medium
     - Every target has its recipe, ``make signoff`` builds and checks both levels, and the
       configuration has its ``[frozen]`` table and goals. The physical design guide names the
       chains.
     - ``make signoff`` (record 40) and the scan shift simulation, with chains 3 and 11 one flop
       longer
   * - 31
     - The interface gave a ring reset before the request reaches the core and one during the
       snapshot as two rows with different outcomes, but which applies depends on the state of the
       core's first synchronizer stage, which nothing outside can see.
     - low
     - One row gives the three possible outcomes of a ring reset from the write until the snapshot
       has completed, and tells software to discard the next counts.
     - bench of the patched copy, run ``reset_sweep``: the outcome is one of the three, and both
       addresses read 0 after the reset

Release 1.3, the power recovery
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - A lane buffer write comes every third or fourth cycle, so each one is isolated. With the port's
       gate enabled by the unregistered request, the gate passes the edge that ends the request's
       cycle, at which the macro still sees its chip select inactive, and blocks the next edge, at
       which the registered select is active. Every isolated access is lost, and so is the last
       access of every burst (sample 255 of each lane read, the last traceback read).
     - high
     - The port's gate is enabled by the wrapper's registered select, the register that drives the
       chip select pin, and that register stays on the unit's clock, which runs in the cycle after the
       last access (specification, section SRAM wrappers).
     - the twelve bench runs on release 1.3's RTL (sign-off ``bench`` in CI on commit f05636d), and
       the gating check, with no edge at an inactive chip select pin on 20 of 20 ports. The wrapper
       unit bench fails case (b) of its self-test, a gate on the unregistered request. The gate-level
       bench is part of the release run still to come
   * - 33
     - The plan's decoder ends a frame when no group has started for 1,080 cycles. Groups start on
       256-cycle slot boundaries, so starts can lie 1,280 cycles apart, and the timer would end a
       frame in its middle. A remote 150 ppm slow or a slot lost to back-pressure does the same.
     - high, against the plan's text
     - None in the design. The specification ends a stream at its cause (every lane quiet, the pairing
       window closed, no group waiting), and its fallback idle timer of 1,792 cycles lies above the
       1,280-cycle gap and stops while the decoder holds off a step (specification, section Idle
       flush). The plan's sentence was out of date.
     - bench runs ``slow`` (remote 150 ppm slow, every byte equal to the bit-accurate model's) and
       ``backpressure`` (``byte_ready`` held low, every byte from an intact symbol) on release 1.3's
       RTL
   * - 34
     - The views' clock-edge energy gives 35.2 mW for all twenty ports clocked in every cycle, not the
       85.4 mW of run 40, and gating at the plan's duties saves about 18 mW, short of the 25 to 40 mW
       first estimated and of the 26.8 mW that a goal of 165 mW would need.
     - high
     - The goal is 170 mW. The other 50 mW of the macro figure is the limits' fixed 5 mW per macro,
       which the sign-off power check adds and no design change moves (specification, section Power
       on the workload).
     - ``make power`` with release 1.2's RTL, whose SRAM reconciliation splits the views' 35.27 mW,
       macro by macro, into clock edges, leakage and output switching with nothing left over, beside
       the fixed 50 mW. Sign-off ``power`` with the goal on ``power_mw`` is part of the release run
       still to come
   * - 35
     - The FFT's registers load in every cycle, and its idle slots carry zeros that push the last
       lane's results out. Bank gates or valid-only loads there would hold the last lane inside the
       FFT until the next group and put the flop delay lines out of step with the SRAM delay lines.
     - high
     - The whole FFT is exempt from bank gates and valid-only loads, and its delay lines' ports and
       input registers are clocked whenever it runs (specification, section Power on the workload).
     - bench runs ``workload``, ``handoff`` and ``markers`` on release 1.3's RTL, which check every
       byte of every frame's last symbol
   * - 36
     - The views put no energy on the macro inputs, so holding the wrappers' address, mask and data
       registers saves only their clock and the switching of their wires to the macro, and no macro
       power.
     - low
     - Kept only where it costs nothing: a gate per port that the unregistered request opens, and none
       in the FFT's delay lines.
     - ``make power`` with release 1.2's and release 1.3's RTL: the 426 such registers outside the
       FFT draw 1.74 and 0.71 mW with their nets' switching, over windows that differ (specification, section Measured
       at placement)
   * - 37
     - Downsizing after timing closure cannot see the Gray pointer spread or the clock skew, which the
       project's own reports measure.
     - low
     - The clock network and the six Gray pointer buses are held out of the downsizing, and the clock
       report and the Gray pointer report run after it, on the final layout (Lohja-DEMOD physical
       design, section Routing).
     - the Gray pointer and clock reports on the release 1.3 layout, in the release run still to
       come
