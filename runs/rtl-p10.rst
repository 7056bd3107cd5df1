RTL comparison along p10's tree stage (rtl-p10)
===============================================

Rtl-p9 found that sign-off's RTL comparison passes on the placed netlist
and fails from the tree database on, without finding the edit. The tree
stage now writes a database after each of its steps (``cts_steps/``), so we
ran the comparison on p10's placed database and on the first two steps.
Each database stood in for the final one in a folder of its own, with a
copy named ``6_final.odb`` and a link to p10's ``1_2_yosys.v``:

.. code-block:: text

   signoff run signoff/dtf.toml --only rtl -j 2 -D results=<that folder> --out <its own folder>

================================ ====== ====================================
database                         s      result
================================ ====== ====================================
``3_place.odb``                  1,385  every register and SRAM input; 110
                                        of 110,976 points on random runs
``4_clock.odb`` (tree, clock     1,344  every register and SRAM input
edits)
``4_restitch.odb`` (chains       751    275 of 36,956 registers differ, 1
re-stitched by clock arrival)           of 1,187 SRAM inputs, 39 RTL
                                        registers without a partner
``4_restitch.odb``, every SI pin 1,643  every register and SRAM input
back on its first stitch
================================ ====== ====================================

On the passing runs the only failures were the pending rows themselves
("nothing fails under the pending row dtf:rtl:registers: remove the row").
The re-stitched database reads:

.. code-block:: text

   fail registers: 275 of 36956 registers' next states differ from the RTL: u_stub_binner.u_store.lower_words[0], ...
   fail macros: 1 of 1187 macro inputs differ from the RTL: u_stub_memory[4].u_memory.u_sram.u_macro/addr_in[7]
   note: 39 registers of the RTL have no partner: u_engine[1].u_kalman.slope_sum_1[0][1], ...

The re-stitch moves 25,258 SI pins and removes 753 buffers that fed only SI
pins. A dump of the driver of every other input pin of ``4_clock.odb`` and
``4_restitch.odb`` differs only at the pins of those 753 buffers. The 39
RTL registers without a partner are missing from the placed netlist as
well, where the comparison still passes.

So the same logic, with ``scan_en`` at 0 and only the unselected SI inputs
rewired, passes or fails with the chain order. We take this as a fault of
the check and list both rows under ``tool:`` in ``signoff/pending``. The
copy with the first stitch is now made by ``make rtl-first-stitch``
(``scripts/rtl_stitch``), which also checks that no other input pin moved.
On ``4_restitch.odb`` it reported ``[INFO FLW-0994] 23406 of 36249 SI pins
put back on the first stitch; 567448 other input pins keep their drivers``,
and the comparison on the copy passed every register and SRAM input again
(1,516 s). The make target exits non-zero there, since sign-off fails the
pending rows that nothing fails under. Its test input, a copy with one
flop's D pin moved too, stops with
``[ERROR FLW-0993] 1 of 567448 non-SI input pins changed driver`` (``make
rtl-first-stitch-bad`` on ``4_restitch.odb``).

The later steps of the tree stage and the final database of p10 have not
been run through the comparison, and neither has release-1's netlist with
its first stitch put back.
