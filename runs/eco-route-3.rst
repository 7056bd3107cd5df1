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
written, so the kinds of violation are not known.

Result
------

The ECO stage has not routed on this block in three trials (eco-route-1 and
eco-route-2 on route-7, this one on route-9). The flow now has a switch,
``DTF_ECO_STAGE`` in ``flow/config.mk``, set to 0 by commit e943176, with
which ``make eco`` and ``make eco-route`` copy the routed database, as the
stock flow does when it has no density fill. The release database is
therefore route-9 as routed, without the ECO's repairs. The ECO's placed
database is kept outside the repository for the trace of the cause.
