Routing of the clock tree stage: route-7
========================================

Run: the route stage on cts-5's ``4_cts.odb`` (RTL cb46d79), flow of commit
690d701: global routing at 12 threads (``make route NUM_CORES=12``), then
detailed routing from the saved ``5_1_grt.odb``.

Global routing
--------------

Pin access and global routing gave the same result as route-6 (no overflow,
26.8 % usage, 2,425,049 um of wire; table in ``route-6.rst``); global routing
took 8 minutes. The tree builder's rules were taken off 1,493 nets as before.

The stock repair after global routing is off (``SKIP_INCREMENTAL_REPAIR``),
and ``flow/route_post.tcl`` repairs setup for 60 iterations (no last gasp)
and hold on the global-route parasitics, then legalizes and reroutes the
moved cells. It took 23 minutes. Flow SDC, both corners in one session:

.. code-block:: text

   Before repair on global-route parasitics:
   worst slack max -64.16
   worst slack min -32.56
   tns max -1123.94
   [INFO RSZ-0094] Found 52 endpoints with setup violations.
   [INFO RSZ-0059] Removed 39 buffers.
   [INFO RSZ-0051] Resized 189 instances: 14 up, 0 up match, 0 down, 175 VT
   [INFO RSZ-0046] Found 688 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   After repair on global-route parasitics:
   worst slack max -61.05
   worst slack min -3.38
   tns max -461.36

Setup repair reached -38.1 ps within its 60 iterations; after legalization
and rerouting the moved cells' nets, the worst path read -61.1 ps again. The
worst setup endpoints are the Kalman filter's stub registers of engine 0
(``u_kalman/stubs_5``); the last hold miss is a chain link in the seed
buffer's write queue (``u_write_queue/g_entry[23].word[30]`` SI, -3.4 ps),
where hold repair ended with RSZ-0064.

Detailed routing: memory
------------------------

The first attempt of detailed routing (12 threads, the C library's
allocator) grew to 40 GB by 20 % of its first pass and to 49 GB at 60 %, and
the kernel killed it for want of memory after 25 minutes (54,467 violations
counted by then, as usual for a first pass). Started again from the saved
``5_1_grt.odb`` at 10 threads with jemalloc preloaded, the same pass held
14 GB at 20 %. The Makefile now preloads jemalloc for the route and final
stages where the machine has it, and the machine had a 40 GB swap file added
as a guard (not part of the repository).

Detailed routing
----------------

Started again from the saved ``5_1_grt.odb`` (``make orfs-do-5_2_route
NUM_CORES=10`` with jemalloc preloaded), it finished clean in 2 hours 24
minutes (8,584 s in the router), 31 passes, peak 47.9 GB with the swap file
in use (the first pass rose to 45.7 GB at 90 %, then fell to 5 GB):

.. code-block:: text

   pass   violations          pass   violations
      0      122,148             8          127
      1       32,033             9           88
      2       28,997            10           33
      3        3,153            11           17
      4        1,039            12 to 14     15, 15, 11
      5          597            15 to 18     10, 10, 10, 2
      6          430            19 to 29     2, then 1
      7          269            30            0

Most of the first pass's violations were on M2 (end-of-line keep-out
38,124, shorts 11,872, metal spacing 3,028), where the cells' pins are
reached; the first three passes took 34, 37 and 23 minutes, and the rest
about 41 minutes together. The antenna check found no net or pin
violation, so no diode was needed (the platform has none). Wire:
1,994,683 um on M2 to M7 (M2 419,121; M3 640,347; M4 496,754; M5 172,985;
M6 207,762; M7 57,712), 2,964,661 vias. Fill cells (5_3_fillcell) took 21 s.

``runs/route-7.jpg`` is ``6_final.odb`` (route-7 through the final stage)
drawn by ``scripts/layout_picture.tcl`` with ``PICTURE_NETS=1``
(``QT_QPA_PLATFORM=offscreen`` on this machine, which has no display).
