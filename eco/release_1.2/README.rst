Release 1.2's functional ECO
============================

These files add the clearing snapshot to release 1.1's routed layout as a functional ECO, which
made release 1.2. The main line carries that function in its RTL and lays it out anew, so no target
of the main line runs them, and CI does not read them. They are kept as they were at commit
03f693e, where they lie at the paths below and ``make signoff`` builds release 1.1, then release
1.2 as this ECO, and signs off both (runs, records 39 to 41). Run them in a checkout of that commit,
not from this folder.

.. list-table::
   :header-rows: 1

   * - file here
     - path at commit 03f693e
     - what it is
   * - ``clearing_snapshot_rtl.patch``, ``clearing_snapshot_tb.patch``
     - ``eco/``
     - the RTL and testbench changes of the ECO, applied to a copy of release 1.1's sources
   * - ``clearing_snapshot.sdc``
     - ``eco/``
     - the clear flag's timing bound, added to the functional constraints
   * - ``lohja_demod_eco1.json``
     - ``eco/``
     - the ECO level's design description for the sign-off command
   * - ``eco1_patch.py``
     - ``flow/``
     - writes the patch of cells and nets from the resynthesized netlist
   * - ``eco1.tcl``, ``eco1_repair.tcl``
     - ``flow/``
     - the edit of release 1.1's final database and the ECO's repair rounds in each mode
   * - ``eco1_image.py``
     - ``flow/``
     - the layout picture of the ECO's changed cells
   * - ``lohja_demod_eco1.toml``
     - ``signoff/``
     - the sign-off configuration of the ECO level
