Detailed route of p9 with pass snapshots (route-12)
===================================================

Route-11 showed that p9's detailed route needs more than one session, and a
stop loses every pass. This run routes the same global route (grt-6's
``5_1_grt.odb``) with the router writing its database after each pass
(``flow/detail_route_pre.tcl``), so that the next session can go on from the
last pass with ``make route-detail-resume``. The route inputs are those of
route-11; the hook adds only the snapshots.

.. code-block:: text

   make route-detail NUM_CORES=12        # jemalloc preloaded, started 04:24

Where route-11's last violations were
-------------------------------------

The router's reports of route-11 after passes 10 and 20 (``5_route_drc.rpt``
every fifth pass) place every violation but one or two in a window of 40 by
40 um at x 60 to 100 um and y 120 to 160 um:

=========== ========== ============== ===========================
after pass  violations in the window  with a ``u_seed_buffer`` net
=========== ========== ============== ===========================
10          419        414            281
20          149        148            98
=========== ========== ============== ===========================

Most are end-of-line keep-out and spacing on M2 to M4 and shorts on M2 to
M4. A count of ``5_1_grt.odb`` in that window (taps left out) gives
1,474 um2 of cells on 1,600 um2, or 92 %: the seed write queue
(``u_seed_buffer/u_write_queue``, 3,785 cells, 923 um2), 1,987 scan-link
hold cells (172 um2), 389 clock split buffers and 605 wire buffers. The
block holds 20,271 scan-link hold cells and 3,075 clock split buffers in all.
The tail of the route is therefore one crowded window on one thread, not
the block as a whole. The next layout pass, p10 (commit 2db5e39), pads
every cell of the write queue by one site a side in each legalization from
the tree stage on.

Passes
------

Pass 0 took 35.7 minutes and ended at 90,757 violations as in route-11
(the router's figure at 10 % of pass 1 is the 116,091 that route-11's table
gives), with a peak of 47.7 GB and 4 GB of swap. Its snapshot
(``drt_iter0.odb``, 438 MB) was read back in a session of its own: the
design loads, the global router reports its routes, and 270,086 of 270,244
nets carry wires and guides.

The run went on at the same counts as route-11 (pass 1 took 37.3 minutes
with a peak of 47.8 GB, and pass 13 ended at 260 violations) and was in
pass 16 when the session ended, which stopped it. Before the next session
the machine was replaced, and the build folder with the snapshots, the
global route and the log went with it. So ``make route-detail-resume`` has
not been run on a real stop, and p9 has no routed database. The next layout
is made from an empty build (p10).

=========== ============ ======================
pass        violations   time
=========== ============ ======================
0           90,757       35.7 min, 47.7 GB peak
1           not kept     37.3 min, 47.8 GB peak
13          260
16          not reached  stopped by the session's end
=========== ============ ======================
