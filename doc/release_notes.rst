.. Written by scripts/release_notes.py from the release run of commit dac4ec0,
   from scripts/release_notes_template.rst.

Lohja-DEMOD release 1.0
=======================

Release 1.0 hands ``lohja_demod`` to chip integration: the routed block in sky130hd, its views for
the top and the reports that they were checked with. The integration notes (Lohja-DEMOD integration
notes) tell you how to place, power, clock and constrain the block.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.0
   * - commit
     - ``dac4ec04f0beb0acf5e12907b892ae5a211404e4``
   * - release run
     - ``make signoff`` and then ``make handoff`` in a clean checkout of that commit
   * - sign-off verdict
     - FAIL

Verdict
-------

The whole sign-off run of the release ended with::

    SIGNOFF FAIL lohja_demod (not signed off): 26 passed; failed: rtl, antenna, drc; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the final layout ended with::

    signoff: failed: sign-off

Pending items
-------------

These items were open in the release run. Each row is the project's pending list as committed, with
the figure of the run that set it and its cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure and cause
   * - ``lohja_demod:antenna:nets``
     - 1 net over the antenna ratio in runs, record 33: the clock input of the gate copy u_fft_gate/u_cell_c0706_1 (sdlclkp_4), 618 against 400 on met3, on a 224 um leaf net of the core clock's H-tree without a diode; the closing stage leaves functional clock nets alone, so the diode must come with the tree or with a reroute of that net
   * - ``lohja_demod:drc:rule/npc.2``
     - 1 npc.2 marker (n-implant spacing) at (940.57, 1306.44) in runs, record 33, where the o21ai_0 u_fft/g_pair[0].g_memory.u_first/u_butterfly/_0578_ abuts its conb_1 tie cell _0578__119; the pair abuts from the detailed placement on, which places tie cells without padding because the legalizer crashed in its padding check on this netlist; a scripted move of each tie cell off such a neighbour after legalization is the fix still to write
   * - ``lohja_demod:rtl:registers``
     - 4 of 8,798 registers' next states differ from the RTL in runs, record 33 (u_equalizer reliability_12[6] and reliability_difference_10[6] to [8]), while equivalence and the gate-level bench pass; the check lists them as unmatched, beside 25 RTL registers without a partner and equalizer registers found only in the netlist (target[1][6], [14], [22], [30]), which points to registers that synthesis merged or renamed, not yet shown; run 30 passed this check
   * - ``last_byte_cycles``
     - 2,339 core cycles from the last sample of a frame to its last byte, against two symbol periods (2,160), in bench run handoff (runs, record 33); the three FFT slots and the traceback of the last symbol set a floor of about 2,220 cycles (specification, Latency of the last byte)

What was run
------------

Every check of the sign-off command ran. The table gives each check's outcome in the release run, with the items that passed.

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
     - fail
     - 5 of 6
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
     - fail
     - 0 of 1
   * - ``power``
     - pass
     - 7 of 7
   * - ``ir``
     - pass
     - 2 of 2
   * - ``drc``
     - fail
     - 3 of 4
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

Hand-off files
--------------

``make handoff`` wrote these files to ``build/handoff``. Their digests identify the files that the
top receives.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``lohja_demod.gds``
     - 185,142,744
     - ``1d67cfceddce37afee3452b11dc6f6296b3b46dcdf49917a12e74b44d00fcccb``
   * - ``lohja_demod.lef``
     - 59,223
     - ``bb8ca7288775d5495a3cc0e6cad44639b5df1902ffa391cff19524ba151bbd28``
   * - ``lohja_demod.v``
     - 22,595,143
     - ``d44f504f4427f6b43d761ff61ffafdbf94c35f3bd004c6b6010c473d7ba69142``
   * - ``lohja_demod.def``
     - 167,890,241
     - ``ce17ff1dc92e83360f856a362bae79b6958d89fe85a6dfdbbef419754f8dd61c``
   * - ``lohja_demod_pins.txt``
     - 32,549
     - ``e9e2a544edab8f9aa6882d6f89bd256382909d8356ca0f29220845e0260b750c``
   * - ``lohja_demod_chains.txt``
     - 428,313
     - ``f095a678f26e5afdd113a18bb0b476e3f04e90d5f1b7daf85c9e3c416f74b57b``
   * - ``lohja_demod_ss_100C_1v60.spef``
     - 125,376,602
     - ``621f9166519acb58fbf0071322eef37c71b01a7b374b3177c7d7a48ea7a00e42``
   * - ``lohja_demod_ss_100C_1v60.lib``
     - 94,852
     - ``5f4997c1f1226bdf73742823ac2f6586d74dc5a0a4e740b14789a46996aac573``
   * - ``lohja_demod_tt_025C_1v80.spef``
     - 123,748,526
     - ``1c5fd0b06fb36c0d263862649b3bde67b99fc9c6d8b2cd4438eafd4833751f81``
   * - ``lohja_demod_tt_025C_1v80.lib``
     - 94,851
     - ``f3ac6d55fc52b5424f4f570eaaeb2279585c8203d5814ef6cac9108eef92e403``
   * - ``lohja_demod_ff_n40C_1v95.spef``
     - 122,231,573
     - ``3b3f97a3e67d14b0d388741d151adf813b8c8fff91b158ebc0e1ff541ef894d8``
   * - ``lohja_demod_ff_n40C_1v95.lib``
     - 94,852
     - ``fe39f97392b7ceacd3d9923dd9d9c4e21a8cc5b299b525035e8bf5196fe5e095``
   * - ``lohja_demod_func.sdc``
     - 55,913
     - ``286e269f784317d8a617ce1035a2050e73b1f7c2fbf1e34224f8ddc8403003ac``
   * - ``lohja_demod_shift.sdc``
     - 70,600
     - ``d52f3bb1a5e61f2c2876e7881320116c8d87fee515fa29987df8dd43f844a69b``
   * - ``timing_func_ss_100C_1v60.rpt``
     - 89,735
     - ``5b04eb23a20e566a392e5bd8bda56138df8fbc9b4dbde3239cad2b277be1a57d``
   * - ``timing_func_ff_n40C_1v95.rpt``
     - 83,954
     - ``054c2797153949dece5652d5a1c7966a603b208d705ff8cad19daa7197368e62``
   * - ``timing_shift_ss_100C_1v60.rpt``
     - 28,733
     - ``95b43cb32bf5d78ff773c89281d6f70ae97c85ec79379498727677f844f844ac``
   * - ``timing_shift_ff_n40C_1v95.rpt``
     - 28,686
     - ``f156dd4db17f4f3c0c16f27fe7a1a03bd4632844e5dfb00f111822d39b7d2115``
   * - ``clock_report.txt``
     - 5,395
     - ``43bc60414ca1b5818a0cda40986c38ea4b39ccc1c618e143af007b272a75356a``
   * - ``gray_report.txt``
     - 9,127
     - ``e04fb5942f5a223bf3a7dc8255d5b00f1b75419495dd61024986a8a0c02935b7``
   * - ``ir_report.txt``
     - 3,138
     - ``f7f36d93dd9fd33165874fe1e790dacb475348c384deef147229a3e4bf5c912e``
   * - ``handoff_run.txt``
     - 1,303
     - ``83e50e1ea5af83df3be4b9761ca77090ae1e1297b1e05cb85cbde064b7d1398f``
