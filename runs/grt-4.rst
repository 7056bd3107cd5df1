Route stage on the smaller tree (grt-4, p8m)
============================================

What ran
--------

p8m is p8j's placement (p8d's netlist, commit 237408a's synthesis) with
the tree of commit 8593a01: the tree builder given BUFx8 and BUFx12f with a
BUFx12f root (cts-11). Its route stage is that of commit 7523d14 (the same
scripts and settings as main's), run by the stock makefile's target for
`5_1_grt.odb` at 4 threads with jemalloc, in a clone whose flow files equal
main's at 8593a01.

.. code-block:: text

   [INFO FLW-0957] M6 and M7 derated by 0.10 for global routing
   Took 1127 seconds: pin_access
   Total         13578781       3206950           23.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2321058 um
   worst slack max -62.57
   worst slack min -12.77
   tns max -3437.28
   max slew violations: 476
   [INFO FLW-0960] Slew repair holds 2345 nets of the paths under 10 ps of setup slack
   [INFO RSZ-0038] Inserted 664 buffers in 445 nets.
   After slew repair:
   worst slack max -142.19
   ...
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -142.189 |    -9424.1 |    -6001.5 |    296 | u_engine\[0\].u_kalman/stubs_5\[8\]$_DFF_P_/D
      10* |       5 |       4 |        0 |      0 |     0 |    -0.0% |  -62.570 |    -9208.4 |    -5789.1 |    296 | u_stub_binner/u_store/elder_memory\[4\]$_SDFF_PN0_/D
   After setup repair:
   worst slack max -26.87
   tns max -193.10
   max slew violations: 107
   [INFO RSZ-0032] Inserted 278 hold buffers.
   After hold repair:
   worst slack max -26.87
   worst slack min 5.00
   [INFO FLW-0938] Port hold buffers: 0
   max displacement           20.0 u
   Took 2773 seconds: source /var/cache/run-p8m/flow/route_post.tcl
   write_db .../5_1_grt.odb
   write_sdc -no_timestamp .../5_1_grt.sdc
   Signal 11 received
    5# drt::TritonRoute::~TritonRoute() in /usr/local/bin/openroad.bin
    6# ord::OpenRoad::~OpenRoad() in /usr/local/bin/openroad.bin
   Elapsed time: 1:12:09[h:]min:sec. ... Peak memory: 9478696KB.

The session ended with a segmentation fault in the detailed router's
destructor as OpenROAD exited, after it had written `5_1_grt.odb` and its
SDC, so make counted the stage as failed. The database was read back whole
by the detailed route that followed (below). The crash was not traced; p8j's
first route session crashed elsewhere (grt-3).

Result
------

======================================= ============== ==============
route stage, global-route parasitics    p8j (grt-3)    p8m
======================================= ============== ==============
setup before repair (ps)                -110.3         -62.6
TNS before repair (ns)                  -28.9          -3.44
hold before repair (ps)                 -97.7          -12.8
slew misses before repair               2,173          476
setup after the slew repair (ps)        -154.9         -142.2
slew buffers                            1,659          664
setup after setup repair (ps)           -63.9          -26.9
TNS after setup repair (ns)             -4.96          -0.19
failing endpoints after it              --             29
hold buffers                            982            278
hold after hold repair (ps)             +5.0           +5.0
slew misses at the end                  230            107
bins of 20 um at 0.75 or more           32             28
======================================= ============== ==============

The slew pass still costs setup: its worst, `u_engine[0].u_kalman/stubs_5[8]`,
was not among the held paths' nets and was back at -62.6 ps after ten
iterations of the setup repair. The end of the stage is the best of this
RTL so far: -26.9 ps with 29 endpoints under zero, worst in the stub
store's `elder_memory` registers.

The densest bins hardly moved (0.957 at x 240 to 260, y 120 to 140 um): the
store and the write queue are still packed, with flops at 41 to 50 % of
their area.

Detailed route
--------------

`make route-detail NUM_CORES=12` started from this database at 03:35 and
read it back whole (pin access about 19 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 113727.
   [INFO DRT-0267] cpu time = 06:15:35, elapsed time = 00:34:47, memory = 4491.50 (MB), peak = 47803.53 (MB)
   [INFO DRT-0199]   Number of violations = 30445.
   [INFO DRT-0267] cpu time = 06:10:33, elapsed time = 00:36:13, memory = 4707.88 (MB), peak = 47803.53 (MB)
       Completing 80% with 26367 violations.

======================== ========== ========== ==========
violations after         route-7    p8j        p8m
======================== ========== ========== ==========
0th iteration            122,148    226,289    113,727
1st iteration            32,033     114,873    30,445
2nd iteration            28,997     111,398    26,367 at 80 %
======================== ========== ========== ==========

It converged like route-7's, which ended with no violation after 31
passes in 2 h 24 min, so this one would have needed until about 06:20,
after the latest time this session could land. It was ended unfinished by
this stop's landing at about 05:20. The next session starts it again from
the same `5_1_grt.odb`.
