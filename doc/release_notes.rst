.. Written by scripts/release_notes.py from the release run of commit b0f184f,
   from scripts/release_notes_template.rst.

Lohja-DEMOD release 1.2
=======================

Release 1.2 hands ``lohja_demod`` to chip integration with the clearing snapshot: a write to
``SNAPSHOT_CLEAR`` (0x0A) takes the status bank and restarts the counters, and ``ID`` reads
0x4C4A0002 (Lohja-DEMOD interface, section Clearing snapshot). It was made as a functional ECO on
release 1.1's routed layout, which stays buildable and signed off as it was. The ports, pins, pin
order and outline are those of release 1.1, and the scan chains of the ring node and of one core
chain are one flop longer. The integration notes (Lohja-DEMOD integration notes) tell you how to place,
power, clock and constrain the block.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.2
   * - commit
     - ``b0f184fc633416c46d78821cdab4ff92d966c109``
   * - release run
     - run 40: in a clean checkout whose build folder held release 1.1's stages of run 38 and no release 1.2 stage, ``make eco1`` at commit 43c7e62 built release 1.2, ``make signoff SIGNOFF_FLAGS=--record`` at commit cc0452a (the same flow inputs) found every stage current and signed off both releases, and ``make handoff`` at commit 5c384e8 (the hand-off run's report header and the sign-off record changed) wrote release 1.2's files; the notes were written at the commit named above, which adds the template's section on what was not run
   * - sign-off verdict, release 1.2
     - PASS
   * - sign-off verdict, release 1.1, on which the ECO was made
     - PASS

Verdicts
--------

The sign-off run of release 1.2 ended with::

    SIGNOFF PASS lohja_demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks on release 1.2's layout ended with::

    signoff: the command and every own check passed

The sign-off run of release 1.1 ended with::

    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on release 1.1's layout ended with::

    signoff: the command and every own check passed

Pending items
-------------

These items were open in the release run. Each row is the project's pending list as committed, with
the figure of the run that set it and its cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure and cause
   * - ``last_byte_cycles``
     - 2,339 core cycles from the last sample of a frame to its last byte, against two symbol periods (2,160), in bench run handoff (runs, record 33); the three FFT slots and the traceback of the last symbol set a floor of about 2,220 cycles (specification, Latency of the last byte)
   * - ``early/lohja_demod_eco1:exceptions:paths``
     - tool: the early run on the synthesized netlist of release 1.2 finds no path for set_max_delay and set_false_path -to scan_out* (constraints/func.sdc, lines 60 and 61), because the scan outputs are tied low until the flow stitches the chains, although its help leaves exceptions unjudged on unstitched chains; the whole run judges both on the stitched layout

What was run
------------

Release 1.2: Every check of the sign-off command ran. The table gives each check's outcome, with the items that passed.

.. list-table::
   :header-rows: 1

   * - check
     - outcome
     - items passed
   * - ``lock``
     - pass
     - 1 of 1
   * - ``design``
     - pass
     - 14 of 14
   * - ``bench``
     - pass
     - 20 of 20
   * - ``coverage``
     - pass
     - 3 of 3
   * - ``mutants``
     - pass
     - 2 of 2
   * - ``gatesim``
     - pass
     - 24 of 24
   * - ``size``
     - pass
     - 2 of 2
   * - ``equiv``
     - pass
     - 6 of 6
   * - ``rtl``
     - pass
     - 6 of 6
   * - ``structure``
     - pass
     - 6 of 6
   * - ``crossings``
     - pass
     - 8 of 8
   * - ``frozen``
     - pass
     - 7 of 7
   * - ``placement``
     - pass
     - 4 of 4
   * - ``macros``
     - pass
     - 11 of 11
   * - ``grid``
     - pass
     - 7 of 7
   * - ``routing``
     - pass
     - 6 of 6
   * - ``antenna``
     - pass
     - 1 of 1
   * - ``power``
     - pass
     - 7 of 7
   * - ``ir``
     - pass
     - 2 of 2
   * - ``drc``
     - pass
     - 3 of 3
   * - ``lvs``
     - pass
     - 11 of 11
   * - ``corners``
     - pass
     - 12 of 12
   * - ``parasitics``
     - pass
     - 3 of 3
   * - ``slack``
     - pass
     - 48 of 48
   * - ``clocks``
     - pass
     - 22 of 22
   * - ``electrical``
     - pass
     - 19 of 19
   * - ``sdc``
     - pass
     - 25 of 25
   * - ``constrained``
     - pass
     - 19 of 19
   * - ``exceptions``
     - pass
     - 3 of 3
   * - ``rebuilt``
     - n/a
     - 0 of 0
   * - ``levels``
     - n/a
     - 0 of 0
   * - ``goals``
     - pass
     - 5 of 5
   * - ``faults``
     - n/a
     - 0 of 0
   * - ``record``
     - n/a
     - 0 of 0

