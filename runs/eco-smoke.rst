ECO clock step on route-7's routed database (eco-smoke)
================================================================

The clock step of the post-route ECO (commits 38c67e9 and f4f4c03: clock
drivers sized up where a clock load is over 46 ps, then a repeater at a
single load still over it) had run only in a probe on p8i's tree with the
placement estimate, where it found that tree's 7,905 clock nets and took
the seed buffer SRAM's clock pin from 68.1 to 19.8 ps. Before a whole ECO
relies on it, `flow/eco.tcl` ran on a copy of route-7's `5_route.odb` (the
last routed database, of the older RTL), by `make orfs-run` with its own
work folder and the setup and hold repairs cut to 5 and 20 iterations.
Three sessions, then a fourth that timed the queries:

================ ==================================================== ==========================================
session          clock step as run                                    end
================ ==================================================== ==========================================
1 (3 threads)    after the tie cells; walk through any load's cell    killed by the kernel's OOM killer at 34 GB,
                                                                      in the clock step (detailed routing of
                                                                      p8j held about 28 GB at the same time)
2 (6 threads)    after the tie cells; walk through buffers,           segmentation fault in an OpenSTA pin set
                 inverters and clock gates only (6,094 clock nets)    within 30 s of the first slew query
3 (6 threads)    before any cell is added or removed                  first sizing round unfinished after
                                                                      9 minutes at 1.2 cores, 7.7 GB; stopped
================ ==================================================== ==========================================

The walk of the first session followed every load's outputs, so that a
register's data pin on a clock net (the divider's, say) would lead it into
the data network; it now goes on through buffers, inverters and clock
gates only. The crash of the second session came with the tie cells made
in odb before the first slew query, so the step now runs before any cell
changes. What makes the third session's round slow was not traced; each
net's loads are read one `get_property slew_max` at a time on extracted
parasitics at two corners.

A fourth session timed the step's queries on the same extracted database
(`make orfs-run` with a probe script): the first `get_property slew_max`
took 106 ms, 50 more took 441 ms (about 9 ms each, so about 7 minutes for
the 45,000 or so clock loads of one round), 50 `get_pins -of_objects` on
leaf nets took 82 ms, and the session then ended with a segmentation fault
in its next loop, which took each net's driver by `get_cells -of_objects`
on the result of `get_pins -of_objects $net -filter "direction ==
output"`. So the slow round is the one-pin slew query, and the second
session's crash is most likely that driver lookup, not the tie cells; the
step needs its drivers from odb and its slews from one bulk query. Neither
was tried.

The step is therefore off in the flow (`DTF_ECO_CLOCK_ROUNDS = 0`) until it
runs in reasonable time on a routed database. The clock slew at the seed
buffer SRAM's pin stays open (`signoff/pending`, clock_slew). None of the
three sessions reached the slew, setup or hold repair, so the held nets of
the ECO's slew repair and its setup share have not run on a routed
database either.

Clock step rewritten, and a whole ECO session
---------------------------------------------

Commit 4ae8c13 rewrote the step as the fourth session pointed: the clock
loads come from a walk in odb (from the clk port's net and clk_csr's source
through buffers, inverters and the CLK pins of clock gates), and their
slews from one `report_check_types -max_slew -violators` with the design's
slew limit lowered to 46 ps for it and set back to 70 ps after it. Two
probe sessions on the same database (`make orfs-run` with a probe script)
came first:

- With the lowered limit put on the clock path instead (`set_max_transition
  -clock_path 46 [all_clocks]`), every clock pin still showed the design's
  70 ps as its limit in the report (`clksplit_846/A 70.00 119.03`,
  `u_seed_buffer/u_sram/u_macro/clk 70.00 81.37`), so OpenROAD's check does
  not apply the SDC's clock-path limit of 50 ps, and the step lowers the
  design's limit instead.
- Pin names in the report leave out odb's escapes
  (`clkbuf_2_3__f_u_seed_buffer/u_write_queue/entry_clk[48]/A`), so the walk
  keys its loads by the name without backslashes.

Then `flow/eco.tcl` of commit 4ae8c13 ran whole on the copy of route-7's
`5_route.odb`, 4 threads, with its settings as committed (setup share 5 %,
60 iterations, held nets under 10 ps). It ended in 71 minutes at 8.2 GB:

.. code-block:: text

   ECO figures before the ECO:
   worst slack max -91.81
   worst slack min -10.67
   tns max -9398.01
   max slew violations: 10522
   [INFO FLW-0970] ECO 421 s: clock loads: 43913
   [INFO FLW-0970] ECO 429 s: clock round 0: 162 clock nets with a load over 46 ps
   [INFO FLW-0970] ECO 465 s: clock round 1: 158 clock nets with a load over 46 ps
   [INFO FLW-0970] ECO 506 s: clock round 2: 154 clock nets with a load over 46 ps
   [INFO FLW-0970] ECO 506 s: clock drivers sized up: 24
   [INFO FLW-0970] ECO 514 s: after sizing: 153 clock nets with a load over 46 ps
   [INFO FLW-0970] ECO 514 s: clock repeaters at single loads: 2
   [INFO FLW-0970] ECO 516 s: tie cells added: 74
   [INFO FLW-0970] ECO 520 s: slew repair holds 2208 nets of the paths under 10 ps
   [INFO RSZ-0038] Inserted 7759 buffers in 4725 nets.
       final |       0 |    1061 |        0 |      0 |     5 |    +0.0% |  -17.626 |    -6607.3 |      -27.8 |      6 |
   [INFO RSZ-0032] Inserted 362 hold buffers.
   [INFO FLW-0970] ECO 4134 s: repair_timing done
   [INFO FLW-0970] ECO 4212 s: port hold buffers: 1
   [INFO FLW-0970] ECO 4215 s: 10078 instances added or changed, 247481 locked
   max displacement           35.4 u
   [INFO FLW-0970] ECO 4257 s: 1880 old instances moved or resized; 16051 nets to route again

What it shows and what it does not:

- The clock step now takes about 40 s a round. One of its repeaters went
  on the seed buffer SRAM's clock pin (81.4 ps at SS before). 153 clock
  nets stayed over 46 ps, nearly all under BUFx24 drivers, which have no
  larger size: store slot subtrees whose buffers spread over about 100 um
  (`clksplit_846/A` at 119.0 ps hangs on a BUFx24 that drives four split
  buffers between x = 154 and 260 um). A repeater for a group of far loads
  is not part of the step.
- The setup repair (59 minutes for 28 of 561 endpoints) and the hold repair
  ran on the extracted parasitics for unchanged nets and on wire load
  models for every net the ECO made or changed (EST-0027), so its -17.6 ps
  is optimistic for those nets. A session that first estimated placement
  parasitics and then read the SPEF over them stopped in the slew repair
  with EST-0104 (inconsistent parasitics state), so that mix is not open
  in this OpenROAD; the figures after routing and extraction are the ones
  that count.
- `eco_placed.odb` was written, but the changed nets were not routed
  (`make eco-route` was not run on it): the detailed routing of route-7's
  ECO held 30 GB and more in eco-route-2, and this copy is of the older RTL.
