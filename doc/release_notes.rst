.. Template of the release notes. scripts/release_notes.py fills the fields in braces from the
   release run (make signoff and make handoff from a clean checkout) and writes the notes to
   build/handoff/release_notes.rst, which then replace this file in the release commit.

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
     - {commit}
   * - release run
     - ``make signoff`` and then ``make handoff`` in a clean checkout of that commit
   * - sign-off verdict
     - {verdict}

Verdict
-------

The whole sign-off run of the release ended with::

    {verdict_line}

The project's own checks on the final layout ended with::

    {own_checks_line}

Pending items
-------------

These items were open in the release run. Each row is the project's pending list as committed, with
the figure of the run that set it and its cause.

{pending_table}

What was run
------------

{run_text} The table gives each check's outcome in the release run, with the items that passed.

{checks_table}

Hand-off files
--------------

``make handoff`` wrote these files to ``build/handoff``. Their digests identify the files that the
top receives.

{files_table}
