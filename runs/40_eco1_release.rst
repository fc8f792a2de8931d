Run 40: release 1.2 built again with the self-loop mend, and its release run
===========================================================================

Run 39 left release 1.2 with ``equiv``, ``rtl``, ``gatesim``, ``power`` and ``ir`` failing, from a
mend in the ``func`` repair round that retied two inputs of the ring node's read mux by pin name
after the resizer had swapped them (runs, record 39). The mend now reties only an input that sits
on its own cell's output (``flow/eco1_repair.tcl``, commit 314c540). This run built release 1.2's
stages again with it, signed the layout off, and then made the release run of both releases in a
clean checkout. The threads were pinned at 4, and 8 for the detailed router.

Build with the mend
-------------------

``make eco1`` on the build of record 39 kept every release 1.1 stage and the edit stage (inputs
unchanged) and ran the ``func`` and ``shift`` rounds, the final views and the GDS again. The
``func`` round printed::

    eco1: routed patch, func at ss: setup WNS 0.083 ns, hold WNS 0.173 ns
    eco1: routed patch, func at ff: setup WNS 4.929 ns, hold WNS 0.021 ns
    eco1: func: 5 slew and 0 capacitance pins over their limits
    eco1: func: 2 inputs of copied cells tied to their own output
    eco1: eco1_u_ring_node__0764_/A tied to u_ring_node/_0111_ again
    eco1: eco1_u_ring_node__0797_/A tied to u_ring_node/_0185_ again
    eco1: repaired patch, func at ss: setup WNS 0.083 ns, hold WNS 0.173 ns
    eco1: repaired patch, func at ff: setup WNS 4.929 ns, hold WNS 0.021 ns
    eco1: repair_func: 10 changed nets and 8 nets over changed cells routed again
    eco1: repair_func, antenna round 1: 0 gates over a ratio

and the ``shift`` round::

    eco1: routed patch, shift at ss: setup WNS 20.258 ns, hold WNS 0.077 ns
    eco1: shift: 0 inputs of copied cells tied to their own output
    eco1: repaired patch, shift at ss: setup WNS 20.258 ns, hold WNS 0.077 ns
    eco1: repaired patch, shift at ff: setup WNS 22.160 ns, hold WNS 0.021 ns
    eco1: repair_shift, antenna round 1: 1 gates over a ratio
    eco1: repair_shift, antenna round 2: 0 gates over a ratio

The final step wrote 406 cells of the patch into ``final.boxes``, as in record 39, and renamed 13
nets apart from their cells. Pins ``B`` of ``eco1_u_ring_node__0793_`` and ``__0817_`` now keep the
nets that the resizer's pin swaps gave them.

The edit step's log
-------------------

The release run below ran the edit stage from an empty ECO folder, so its log, lost in record 39,
exists again. It prints the same size (``396 cells added ..., 80 removed, 1025 nets routed
again``), and it shows how the mistied pins came about::

    eco1: placed patch, func at ss: setup WNS -14474324615910902473004855446208512.000 ns, hold WNS 0.173 ns

The two self-loops that the edit's repeater-tree search leaves (record 39) are combinational loops
in the edit's own timing session, so its setup figure is meaningless, and its ``repair_timing
-setup`` worked on three endpoints behind them (``u_ring_node/data_hold[1]`` first), with the pin
swaps on ``__0793_`` and ``__0817_`` among its moves. The repair rounds time the extracted wires
after the loops are mended, and their figures above are sound. The edit step is left as it is: its
search would need to skip the patch's own buffers, and that changes every later stage of the patch.

Sign-off of that build
----------------------

