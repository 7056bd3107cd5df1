RTL comparison along p12's flow, with signoff 1.6d (rtl-p12)
============================================================

The rows ``dtf:rtl:registers`` and ``dtf:rtl:macros`` of
``signoff/pending`` are ``tool:`` rows, and the stand-in they name, the
comparison on a copy with every SI pin on its first stitch, passed on
p10's tree database with an earlier version of the command (rtl-p10). The
command on this machine is signoff 1.6d, so the comparison was run again
on p12's databases (``runs/p12.rst``), each in a folder of its own with a
copy named ``6_final.odb`` and a link to p12's ``1_2_yosys.v``:

.. code-block:: text

   signoff run signoff/dtf.toml --only rtl -j 2 -D results=<that folder> --out <its own folder>

The first-stitch copy was made by ``make rtl-first-stitch`` with
``STITCH_DB`` on the re-stitched step database, which reported
``[INFO FLW-0994] 23446 of 36249 SI pins put back on the first stitch;
567447 other input pins keep their drivers``.

============================== ====== ===================================
database                       s      result
============================== ====== ===================================
``1_synth.odb`` (synthesis,    1,286  pass, 7 of 7 items
no scan)
``2_floorplan.odb`` (flops     1,342  pass, 7 of 7 items
swapped for scan flops, not
stitched)
``3_1_place_gp_skip_io.odb``   693    274 of 36,956 registers differ,
(chains stitched, 2,447               1 of 1,187 SRAM inputs
``scan_en`` tree buffers, no          (``u_stub_memory[4]``
repair)                               ``addr_in[7]``), 39 RTL registers
                                      without a partner
``3_place.odb``                804    275 registers, the same SRAM input,
                                      39 without a partner
``4_clock.odb`` (tree and      796    as ``3_place.odb``
clock edits)
``4_restitch.odb`` (chains     629    821 of 36,954 registers, 3 SRAM
re-stitched by clock arrival)         inputs (``addr_in[7]`` of stub
                                      memories 1, 3 and 7), 41 without a
                                      partner
``4_restitch.odb`` with every  625    as ``3_place.odb``
SI pin on its first stitch
============================== ====== ===================================

The registers that differ are the pending store's ``lower_words`` and
``last_words`` and the stub memories' ``valid`` bits, among others; the RTL
registers without a partner are the low bits of the engines' first adder
stage (``slope_sum_1``, ``cross_sum_1``). Each run notes "compared only
with scan_en = 0".

So with this version of the command the netlist passes until the chains
are stitched and fails from the step that stitches them, whose only change
to the logic is the SI and SE wiring, with ``scan_en`` held at 0; and the
two chain orders give different counts. The first-stitch copy no longer
passes, so it no longer stands in. The two pending rows stay ``tool:``,
with these figures. What is shown instead is the chain of two comparisons
that the command passes: the synthesized netlist against the RTL (above),
and sign-off's ``equiv``, which proves the final netlist equal to the
synthesized one register by register (it passed on release-1; p12 has no
final netlist yet). ``make gate-bench`` runs ``seed_burst`` and ``axi`` on
a netlist as well; it passed on p12's placed database (``runs/p12.rst``).

Not run: the comparison on p12's routed netlist, which does not exist yet.
