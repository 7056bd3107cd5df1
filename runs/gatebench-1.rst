Gate-level bench of seed_burst (gatebench-1)
============================================

The write-first guard of commit 12141a3 is shown by the RTL bench, but
sign-off's RTL comparison loses register pairs from the tree stage on
(rtl-p9), so the RTL bench alone does not show that a layout still carries
the guard. ``make gate-bench`` runs the testbench's ``seed_burst`` case on a
netlist instead of the RTL (``scripts/gatebench``). Its last three events are
the write queue's three-event case, and on the RTL before the guard the
third of them processed 105 of its 128 seeds with ``SEED_DROP`` at 23.

We ran the target from a clone of commit 5697b96 with the new scripts, at
three threads, each netlist in its own build folder:

.. code-block:: text

   make gate-bench NETLIST=<netlist or database> GATE_BENCH_DIR=<folder>

The good netlists are copies from the layout pass of commit 5697b96, taken
while its flow ran. The RTL of that pass is commit 12141a3's.

- the synthesized netlist ``1_2_yosys.v``
- ``3_1_place_gp_skip_io.odb``, after global placement and scan stitching
- the placed database ``3_place.odb``
- the tree stage's step databases in ``cts_steps``: ``4_clock`` (the tree
  built), ``4_restitch`` (chains re-stitched by clock arrival),
  ``4_scan_hold`` (chain-link hold cells), ``4_repair_design`` (clock nets
  and design repaired) and ``4_setup`` (setup and hold repaired)
- the tree stage's own ``4_cts.odb``
- ``5_1_grt_repaired.odb``, the global route after its repairs, which the
  route stage writes before its port hold step

For the bad inputs we made two netlists:

- The RTL of commit 12141a3's parent, synthesized by the flow's own
  synthesis: ``make synth`` with ``DESIGN_JSON`` pointing at a folder that
  held that RTL and its ``design.json``, ``FLOW_WORK`` at a folder of its
  own and ``NUM_CORES=1`` (11 min, 1.2 GB). It has 194,447 instances.
- The netlist written from ``3_1_place_gp_skip_io.odb`` with the input of
  the inverter that drives ``u_seed_buffer/write_first`` tied to 1, so
  dispatch never yields to the queue.

Results
-------

Build and run are the script's own figures. Peak memory is that of the
largest single process, from ``/usr/bin/time``.

================================== ======= ======= ====== ======================
netlist                            build   run     peak   result
                                   (s)     (s)     (GB)
================================== ======= ======= ====== ======================
``1_2_yosys.v``                    335     1.1     3.0    PASS
``3_1_place_gp_skip_io.odb``       476     9.8     3.3    PASS
``3_place.odb``                    443     10.1    3.5    PASS
``4_clock.odb``                    508     8.7     3.5    PASS
``4_restitch.odb``                 618     11.6    3.5    PASS
``4_scan_hold.odb``                519     11.2    3.7    PASS
``4_repair_design.odb``            450     10.1    3.8    PASS
``4_setup.odb``                    559     9.2     3.8    PASS
``4_cts.odb``                      562     11.4    3.8    PASS
``5_1_grt_repaired.odb``           464     9.6     3.8    PASS
old RTL, ``1_2_yosys.v``           345     1.0     3.0    FAIL (expected)
``write_first`` tied low           441     10.0    3.3    FAIL (expected)
================================== ======= ======= ====== ======================

Writing a netlist from a database took 3 to 5 s. The placed netlist has
224,910 instances, the tree stage's database 270,203 and the repaired
global route 271,808.
On every good netlist the report is the same:

.. code-block:: text

   case seed_burst: pass in 10.1 s, 10 events, 10 register reads (7 checked)
     seeds processed by event: 0 128, 1 128, 2 128, 3 128, 4 128, 5 28, 6 90, 7 128, 8 128, 9 128
     SEED_DROP: 0 at cycle 3178 (expected 0), 0 at cycle 4904 (expected 0)
   GATE BENCH PASS

On the old RTL's netlist the third event of the case loses 23 seeds, and
the counter read at the end finds them, as on the RTL:

.. code-block:: text

   case seed_burst: FAIL in 1.0 s, 10 events, 10 register reads (7 checked)
     seeds processed by event: 0 128, 1 128, 2 128, 3 128, 4 128, 5 28, 6 90, 7 128, 8 128, 9 105
     CANDIDATES: 232 at cycle 3162 (not checked), 593 at cycle 4890 (expected 616)
     SEED_DROP: 0 at cycle 3178 (expected 0), 23 at cycle 4904 (expected 0)
     MISMATCH cycle 4529: expected event #9: event 9 summary: expected 128 candidates and 128 seeds, got 105 and 105
   GATE BENCH FAIL

With ``write_first`` tied low in the stitched netlist, every event still
reports 128 seeds processed and ``SEED_DROP`` stays 0, because the current
queue no longer refuses a seed. Events 8 and 9 lose candidates instead (125
and 80 of 128), so seeds that meet a full queue reach the engines wrong.
Which entries are hit was not traced. The run fails on the event summaries
and the candidate count (565 against 616).

Every database of the tree stage passes, so the write-first guard
survives the stage whose edits leave registers unpaired in sign-off's RTL
comparison (rtl-p9 on p9, rtl-p10 on this pass).

We also ran the placed netlist's binary by hand from four more starts
(seeds 2 and 3 at random, all ones and all zeros). All four passed with
the same events and reads.

Checks of the reused scripts
----------------------------

The cell-model step moved from the scan flush's ``run.sh`` into
``scan_flush.py models``, and ``bench.py`` of ``scripts/engines3`` takes
its design files, threads and time limits from the caller. After the
change the scan flush of ``3_1_place_gp_skip_io.odb`` passed (80 chains,
36,249 flops, build 285 s at 3 jobs, 3.3 GB), the renamed Vt copies were
byte for byte those of the shell version, and the three-engine bench passed
12 of 12 runs at three threads.

Not run
-------

- The route stage's ``5_1_grt.odb`` and the routed and final netlists of
  this pass, which did not exist yet.
- Cases other than ``seed_burst``, and three engines, on a netlist.
- Sign-off's own gate simulation, which is a separate check and was not
  run on this pass.