``make eco1-signoff`` on that layout passed every other check, and failed ``equiv``, ``rtl``,
``gatesim``, ``power`` and ``ir`` only because their pending rows of run 39 still stood (``fail pending/*: nothing fails under the pending row ...: remove the row``), and
``record``, since ``runs/signoff.csv`` had no row of release 1.2. The rows were removed. The
project's own checks passed: scan shift on all twelve chains (chain 3 with 1,000 flops, chain 11
with 101; the broken copy caught on chain 3 alone), the clock report, the Gray pointer report, the
floorplan check and the four-state simulation.

Release run
-----------

The release run is ``make eco1`` and then one ``make signoff`` in a clean checkout (``git clone`` of the repository)
whose build folder held release 1.1's stages of run 38, the release run of version 1.1 from an
empty build folder, and no release 1.2 stage. ``make eco1`` there, at commit 43c7e62, ran release
1.1's synthesis again, since its call of the flow had changed (``clean_synth`` and ``synth`` as two
calls), to the same netlist byte for byte, found every other release 1.1 stage current, and built
every release 1.2 stage from the patched copy: its synthesis, the patch, the edit, both repair
rounds, the final views and the GDS. Its databases (``edit.odb``, ``func.odb``, ``shift.odb``,
``final.odb``, ``final.def``, ``final.v``, ``chains.txt``, ``final.boxes``) equal those of the build
above byte for byte, and the GDS differs in its header dates only. The checkout was then moved to
commit cc0452a, whose flow inputs are the same (the Makefile's hand-off settings and folder guards
changed), and ``make signoff SIGNOFF_FLAGS=--record`` found every stage current and read::

    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: the command and every own check passed
    SIGNOFF PASS lohja_demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: the command and every own check passed

in about 65 minutes for both levels with their own checks. Release 1.2's checks in order::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      12 of 12 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          25 of 25 items passed
    PASS  lvs          11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed

``equiv`` proved 8,838 of 8,838 registers' next states equal to the resynthesized patched netlist,
and ``rtl`` 8,808 of 8,808 equal to the patched RTL. ``frozen`` found 406 cells added, 80 removed, 0
resized, 0 moved and 1,240 nets routed again, within the goals of 480, 100 and 1,250. Power on the
workload is 191.8 mW and the worst drop 0.535% of the supply (VDD), as in release 1.1. The own
checks on release 1.2's layout: scan shift on all twelve chains (chain 3 with 1,000 flops, chain 11
with 101), the clock report (``core_clk`` 3.438 ns of insertion and 0.547 ns of skew at ss, each
``rx_clkN`` at most 1.937 and 0.036 ns), the Gray pointer report (at most 2.564 ns and 0.420 ns of
spread), the floorplan check (45.01% at the floorplan, 50.07% as routed) and the four-state
simulation. The run wrote release 1.2's rows of ``runs/signoff.csv``; release 1.1's rows are
unchanged.

Worst slack, release 1.1 (run 38) against release 1.2 (this run), both from sign-off ``slack``:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - release 1.1
     - release 1.2
     - worst path of release 1.2
   * - ``func``, ss, setup
     - +0.083 ns
     - +0.083 ns
     - ``u_viterbi/u_acs/decision_valid`` to ``u_viterbi/u_acs/metric[178]``
   * - ``func``, ss, hold
     - +0.173 ns
     - +0.173 ns
     - ``u_equalizer/u_store_high/write_data_q[27]`` to the SRAM's ``din0[27]``
   * - ``func``, ff, setup
     - +4.929 ns
     - +4.929 ns
     - the FFT delay line's SRAM ``dout1[9]`` to ``read_data[9]``
   * - ``func``, ff, hold
     - +0.021 ns
     - +0.021 ns
     - ``u_equalizer/u_store_high/read_address_q[3]`` to the SRAM's ``addr1[3]``
   * - ``shift``, ss, setup
     - +20.258 ns
     - +20.258 ns
     - the FFT delay line's SRAM ``dout1[9]`` to ``read_data[9]``
   * - ``shift``, ss, hold
     - +0.060 ns
     - +0.065 ns
     - ``ring_in_data[8]`` to ``u_ring_node/ring_out_data[8]``
   * - ``shift``, ff, setup
     - +22.160 ns
     - +22.160 ns
     - the FFT delay line's SRAM ``dout1[9]`` to ``read_data[9]``
   * - ``shift``, ff, hold
     - +0.021 ns
     - +0.021 ns
     - ``u_equalizer/u_store_high/read_address_q[3]`` to the SRAM's ``addr1[3]``

Every worst path is release 1.1's. The shift-mode hold at ss gained 5 ps on the ring node's
bypass path, whose neighbourhood the patch routed again.

Hand-off of release 1.2
-----------------------

``make handoff`` (``RELEASE=1.2``, the default) in the same checkout, moved to commit 5c384e8, wrote
every view and report from the ECO database and ended ``every view and report written to
build/handoff``. Its figures::

    func ss_100C_1v60 setup: WNS +0.083 ns, TNS 0.000 ns, 0 violating endpoints
    func ss_100C_1v60 hold: WNS +0.173 ns, TNS 0.000 ns, 0 violating endpoints
    func ff_n40C_1v95 setup: WNS +4.929 ns, TNS 0.000 ns, 0 violating endpoints
    func ff_n40C_1v95 hold: WNS +0.021 ns, TNS 0.000 ns, 0 violating endpoints
    shift ss_100C_1v60 setup: WNS +20.258 ns, TNS 0.000 ns, 0 violating endpoints
    shift ss_100C_1v60 hold: WNS +0.062 ns, TNS 0.000 ns, 0 violating endpoints
    shift ff_n40C_1v95 setup: WNS +22.160 ns, TNS 0.000 ns, 0 violating endpoints
    shift ff_n40C_1v95 hold: WNS +0.021 ns, TNS 0.000 ns, 0 violating endpoints
    clock: every clock within its limits
    gray_report: every bus within its limits
    ir_report: every rail within its limit
    handoff_run: the hand-off run meets every item but last_byte_cycles, open on the pending list

The flat check, the hand-off's netlist, SPEF and SDC read with the kit's own views and no
database, gave the timing report's figures at ss::

    handoff: func ss_100C_1v60 setup, from the hand-off files 0.083 ns, timing report 0.083 ns
    handoff: func ss_100C_1v60 hold, from the hand-off files 0.173 ns, timing report 0.173 ns
    handoff: shift ss_100C_1v60 setup, from the hand-off files 20.258 ns, timing report 20.258 ns
    handoff: shift ss_100C_1v60 hold, from the hand-off files 0.062 ns, timing report 0.062 ns

The hand-off's own extraction gives 0.062 ns for the ``shift`` hold where sign-off's reads 0.065 ns.
The 40-symbol run on the patched copy delivered 2,880 of 2,880 bytes with no bit error
(``runs/40_handoff_run.txt``, a copy of the hand-off's report). Against release 1.1's hand-off of
run 38, the LEF abstract, the pin list and ``lohja_demod_shift.sdc`` are identical. In
``lohja_demod_func.sdc`` the clear flag's bound is added, and the ``core_clk`` and ``ring_clk``
port budgets name other reference registers, those nearest each clock's mean arrival once the new
flops count, with every value unchanged. The release notes were written from this run by
``scripts/release_notes.py`` at commit b0f184f of the same checkout, which adds the template's
section on what was not run, and ``runs/40_eco1_final.png`` is the layout picture that
``flow/eco1_image.py`` wrote of the ECO database, with the patch's 406 cells in red.

What was not checked
--------------------

- The ECO's edit stage still reports meaningless setup figures and repairs setup against them
  (above); only the repair rounds and sign-off judge the patch's timing.
- The repair rounds' own slew count (five pins in ``func`` before repair, three in ``shift``, by
  the SDC's limits at ss) disagrees with sign-off ``electrical``, which passed; it was not followed
  up.
- The early run on release 1.2's synthesized netlist still fails ``exceptions`` on the two scan
  output exceptions, retried in CI's run of this commit; the row stays in ``signoff/pending``.
- The last byte of a frame stays at 2,339 cycles against 2,160, open for both releases.

Machine note
------------

The first ``make handoff`` of release 1.2 ran with empty layout and work paths, since the Makefile
named the ECO's build folder after the hand-off's settings, which read it when they are defined.
Its clean-up then deleted a folder outside the build, the machine's home folder, which held the
base interpreter of the sign-off command's Python environment. The Makefile now names the folder
first, and the hand-off and copy targets refuse any folder outside ``build/``. The runs after that
used Debian's Python 3.11.2 as that environment's base (the environment's own packages unchanged),
and Python 3.13 for the project's scripts. The release run below was made after the change.
