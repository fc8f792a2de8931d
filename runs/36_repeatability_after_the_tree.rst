Run 36: repeatability of the stages after the clock tree
========================================================

Each stage after the clock tree that record 30 left open was run a second time in a checkout of its
own, from the main run's own input database, at the pinned thread counts (four for OpenROAD, eight
for the routing, ECO and closing stages), and its output database was compared byte for byte with
the main run's. The second runs shared the machine with the sign-off runs of records 34 and 35, so
their times are longer than a run alone.

.. list-table::
   :header-rows: 1

   * - stage
     - input and main run
     - second run
   * - ``route_global``
     - run 33's ``cts.odb``, commit 97061e4 (the routing scripts are those of dac4ec0)
     - 32 minutes; 20 bytes shorter, with the difference explained below
   * - ``route_detail``
     - the second run's own ``route_global.odb``, against run 33's ``routed.odb``
     - 45 minutes, about 23 of them stopped; identical, byte for byte
   * - ``eco_shift``
     - run 33's ``eco_func.odb``
     - 79 minutes; identical, byte for byte
   * - ``close``
     - run 33's ``eco.odb``, against run 34's ``closed.odb``, commit bfe2083
     - 30 minutes; identical, byte for byte
   * - ``final``, ``gds``
     - the second run's own ``closed.odb``, against run 35's files
     - 4 minutes; ``final.odb``, ``final.def`` and ``final.v`` identical, and ``final.gds`` the same
       but for the dates in its 501 library and structure headers

Together with records 30 and 32 every stage from synthesis to the GDS has now been run twice from
the same inputs. Each wrote the same database but the global route.

The global route's difference
-----------------------------

The two ``route_global.odb`` files are the same up to byte 75,455,034. From there five lists of 32-bit
ids differ in length by one entry each, and every other byte is the same once those entries are
taken out (a script walked both files and accounted for every differing byte by these five
entries). The lists hold instance pin ids, and each belongs to one access point of the pin access
data: two list the pins ``A`` and ``Y`` of ``u_viterbi/u_acs/_16901_`` (``clkinv_1``), and three list
``A``, ``B`` and ``Y`` of ``u_viterbi/u_acs/_29200_`` (``nor2_1``). Run 33's database holds each of
those pins twice in its list, the second run once. Both databases hold 142 other pins twice in the
same lists, so an access point's list gets a pin again whenever the pin's access is worked out again.
The two cells drive and load ``net1649`` and ``net1650``, nets that the routing stage's repair
created, so the repair's second pin access pass reached them once in one run and twice in the other.

The set of pins in every list is the same, and so is every access point, guide and wire. The
detailed route from the second run's database wrote run 33's ``routed.odb`` byte for byte, so the
difference does not reach any later stage. It was not traced into the router's code.

Not checked
-----------

The hand-off was not repeated in this session.
