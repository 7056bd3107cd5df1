Detailed route of p10 (route-13, stopped in pass 6)
===================================================

Route-13 routes grt-7's ``5_1_grt.odb`` with the router writing its
database after each pass (``drt_snapshots/``).

.. code-block:: text

   make route-resume NUM_CORES=12   # the repairs from 04:46, detailed routing from 05:35

Pin access took about 8 min. The passes, from the router's own lines
(``DRT-0199`` and ``DRT-0267``):

====== ============ ========= =========
pass   violations   minutes   peak GB
====== ============ ========= =========
0      179,592      47.7      47.8
1      65,038       48.2      47.8
2      59,431       30.9
3      24,737       28.1
4      19,786       20.6
5      17,688       18.6
====== ============ ========= =========

The session's landing stopped the run 40 % into pass 6 (17,274). This
route converges much more slowly than p9's (route-11: 90,757 after pass 0
and 3,178 after pass 3), and the first pass ran 12 minutes longer and
into 5 GB of swap. Where its violations lie has not been read; the
router's report after pass 5 is the first to look at, next to the two
93 % windows of the pending store after the tree stage (grt-7). Whether the
write queue's padding helped its own window has not been read either.

Snapshots ``drt_iter0.odb`` to ``drt_iter5.odb`` (about 445 MB each) are
kept in the build folder, and ``make route-detail-resume`` goes on from the
newest. None of them has been read back yet.

The machine was replaced before the next session, and the snapshots went
with p10's other stage results, unread. p10 is not finished; p11 follows
it from an empty build (``runs/cts-15.rst``).
