.. Written by scripts/release_notes.py from the release run of commit 4622856,
   from scripts/release_notes_template.rst.

Lohja-DEMOD release 1.1
=======================

Release 1.1 hands ``lohja_demod`` to chip integration: the routed block in sky130hd, its views for
the top and the reports that they were checked with. The integration notes (Lohja-DEMOD integration
notes) tell you how to place, power, clock and constrain the block.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.1
   * - commit
     - ``4622856c9e880f7b9925b90ce3020aebbb160aa6``
   * - release run
     - ``make signoff`` and then ``make handoff`` in a clean checkout of that commit
   * - sign-off verdict
     - PASS

Verdict
-------

The whole sign-off run of the release ended with::

    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the final layout ended with::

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
     - 185,138,398
     - ``3f5911c1584af496962ea2aed6e6195ec014864aaeadd6bac5ca6f7fe8657501``
   * - ``lohja_demod.lef``
     - 59,223
     - ``bb8ca7288775d5495a3cc0e6cad44639b5df1902ffa391cff19524ba151bbd28``
   * - ``lohja_demod.v``
     - 22,595,310
     - ``289ed07830c3ec5148afc476423fdf777b43b332d153f6d8fbf5395c0716da37``
   * - ``lohja_demod.def``
     - 167,886,970
     - ``7cf310363052a88fa13b54748a395b4b60842fe7df7f196a58b9a104d8a6910e``
   * - ``lohja_demod_pins.txt``
     - 32,549
     - ``e9e2a544edab8f9aa6882d6f89bd256382909d8356ca0f29220845e0260b750c``
   * - ``lohja_demod_chains.txt``
     - 428,313
     - ``f095a678f26e5afdd113a18bb0b476e3f04e90d5f1b7daf85c9e3c416f74b57b``
   * - ``lohja_demod_ss_100C_1v60.spef``
     - 125,368,325
     - ``27b8fcf781d09bc5ea6b8d7956677185ba2485f88f95383fbab20dc4b2e284a3``
   * - ``lohja_demod_ss_100C_1v60.lib``
     - 94,852
     - ``ff6437cab40c1ef7eec695193f1a24b6c7c2032caa9e54c54c773f907e9417ca``
   * - ``lohja_demod_tt_025C_1v80.spef``
     - 123,740,141
     - ``4b494328cdde6388c94bb29ca5feb3a5afb00c7292910625a18bdd7b7ea08984``
   * - ``lohja_demod_tt_025C_1v80.lib``
     - 94,851
     - ``5c5be2a6047cafeaf784a69438bd01d36494d4befe0978897f31c2a5ed621bca``
   * - ``lohja_demod_ff_n40C_1v95.spef``
     - 122,227,339
     - ``1b572de312e8af5b22d43788704568141286ed1f3d8c6c99e943d2e3d8dd1e92``
   * - ``lohja_demod_ff_n40C_1v95.lib``
     - 94,852
     - ``2ec1ac3f1dc6db1c5feeb9d9054f7deeae24a90abd7782b4e1321fe770e11641``
   * - ``lohja_demod_func.sdc``
     - 55,913
     - ``01f8b3b8a92dc681a06a4c12e39d2f053d9f9634bf9aad58b3f3acf9e7de39b2``
   * - ``lohja_demod_shift.sdc``
     - 70,872
     - ``197437b330eed71ee439857d79165b6ffbf5b1ea9b299f2174c62adc0ff5f5b8``
   * - ``timing_func_ss_100C_1v60.rpt``
     - 89,735
     - ``197239743eac0816d1bc16e7305cbd6949d4a9e44434bfc697f9ff7715907d90``
   * - ``timing_func_ff_n40C_1v95.rpt``
     - 83,954
     - ``27ebacea6f1ce4f7756b9ce95a41ed8096cccb0b86f3a046b459961915d1e324``
   * - ``timing_shift_ss_100C_1v60.rpt``
     - 28,733
     - ``1e04ea0735a925abb22349fb2544da5c61d3650f21a087f8ffbc4710fcfeb0de``
   * - ``timing_shift_ff_n40C_1v95.rpt``
     - 28,686
     - ``6ce6cd4ba1620e8dbd979df896c2ec4ce580d968f2c8a11ba1c906b1220bd011``
   * - ``clock_report.txt``
     - 5,395
     - ``761b7687f6b67b382585c3e63a35b7ad70e70b9290b4a1825f68ca50d8cd89f7``
   * - ``gray_report.txt``
     - 9,127
     - ``cf19e48df1f80546b2e8b14be99d947452c28d915d959ce891a0d6ccb9b4035d``
   * - ``ir_report.txt``
     - 3,138
     - ``f7f36d93dd9fd33165874fe1e790dacb475348c384deef147229a3e4bf5c912e``
   * - ``handoff_run.txt``
     - 1,303
     - ``83e50e1ea5af83df3be4b9761ca77090ae1e1297b1e05cb85cbde064b7d1398f``
