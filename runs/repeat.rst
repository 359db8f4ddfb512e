Repeated builds of release 1.2
==============================

The PAUSE fix must start from release 1.2's ECO database and no other, so the
four finished databases of release 1.2 were built twice from a clean clone of
5b2a476 and compared by content digest (``scripts/db_digest.py``: the DEF as
written, the GDS with its time stamps set to zero).

.. list-table:: Digests of the two clean builds, first 16 hex digits
   :header-rows: 1
   :widths: 16 28 28

   * - Database
     - rel-12 (``make signoff``)
     - second build (``make LEVEL=... finish views``, then ``eco``)
   * - feedline, DEF
     - d12b473f04599ec0
     - d12b473f04599ec0
   * - feedline_eco, DEF
     - cae61a434a976eb4
     - cae61a434a976eb4
   * - tracker, DEF
     - cc10f323ee69b7d8
     - 27f2479f95b85472
   * - tracker_eco, DEF
     - 744fcf18008c9e2a
     - c3bc505dde8d0d23

The partition repeated exactly, and so did its GDS. The top did not. Its
stage digests, synthesized netlist and floorplan were the same in both
builds, and the placement logs part at the first timing-driven step::

   rel-12:  [INFO GPL-0107] Timing-driven: repair_design delta area: 22899.543 um^2 (+11.41%)
   second:  [INFO GPL-0107] Timing-driven: repair_design delta area: 15498.605 um^2 (+7.72%)

The top's placement, run three more times from the same floorplan with make
called directly, gave the second build's DEF each time, under load too, and
from a checkout at rel-12's path. Called through ``make all``, which calls
make again for each level as ``make signoff`` does, it gave rel-12's DEF.
The two environments differ in 22 variables. The first make reads the
Makefile with the default level, the partition, and exports the partition's
settings, and the top's make inherits every one that the top's settings do
not define. Only one of them is read by the top's scripts:
``REPAIR_MAX_SLEW = 0.6``, which ``read_constraints`` in
``flow/common/stage.tcl`` turns into a 0.6 ns slew bound for every repair.
Releases 1.0 to 1.2 were all built by ``make signoff``, so their tops were
repaired to 0.6 ns, and a top built alone was repaired to the library's
2.5 ns. The same cause explains the top's different placement and ECO in the
development build of run sp-1, which was built level by level.

The top's settings now give ``REPAIR_MAX_SLEW = 0.6`` themselves. With that
change, a build level by level on the second build's partition gave all
four of rel-12's digests, DEF and GDS, so release 1.2's databases are built
again however make is called. ``runs/start_digests.txt`` holds the digests of
rel-12, and the fix stage refuses an ECO database that differs from them
(``make start-digest-refuses-changed`` shows it refusing a DEF with one
comment line added).

The stage digests of the top did not change with the environment, because
they record only the settings that the level's own files set. A setting read
through the environment by a script and not named in the level's settings is
not guarded against this.
