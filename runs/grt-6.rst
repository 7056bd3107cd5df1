Global route of p9 (grt-6)
==========================

The route stage of ``make route NUM_CORES=10`` ran on cts-13's tree from
17:59 to 19:07 (1 h 8 min) and wrote ``5_1_grt.odb`` and ``5_1_grt.sdc``.
The session then crashed on its way out, in the detailed router's
destructor, so make stopped before detailed routing:

.. code-block:: text

   write_db /work/main/build/flow/results/asap7/dtf/base/5_1_grt.odb
   write_sdc -no_timestamp /work/main/build/flow/results/asap7/dtf/base/5_1_grt.sdc
   Signal 11 received
    4# drt::TritonRoute::~TritonRoute() in /usr/local/bin/openroad.bin

Both files were complete before the crash, and ``make route-detail`` starts
detailed routing from them. It was not started in this session, because it
could not end before the session's stop.

============================== ============ ============
global route                   grt-5 (p8o)  grt-6 (p9)
============================== ============ ============
overflow                       0            0
wire length                                 2,367,874 um
setup before repair (ps)       -74.2        -108.8
TNS before repair (ns)         -8.36        -13.72
hold before repair (ps)        -22.9        -19.0
slew misses before repair      597          514
setup after repair (ps)        -32.5        -58.9
TNS after repair (ns)          -0.31        -1.30
endpoints failing after                     98
hold after repair (ps)         +5.0         +5.0
slew misses after repair                    171
port hold buffers                           0
============================== ============ ============

The port hold step found no path from an input into a ``clk_csr`` register
under its margin (``FLW-0938 Port hold round 0: 0 paths``). The step was
written for ``scan_in[29]`` into a ``clk_csr`` register's scan input
(signoff-1, route-7). That path ends on an SI pin, which the narrowed hold
exception no longer covers, so the stage's main hold repair now sees it.

The worst setup endpoint after repair is the pending store's page choice
(``u_stub_binner/u_store/elder_memory[5]``), as after the tree. Setup is
26 ps worse than grt-5's, and route-9's routed extraction read about
100 ps worse than its global route. If that holds here, this layout will
miss setup at sign-off by more than release-1's -136.2 ps unless a
post-route repair closes the gap. It has not been measured.

Scan-link hold, with the sign-off SDC one corner a session
(``scripts/measure/scan_link_hold.tcl`` on ``5_1_grt.odb``, placement
parasitics, 3 threads a session), is as on the tree database (cts-13):

============ ============ ============== ============== ==============
mode, corner worst hold   worst SI of    worst SI of    links from
             at any pin   a ``clk``      a ``clk_csr``  ``clk_csr``
                          register       register       into ``clk``
============ ============ ============== ============== ==============
func, SS     +11.3 ps     +11.3 ps       +20.5 ps       +345.7 ps
func, FF     +6.8 ps      +7.5 ps        +8.7 ps        +165.2 ps
shift, SS    +21.3 ps     +21.3 ps
shift, FF    +7.6 ps      +8.3 ps
============ ============ ============== ============== ==============

TT was not probed, the parasitics are the placement estimate and not
sign-off's extraction, and no detailed route exists yet, so sign-off hold
on this layout is still to be shown. The layout picture is
``runs/grt-6.png`` (``make picture`` on ``5_1_grt.odb``).

Detailed route, first pass (route-10, stopped)
----------------------------------------------

``make route-detail NUM_CORES=12`` started from this global route at 19:25,
with jemalloc preloaded. Its first pass read:

.. code-block:: text

   Completing 20% with 16345 violations.
   Completing 50% with 42430 violations.
   Completing 80% with 72108 violations.
   Completing 90% with 72108 violations.

At 90 % of that pass, 44 minutes in, the machine's 47 GB were in use with
6.3 GB of swap, and the run was stopped at 20:10 for the session's stop.
route-9's first pass ended at 116,357 violations. Whether the pass fits in
memory at 12 threads is open; the next attempt should run at fewer threads.