Release 1.1: Every check of the sign-off command ran.

.. list-table::
   :header-rows: 1

   * - check
     - outcome
     - items passed
   * - ``lock``
     - pass
     - 2 of 2
   * - ``design``
     - pass
     - 14 of 14
   * - ``bench``
     - pass
     - 20 of 20
   * - ``coverage``
     - pass
     - 3 of 3
   * - ``mutants``
     - pass
     - 2 of 2
   * - ``gatesim``
     - pass
     - 24 of 24
   * - ``size``
     - pass
     - 2 of 2
   * - ``equiv``
     - pass
     - 6 of 6
   * - ``rtl``
     - pass
     - 7 of 7
   * - ``structure``
     - pass
     - 6 of 6
   * - ``crossings``
     - pass
     - 7 of 7
   * - ``frozen``
     - n/a
     - 0 of 0
   * - ``placement``
     - pass
     - 4 of 4
   * - ``macros``
     - pass
     - 11 of 11
   * - ``grid``
     - pass
     - 7 of 7
   * - ``routing``
     - pass
     - 6 of 6
   * - ``antenna``
     - pass
     - 1 of 1
   * - ``power``
     - pass
     - 7 of 7
   * - ``ir``
     - pass
     - 2 of 2
   * - ``drc``
     - pass
     - 3 of 3
   * - ``lvs``
     - pass
     - 11 of 11
   * - ``corners``
     - pass
     - 12 of 12
   * - ``parasitics``
     - pass
     - 3 of 3
   * - ``slack``
     - pass
     - 48 of 48
   * - ``clocks``
     - pass
     - 22 of 22
   * - ``electrical``
     - pass
     - 19 of 19
   * - ``sdc``
     - pass
     - 25 of 25
   * - ``constrained``
     - pass
     - 19 of 19
   * - ``exceptions``
     - pass
     - 3 of 3
   * - ``rebuilt``
     - n/a
     - 0 of 0
   * - ``levels``
     - n/a
     - 0 of 0
   * - ``goals``
     - pass
     - 2 of 2
   * - ``faults``
     - n/a
     - 0 of 0
   * - ``record``
     - n/a
     - 0 of 0

What was not run
----------------

- Checks that the sign-off command found not applicable are named in each verdict above, with the
  command's reason in its report.
- The 40-symbol hand-off run simulates the patched RTL. The final netlist runs the bench's sign-off
  list in ``gatesim``, not the 40-symbol run.
- Flat timing across a hierarchy does not apply: ``lohja_demod`` is one flat level.
- The SRAMs have a typical view only, so every figure through them at ss and ff, and their share of
  power and drop, are estimates (Lohja-DEMOD integration notes, section SRAM views and estimates).
- The early run of release 1.2 on its synthesized netlist, which CI makes, is not part of the
  release run; its open item is on the pending list above.

Hand-off files
--------------

