Clock routing summary
=====================

The clock of ``dtf`` enters at the south centre and is buffered down to the
register and SRAM clock pins, with the clock gates of the design in between.
We call every clock net that drives no register or SRAM clock pin a trunk
net, so the nets that feed only clock gates are trunk as well. The other
clock nets are leaf nets. The specification asks for at least 95 % of the
trunk wire on M6 and M7. Leaf nets are not held to that, because they must
come down to the clock pins on M1, and they are shown apart.

``make clock-report`` writes ``build/reports/clock_routing.rpt`` from the
final database (``FINAL_DB=`` names another one). It traces the clock nets
from the ``clk`` port with the same rule as ``make measure-trunk-layers``,
adds up the centre lines of each net's detailed route by layer, and checks
that the segments add up to the wires' own lengths within 1 %. It also
lists the trunk nets with the most wire off M6 and M7. The target fails
with a non-zero exit when the share is under 95 %, after the report is
written.

Result on release 1.0
---------------------

The figures below are from ``make clock-report`` in the release run
(release-1), on the final database of route-9 without the post-route ECO,
from commit 9296488. That database is release 1.0, and it is not signed off.

====== ================ ======= ================ =======
layer  trunk (um)       share   leaf (um)        share
====== ================ ======= ================ =======
M2     1,608            1.8 %   26,936           25.2 %
M3     2,386            2.7 %   41,520           38.9 %
M4     7,872            9.0 %   30,124           28.2 %
M5     7,750            8.9 %   5,234            4.9 %
M6     41,831           48.0 %  2,761            2.6 %
M7     25,707           29.5 %  229              0.2 %
total  87,154           100 %   106,804          100 %
====== ================ ======= ================ =======

The trunk has 3,621 nets and the leaves 4,723. M6 and M7 carry 77.5 % of
the trunk wire, so the target of 95 % is not met (route-7: 75.3 % of
63,519 um).

The wire off M6 and M7 (19,616 um) is again spread over the trunk. Nets
that drive only buffers leave 22.5 % of their wire below M6, nets that drive
only clock gates 25.1 %. The worst single nets are branches under the
pending store's slot clock gates, 75 to 160 um long, with two thirds or more
of their wire on M2 to M5, for example:

=============================================================================== ========= ===============
net                                                                             wire (um) off M6, M7 (um)
=============================================================================== ========= ===============
``clknet_2_0_0_u_stub_binner/u_store/g_page[5].u_page/g_slot[13].slot_clk``     155.6     120.5
``clknet_2_0__leaf_u_stub_binner/u_store/g_page[6].u_page/g_slot[13].slot_clk`` 131.5     101.8
``clknet_0_u_stub_binner/u_store/g_page[18].u_page/g_slot[14].slot_clk``        114.0     96.9
=============================================================================== ========= ===============

The clock nets were routed with M6 as the preferred lowest clock layer
(``MIN_CLK_ROUTING_LAYER``), which global routing treats as a preference and
not as a bound, and M6 and M7 carry a global-route derate of 0.10. This
report shows where the wire lies, not why the router put it there. The miss
stands in ``signoff/pending`` (trunk_layers).
