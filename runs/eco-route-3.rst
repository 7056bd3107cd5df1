Routing of the ECO on route-9 (eco-route-3)
============================================

``make eco-route NUM_CORES=12`` on eco-p8o's ``eco_placed.odb``, in the
checkout of commit 14a5ecc (the eco stamp matched, so the placed database
of eco-p8o's third attempt was kept). The step runs ``flow/eco_route.tcl``
at the 6 threads that ``DTF_ECO_THREADS`` pins.

The global route took 31 minutes and routed only the 10,822 nets that the
ECO had left without wires, 345,888 um. It ended with 4,190 edges over
capacity, most of them on the trunk layers:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1116252    48422       4.34%      2 /  0 / 111
   M3       1601997    68218       4.26%      1 /  1 / 26
   M4       1439101    73420       5.10%      3 /  0 / 103
   M5       2013522   117430       5.83%      0 /  1 / 22
   M6       1656633    85589       5.17%      6 /  2 / 2771
   M7       2043423   109853       5.38%      2 /  3 / 1157
   Total    9870928   502932       5.10%     14 /  7 / 4190
   [WARNING GRT-0115] Global routing finished with congestion.

The detailed router's first pass then grew to millions of violations in
twenty minutes, where route-9's own first pass over the whole block ended at
116,357:

.. code-block:: text

   Completing 10% with 0 violations.        elapsed 00:03:37
   Completing 20% with 2577282 violations.  elapsed 00:12:16
   Completing 30% with 3750101 violations.  elapsed 00:15:20
   Completing 40% with 3750101 violations.  elapsed 00:19:49, memory = 46376 MB

The machine's 47 GB were in use with 16 GB in swap, and the run was
stopped. The router's marker warnings name nets in the west strip (x about
26 um, y 131 to 139 um, the seed buffer's write queue, with `scan_en` tree
nets among them) and near x 144 um, y 115 um. No violation report was
written. The cause was traced afterwards (below).

Result
------

The ECO stage has not routed on this block in three trials (eco-route-1 and
eco-route-2 on route-7, this one on route-9). The flow now has a switch,
``DTF_ECO_STAGE`` in ``flow/config.mk``, set to 0 by commit e943176, with
which ``make eco`` and ``make eco-route`` copy the routed database, as the
stock flow does when it has no density fill. The release database is
therefore route-9 as routed, without the ECO's repairs. The ECO's placed
database is kept outside the repository for the trace of the cause.

Cause
-----

A trace on the two databases (``5_route.odb`` and the ECO's placed
database, read with the odb API) found that the ECO had not changed a
single kept wire itself. No net whose wire was kept has a new, moved or
resized instance, and the special wires, rows, tracks, vias and blockages
are the same. Every one of the 259,043 kept wires is instead exactly what
``extract_parasitics`` alone makes of ``5_route.odb``: OpenRCX rewrites the
wires of the database it extracts, in memory, and the ECO session wrote its
database after the extraction at its start. The rewrite

- drops all 460,226 patch wires that route-9's detailed router had added
  (most of them for minimum area), and shortens 2,735 M3 line ends on 2,321
  nets by 9 nm;
- orders each wire as a tree in which a path can climb through stacked
  vias and come back down. The detailed router's reader takes the layer
  after a via from the layer the path started on, so it puts 795,043
  segments of 202,031 nets on the wrong layer (a Python copy of the
  reader's rule; none on route-9's own wires). 3,134 of the 3,138 markers
  printed in the log lie on such a segment.

The router's own checker (``check_drc``) on one 20 x 20 um box at the
markers (x 20 to 40 um, y 125 to 145 um) gives the split. The checker stops
at 10,000 of a kind, so the last two counts are lower bounds.

=================================================== ===========
database                                            violations
=================================================== ===========
route-9 (``5_route.odb``)                           28
route-9 with only the patch wires removed           3,158
route-9 after ``extract_parasitics`` alone          >= 56,268
the ECO's placed database                           >= 52,003
=================================================== ===========

Fix
---

``flow/eco_extract.tcl`` extracts the routed database in a session that
writes only the SPEF, and ``flow/eco.tcl`` reads that SPEF. ``flow/eco_route.tcl``
writes ``6_1_fill.odb`` before it extracts for its closing figures. The ECO
has not run again with the fix, and the check ran on one box, not on the
whole die.

Second attempt: the placed database could not be read
-----------------------------------------------------

With the extraction in a session of its own, ``make eco`` was run again on
route-9 (checkout of commit 8fc186a, the ECO's own steps run directly). Its
figures were those of eco-p8o to the last digit (-128.2 ps before, -80.4 ps
after setup repair, 1,260 hold buffers, 2,646 instances moved or resized,
10,822 nets to route), which confirms that the SPEF read from the separate
session equals the in-session extraction. The routing step then stopped at
once:

.. code-block:: text

   [ERROR ORD-0054] odb file .../eco_placed.odb is invalid: basic_ios::clear: iostream error

The database was written in the same way twice, 434,911,673 bytes both
times, and neither could be read. A trace in small sessions found the cause
in the ECO session's start: it defined the extraction corner
(``define_process_corner``), and with no extraction after it the block's
"extracted" flag was left holding a stray byte (0x10 in this file) under
jemalloc, which the flow preloads. ``write_db`` took any non-zero value as
true and wrote 97 bytes of extraction fields, which ``read_db``, taking only
1 as true, skipped, so it read the rest of the block out of step. Removing
wires, fillers, resizing, new buffers, legalization and ``read_spef`` each
left a database that read back. Clearing that one byte in a copy made the
ECO's database readable, with 278,274 instances and 259,043 wired nets.

Commit d3d3d60 defines the corner just before each extraction.

Third attempt
-------------

``eco_route.tcl`` (with that fix) was started on the repaired copy of the
placed database at 23:54, beside the release run. The database read back,
and the global route gave the same figures as the first attempt (4,190
edges over capacity, 31 minutes). The detailed router read 0 violations at
10 % of its first pass, at 35 GB. It was held while the release run's
reports needed the memory, and stopped at 00:59 by a memory guard when a
sign-off check shared the machine (0 GB free, 9 GB of swap).

Fourth attempt
--------------

Started again at 01:06 with the machine to itself. The global route again
took 30 minutes with the same 4,190 edges over capacity. The detailed
router's first pass read 0 violations at 10 % (35 GB), and printed one
access fault:

.. code-block:: text

   [ERROR DRT-1231] Pin u_seed_buffer/u_write_queue/g_entry\[34\].word\[45\]$_DFF_P_/D does not have access point

Its memory then grew past the machine's 47 GB with nothing else running, and
the memory guard stopped it at 01:54 with 8 GB in swap, before the 20 % mark
at which the first attempt had read millions. The fixed database therefore
reads back and starts clean, but whether the first pass ends near route-9's
own count is still unknown. The next attempt needs fewer router threads for
less memory (route-9's whole detailed route peaked at 47.8 GB at 12), and
the access fault is the case that ``eco_route.tcl`` already answers by
taking the wires off the nets that lost access and routing again.