``make handoff`` wrote these files of release 1.2 to ``build/handoff`` from the ECO's layout. Their
digests identify the files that the top receives.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``lohja_demod.gds``
     - 185,526,194
     - ``04b8b4a0673c5512b78c671ebd93926d78b64979891ecd1eb8fdf76a57daf475``
   * - ``lohja_demod.lef``
     - 59,223
     - ``bb8ca7288775d5495a3cc0e6cad44639b5df1902ffa391cff19524ba151bbd28``
   * - ``lohja_demod.v``
     - 22,645,920
     - ``0c7522c6afaaff7c66562bf8931451172f2cce769b54842d49f790b54eb9f838``
   * - ``lohja_demod.def``
     - 168,206,246
     - ``60b90c5c140be2e6b06648a7475bbc314f4e09341d484fbf444e0b115bef11fe``
   * - ``lohja_demod_pins.txt``
     - 32,549
     - ``e9e2a544edab8f9aa6882d6f89bd256382909d8356ca0f29220845e0260b750c``
   * - ``lohja_demod_chains.txt``
     - 428,413
     - ``05887d2c56e82af5bf26f873bd8897e0e339ae3885c62b2f06917e0586c77d60``
   * - ``lohja_demod_ss_100C_1v60.spef``
     - 125,874,838
     - ``f40ae650b17e0434e42227b721f73fbbb6a60080c6a98c97bc8b0e8ceef20596``
   * - ``lohja_demod_ss_100C_1v60.lib``
     - 94,852
     - ``d8273a838a412098c63878d8af74afdec8163ed286e5fa69a55080be8863849c``
   * - ``lohja_demod_tt_025C_1v80.spef``
     - 124,238,972
     - ``0687b6a0b58012c6b9ad112909cfc545ba567bd50798b31156707c4700f2d318``
   * - ``lohja_demod_tt_025C_1v80.lib``
     - 94,851
     - ``80eb4a1b9e9acd520c4c053c2e9b68192cc32cb5fcb50422e69ccc29b3d80622``
   * - ``lohja_demod_ff_n40C_1v95.spef``
     - 122,716,292
     - ``0881af279633e162e0badfea31f429b38aa7750320f585567368b497c1afa753``
   * - ``lohja_demod_ff_n40C_1v95.lib``
     - 94,852
     - ``324728dfb068d7d89d9f2e5414bd5a831a67718e45a5ec11ca00678b44a510bc``
   * - ``lohja_demod_func.sdc``
     - 55,911
     - ``e199ce1dfa917ccab3cc4a7dfba7dafb2862fe164bb528b8c809644aa171b0ea``
   * - ``lohja_demod_shift.sdc``
     - 70,872
     - ``197437b330eed71ee439857d79165b6ffbf5b1ea9b299f2174c62adc0ff5f5b8``
   * - ``timing_func_ss_100C_1v60.rpt``
     - 90,037
     - ``d830ca30bf74dd6a6c427872559d6b1f3cc938e0b9d06facd5783f5d7bf8400a``
   * - ``timing_func_ff_n40C_1v95.rpt``
     - 84,259
     - ``4dd8f1bed0f76a409626ef87dc778707f8a74a41cb6f5e23906ee6135979541a``
   * - ``timing_shift_ss_100C_1v60.rpt``
     - 28,590
     - ``1302f753c97f8b0a1c8cbe77448e3e96984c8744fc039078f73df704e0328299``
   * - ``timing_shift_ff_n40C_1v95.rpt``
     - 28,686
     - ``12751d20026c11f39dd57ca5090d2625712fa73ba82ca9f4ab16d0d791b12cef``
   * - ``clock_report.txt``
     - 5,398
     - ``116efceede67d8a011aaf8e7e61075486336196d56a7a54e473b724646af0260``
   * - ``gray_report.txt``
     - 9,127
     - ``16469a07d9e07e51e6fe6dc75da6b90bbafa0fcdf28712e75ca6bb1e74660776``
   * - ``ir_report.txt``
     - 3,143
     - ``0012c01722b0e813907107e13ae300861be959a29a8c809f45fbd90463dadb40``
   * - ``handoff_run.txt``
     - 1,347
     - ``1153fd9d9b232c24ceb769b982c60d30eb3cf767b637e0e15beff5ddd1a9a8a1``
