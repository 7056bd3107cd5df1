Post-route ECO trials: eco-1 to eco-4 and eco-route-1
=====================================================

Cause
-----

signoff-1 and signoff-2 found slew over the 70 ps limit at 10,522 pins at
SS on route-7, setup at -91.8 ps and one hold miss from ``scan_in[29]``. We
traced the slew pins to their drivers on route-7's final database (SPEF, SS):

.. list-table::
   :header-rows: 1

   * - driver
     - nets
     - pins over 70 ps
   * - one tie cell (``TIELOx1``, 78 loads, 598 ps)
     - 1
     - 68
   * - scan enables of clock gates and flops on the buffered ``scan_en``
       branches
     - (part of the rest)
     - 4,335 SE pins
   * - scan flops' QN over long chain links (``SDFHx1``), and buffers
     - about 2,140
     - about 6,100

The flow repairs slew once after the tree, on placement estimates, and the
chain links re-stitched after it and the routed wires then added the rest.
The hold miss is a port into a clk_csr register: the flow's exception on
hold between clk and clk_csr (see the Clock tree section of
``flow/README.md``) also hides the paths from input ports, which are timed
from clk.

Fix
---

``make eco`` (``flow/eco.tcl``, ``flow/eco_route.tcl``) works on
``5_route.odb``: it extracts the wires, splits tie cells with more than four
loads, repairs slew with a 10 % margin, setup for the worst fifth of the
failing endpoints and hold, adds delay buffers on ports into clk_csr
registers that are short of hold at the slow corner, legalizes only the new
and resized cells, takes the wires off the changed nets and routes them
again.

Trials
------

All ran at 6 threads on route-7's ``5_route.odb``. After eco-4 the script
was split in two steps, each a stage with its own stamp: ``eco.tcl``
(repair, legalization, wires off, ``eco_placed.odb``) and ``eco_route.tcl``
(routing in a fresh session). The repair steps did not change, so eco-4's
placed database was kept as the result of ``make eco`` and its stamp saved;
in a fresh session, pin access read that database without a fault.

.. list-table::
   :header-rows: 1

   * - trial
     - script
     - outcome
   * - eco-1
     - incremental global route
     - repair complete; the incremental global route of 16,203 nets ran for
       60 minutes without finishing (maze routing in every sample) and was
       stopped
   * - eco-2
     - port hold step reading the slow corner
     - stopped in setup repair once eco-1 showed the routing problem
   * - eco-3
     - full global route instead of the incremental one
     - stopped with an error at the port hold step (the instance was looked
       up by its unescaped name), after finding ``scan_in[29]`` to
       ``u_csr_regs/write_data[19]`` SI at -35.9 ps at SS
   * - eco-4
     - ``make eco`` in the build folder, repair and routing in one session
     - repair as in eco-1, and two delay buffers at ``scan_in[29]``'s csr
       register (-35.9 ps, then -14.8 ps, then met at SS); the placed
       database was written, then pin access stopped with a segmentation
       fault in the detailed router's reading of the nets (``updateNetRouting``)
   * - eco-route-1
     - ``make eco-route``, routing in a session of its own
     - pin access 12 minutes; the global route (34 minutes) routed only the
       nets without wires, around the existing ones (465,366 um), and left
       an overflow of 4,801 (at most 16 on an edge, 30 extra iterations),
       which ``-allow_congestion`` hands to the detailed router; detailed
       routing redid pin access for every instance and was stopped at the
       end of the session, before its first pass

Figures of the flow SDC in the ECO session (both corners), from eco-1:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - TNS (ns)
     - failing endpoints
     - slew violations
   * - routed database, extracted
     - -91.81
     - -9.40
     - 534
     - 10,522 pins
   * - after the tie split and slew repair
     - -119.6
     - -11.17
     - 732
     -
   * - after setup repair
     - -13.2
     - -6.60
     - 5
     -

The figures before the ECO equal sign-off's at SS exactly (-91.81 ps,
TNS -9,398 ps, 10,522 slew pins), so the session's extraction and
constraints stand in for sign-off's. The repair added 74 tie cells, 7,828
slew buffers (862 cells resized), resized 1,113 cells for setup (1,086 of
them to another Vt) and added 368 hold buffers, which left hold at +5.0 ps
on the flow SDC. Legalization moved the 10,147 new and changed cells by
0.1 um on average and 35.4 um at most, with every other cell locked; 16,203
nets had to be routed again. Setup repair took about 55 minutes (about 24 s an
iteration on the extracted database), and the repair session 67 minutes.

Not done
--------

No trial has finished detailed routing, so the ECO has no routed database,
no sign-off figures and no GDS yet. ``make eco``'s result
(``eco_placed.odb``) is kept with its stamp, so ``make eco-route`` starts
from routing. The explicit pin access before the global route costs 12
minutes that the detailed router spends again, and the global route's
overflow has not been looked at on the congestion map. The slew figures
after the repair are the resizer's own, on estimated wires for the new
nets.
