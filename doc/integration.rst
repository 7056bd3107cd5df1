Integration notes
=================

Derwent-DTF is delivered as one hard block, ``dtf``, of 365.04 x 261.36 um.
Each chip carries two copies, one per tracker sector. ``make handoff`` writes
the views of the block from its final database into ``build/handoff`` and
reads each one back with the tool that uses it (see Views). The block is not
signed off. The views and figures on this page come from release 1.0, whose
layout is route-9 without the post-route ECO, made by the release run
release-1 (``make signoff`` and ``make handoff`` from commit 9296488), and
every open item at the end applies to them.

Pins and floorplan
------------------

The nine SRAMs form one row along the north edge. Signals use M1 to M7, and
M8 and M9 carry the supply mesh and the supply pins. The stream inputs enter
on the west edge (M4), the track stream leaves on the east edge (M4), and the
clock, resets, register port and scan ports sit on the south edge (M5), with
``clk`` near the centre where the root of the clock tree stands.

===== ==================== ===== ===== ========== ==================
edge  pins                 count layer order      position (um)
===== ==================== ===== ===== ========== ==================
south ``scan_in[79:0]``    80    M5    1 to 270   14.988 to 355.500
south ``csr_rresp[1:0]``   2     M5    2 to 162   21.516 to 224.556
south ``scan_out[79:0]``   80    M5    3 to 271   22.284 to 359.244
south ``csr_bresp[1:0]``   2     M5    5 to 151   26.892 to 223.116
south ``scan_en``          1     M5    19         58.380
south ``rst_n``            1     M5    33         79.692
south ``clk``              1     M5    75         182.556
south ``csr_rdata[31:0]``  32    M5    82 to 210  199.212 to 243.564
south ``csr_araddr[11:0]`` 12    M5    87 to 109  204.108 to 210.636
south ``csr_arready``      1     M5    96         204.972
south ``csr_arvalid``      1     M5    111        211.308
south ``csr_rvalid``       1     M5    115        212.364
south ``csr_wdata[31:0]``  32    M5    116 to 204 212.748 to 240.876
south ``csr_awaddr[11:0]`` 12    M5    129 to 155 218.796 to 223.884
south ``csr_awready``      1     M5    134        219.276
south ``csr_rready``       1     M5    136        220.620
south ``csr_wstrb[3:0]``   4     M5    140 to 156 221.676 to 223.980
south ``csr_bready``       1     M5    152        223.212
south ``csr_bvalid``       1     M5    153        223.692
south ``csr_wvalid``       1     M5    157        224.076
south ``csr_awvalid``      1     M5    158        224.172
south ``rst_csr_n``        1     M5    176        229.836
south ``clk_csr_phase``    1     M5    178        230.316
south ``csr_wready``       1     M5    184        232.812
west  ``seed_data[63:0]``  64    M4    1 to 157   78.540 to 174.252
west  ``seed_last``        1     M4    3          87.564
west  ``stub_data[79:0]``  80    M4    4 to 95    87.660 to 102.348
west  ``seed_valid``       1     M4    15         88.716
west  ``seed_event[3:0]``  4     M4    50 to 66   92.076 to 93.612
west  ``stub_valid[1:0]``  2     M4    72 to 76   96.492 to 96.972
west  ``stub_last``        1     M4    73         96.684
west  ``stub_event[3:0]``  4     M4    74 to 86   96.780 to 98.604
east  ``track_valid``      1     M4    1          50.220
east  ``track_last``       1     M4    2          58.380
east  ``track_data[63:0]`` 64    M4    3 to 66    60.780 to 80.172
east  ``track_event[3:0]`` 4     M4    67 to 70   86.604 to 95.148
===== ==================== ===== ===== ========== ==================

Pins per edge: south 271, west 157, east 70.

The order is the pin's place along its edge, counted from the west end of
the south edge and from the south end of the west and east edges. The
position is the pin's centre along the edge in block coordinates. The bits of
a bus are not contiguous, because the pin placer put each bit near its
register, and their exact order is in the pin order file (``dtf_pins.tcl``).
The table is generated from that file with
``python3 scripts/handoff/pin_table.py build/handoff/dtf_pins.tcl``.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide. Each net has one
strap every 10 um, VSS at 5 um and VDD at 10 um (modulo 10 um) from the west
edge of the core, so the two nets alternate 5 um apart. Below them, M8 straps
of 1.6 um at 10.8 um per net run east-west.

The block's static IR drop is analysed with the supply fed from a flip-chip
bump pattern on M9: bumps of each rail on a 50 um pitch, VDD and VSS staggered
by 25 um, each with a 16 um pad. The pattern is registered to the core's
south-west corner (1.08, 1.08 um in block coordinates).

====== ================================== ======
rail   bump centres from the core corner   bumps
====== ================================== ======
VDD    (25 + 50 i, 25 + 50 j) um           35
VSS    (50 + 50 i, 50 + 50 j) um           35
====== ================================== ======

Here i runs from 0 to 6 and j from 0 to 4, so both rails have a bump within
the core every 50 um in x and y.

Each pad is a 16 um square centred on its bump. With the strap pitch above,
every pad covers two M9 straps of its own net, each 5 um from the bump's
centre, and the analysis feeds the pad over its full 16 um length on both
straps. The feed points in the sign-off configuration are generated from the
floorplan database by ``scripts/bump_sources.py``, as squares of the strap
width along each strap under a pad. A pad with no strap of its net under it
stops the generator. A chip that places the bumps differently relative to the
block must have the drop analysed again with its own pattern, because the
straps are laid out for this registration.

The limit of 2 % of the supply per rail covers the drop from the bumps to the
cells. The chip's own drop above the bumps is not part of this budget. SRAM
power is taken as 2.4 mW for each 256x128 and 1.5 mW for the 256x64. Note
that sign-off adds these figures to the power that the SRAMs' Liberty models
give (about 2.55 mW at the workload), so the analysis draws about 4.95 mW from
each 256x128 and 4.03 mW from the 256x64.

==== ============ =============== ============== ========================
rail current      worst drop      share of 2 %   where
==== ============ =============== ============== ========================
VDD  about 148 mA 7.4 mV, 1.06 %  53 %           the seed buffer's SRAM
VSS  about 148 mA 10.5 mV, 1.50 % 75 %           the seed buffer's SRAM
==== ============ =============== ============== ========================

The block draws 103.6 mW at the bench's workload activity (sign-off's power
group), which is about 148 mA on each rail at 0.7 V. The drops are sign-off's
static analysis of release-1 with the bump feed above, so both rails meet the
limit. They rest on the assumed SRAM power, and are estimates in that sense.

Clocks and the register port
----------------------------

``clk`` is the only clock input: 1134.09 ps (881.76 MHz). The block builds
its own tree from the pin, and its registers see the edge some time after
the pin does. The mean register arrival is given at each corner below, and
the chip's clock should reach the flops that talk to the block's ports at
about that time, because the port budgets count from the block's registers.

``clk_csr`` is ``clk`` divided by 2 inside the block, through a clock gate,
so both clocks form one synchronous domain and the chip sees no second clock
pin. The register port runs on ``clk_csr``. A master on ``clk`` takes
``clk_csr_phase`` as its clock enable: it launches and samples on the
``clk`` edge that ends a cycle in which ``clk_csr_phase`` is high. After
``rst_csr_n`` the first such edge is edge 2, two ``clk`` edges after the first
one at which ``rst_csr_n`` is sampled high (Derwent-DTF interface, Resets).
A master launches its first request there, and the port samples it at
edge 4.

=========== ======================== ============ ============
clock       source                   arrival, SS  arrival, FF
=========== ======================== ============ ============
``clk``     pin ``clk``              450.0 ps     267.6 ps
``clk_csr`` ``clk`` divided by 2     414.4 ps     239.9 ps
=========== ======================== ============ ============

Each arrival is the mean over the clock's registers, taken in the func
sessions of ``make handoff`` on release-1 with its SPEF, the derates of the
corner and the board-side driver on ``clk``.

Resets
------

Both resets are active low and synchronous to ``clk``, and each must be held
for at least 4 ``clk`` cycles. Power-up asserts both. They are timed like
data inputs, with half a cycle outside the block, so the chip must release
them in step with ``clk``.

============= ============================================= =================================
reset         clears                                        keeps running
============= ============================================= =================================
``rst_n``     engines, binner, pending store, seed buffer   register port, registers and
              pointers, valid bits, merger, event control,  ``clk_csr``
              counters (events in flight are lost)
``rst_csr_n`` registers to their defaults, register port    the core, which takes the defaults
              to idle (every ready and valid low)           at its next event start
============= ============================================= =================================

The cycle-by-cycle behaviour of the register port around ``rst_csr_n`` is in
Derwent-DTF interface, Resets.

Event numbers
-------------

``stub_event`` and ``seed_event`` carry a sequence number of the block's own
events, modulo 16, which rises by one for each event sent to this block (one
per 396-cycle slot). It is not the trigger's event number: the trigger is
time-multiplexed by 18, so consecutive events at one block are 18 bunch
crossings apart and the trigger's number modulo 16 would step by 2. The block
selects its event buffer by bit 0 of this number and tags stub words with bits
1:0, so a source that sent the trigger's number would overwrite the event being
processed. The track stream returns the same sequence number in
``track_event``. Both streams of one event must carry the same number.

After the core reset, a source restarts with an empty event (one cycle with
``*_last`` and no valid), because the block ignores each stream up to and
including its first ``*_last``.

Port budgets
------------

Each budget is the part of the period that lies outside the block, from the
launching flop to the pin for an input and from the pin to the capturing flop
for an output. It counts from the clock at the block's registers: the SDC
takes as its reference the register clock pin nearest the mean arrival. Every
port may also change right after the clock edge (hold budget 0).

================================================ =========== ==================
ports                                            clock       outside the block
================================================ =========== ==================
``stub_valid``, ``stub_data``, ``stub_last``,    ``clk``     737 ps in
``stub_event``
``seed_valid``, ``seed_data``, ``seed_last``,    ``clk``     455 ps in
``seed_event``
``track_valid``, ``track_data``, ``track_last``, ``clk``     510 ps out
``track_event``
``rst_n``, ``rst_csr_n``, ``scan_in``            ``clk``     567 ps in (half)
``clk_csr_phase``, ``scan_out``                  ``clk``     567 ps out (half)
``csr_*``                                        ``clk_csr`` 1130 ps each way
================================================ =========== ==================

The inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF. ``scan_en`` is not timed: it is held at 0 in functional mode and at 1
in shift mode, and it must settle several ``clk`` cycles before the first
shift or capture edge. In shift mode ``clk`` runs at 10 ns and every port has
half of it outside the block.

Views
-----

``make handoff`` writes these files. Each comes from the final database and
the flow's final GDS and netlist (``FINAL_DB=``, ``FINAL_GDS=`` and
``FINAL_NETLIST=`` name others), and no flow stage runs. The target fails
when a view can't be written or read back, or when the models, timed around
a wrapper (see Timing at the boundary), leave a port untimed that flat timing
checks, pass a port that misses in flat timing, or give any port more than
5 ps more slack than flat timing does.

============================= =================================== ========================================
file                          made by                             read back
============================= =================================== ========================================
``dtf.gds``                   the flow's final GDS, copied        KLayout: top cell ``dtf``, outline of
                                                                  the die, 8 ``fakeram_256x128`` and
                                                                  1 ``fakeram_256x64``
``dtf.v``                     the flow's final netlist, copied    OpenSTA, linked to the cell libraries:
                                                                  249,370 instances, 418 ports, the
                                                                  SRAMs as instances of their cells
``dtf.lef``                   ``write_abstract_lef`` with         OpenROAD around a wrapper: size, and
                              ``-bloat_occupied_layers``          every pin where the pin order puts it
``dtf_ss.lib``,               ``write_timing_model``, one corner  OpenROAD around the wrapper, read with
``dtf_ff.lib``                a session, from the func SDC (see   ``read_liberty -max``, timed against
                              below)                              the port budgets
``dtf_ss_min.lib``,           the model above with its output     the same session, ``read_liberty -min``
``dtf_ff_min.lib``            arcs from early delays (see below)
``dtf_ss.spef``,              ``extract_parasitics`` with the     ``read_spef`` in every session of the
``dtf_ff.spef``               platform's extraction rules         hand-off, every routed net annotated
``sdc/dtf_MODE_CORNER.sdc``   ``constraints/dtf_MODE.sdc``        ``read_sdc`` in the model sessions
                              sourced at the corner on the
                              layout, written by ``write_sdc``
``dtf_pins.tcl``              ``write_pin_placement``, sorted     sourced on the final database, with no
                              along each edge                     pin moved
============================= =================================== ========================================

The GDS holds the SRAMs as empty cells, because the platform's SRAMs come
with a LEF and a Liberty view and no layout. The chip's own GDS merge must
place the SRAM layouts. The LEF abstract blocks M1 to M9 over the whole
block, the pins included, and names the M9 supply straps as the ``VDD`` and
``VSS`` pins. The platform has one set of extraction rules, so the SS and FF
SPEF are one extraction under two names, equal to the flow's own final SPEF
line for line.

The SDC files are in ps and fF, like the project's constraints. They name
pins inside the block: the reference registers of the port budgets, the
divider's clock gate that ``clk_csr`` is generated on, and the SRAM cells
that take the 10 % derate. They therefore apply to the block's netlist, as
in flat timing of the chip, and not to the Liberty models.

Timing models
-------------

Each corner's model is written in a session of its own from the func SDC,
with three changes.

- Every input's driving cell is replaced by the transition that it gives at
  the pin in flat timing (about 25 ps rising at ``clk`` at SS). The model
  would otherwise count the board-side driver's delay into every arc, where
  the chip's own driver comes on top, and with no transition at all the
  clock tree's first buffer would see an ideal edge. The 5 fF output loads
  are left out for the same reason, because each output's table adds the
  load that the chip puts on the pin.
- The register port's delays move from ``clk_csr`` to ``clk``, because
  ``write_timing_model`` gives arcs only to clocks defined on a port and
  ``clk_csr`` is generated inside the block. Its registers are then clocked
  by ``clk`` through the divider's gate, with the same delays, so the arcs
  are the same, and the chip's SDC gives the register port its ``clk_csr``
  period.
- The derates are baked into the delays. ``write_timing_model`` sets the
  SDC's ``set_timing_derate`` aside while it builds a model, so a model
  written the plain way has nominal delays, without the 5 % on-chip
  variation and 5 % aging that flat timing applies. The session therefore
  writes its own delays as SDF, and ``scripts/handoff/derate_sdf.py`` scales
  every min delay by the early factor and every max delay by the late one
  (0.95 and 1.1025 on cells and 0.95 and 1.05 on nets at SS, 0.90 and 1.155
  on the SRAMs) before the SDF is read back. The timing checks are left to
  the libraries, as in flat timing.

Every arc is related to the ``clk`` pin, which also carries the block's
clock insertion as a minimum and maximum clock tree path. A model gives an
output only one delay from the clock, the late one, which would read hold at
the outputs from late delays. The same session therefore writes a second
model from the early delays alone, and ``dtf_CORNER_min.lib`` is the first
model with every output's arcs taken from the second. The chip reads the
pair as one corner, the ``_min`` file for min analysis:

.. code-block:: tcl

   read_liberty -max dtf_ss.lib
   read_liberty -min dtf_ss_min.lib

Timing at the boundary
----------------------

``make handoff`` times a wrapper that holds one instance of the block, read
as the LEF abstract and the Liberty models of the corner, against the port
budgets. The wrapper's SDC is the handed-off func SDC with each port delay
moved from its reference register to the ``clk`` pin. Flat timing counts a
``-max`` delay from the reference register's late clock arrival and a
``-min`` delay from its early one, so the wrapper adds the same two arrivals,
taken from the flat session of the corner (494.8 and 405.2 ps for ``clk`` at
SS). ``clk_csr`` is declared on the block's clock pin, and the two clocks are
kept apart there, so that each port is checked against its own clock. The
slack at every port is then compared with the same port in the flat session.

The table gives the worst slack of each group of ports in ps, flat and
around the models, and the range of the difference (model minus flat) over
the group's ports. The figures come from ``make handoff`` in release-1, and
the table is generated from its work files with
``python3 scripts/handoff/boundary_table.py build/handoff/work``.

======================== ===== ======= ======== ============== ======= ======== ==============
ports                    check SS flat SS model SS difference  FF flat FF model FF difference
======================== ===== ======= ======== ============== ======= ======== ==============
``stub_*``               setup 10.3    11.8     +1.5 to +2.7   186.2   187.3    -0.7 to +1.2
``stub_*``               hold  33.7    34.7     +0.8 to +4.0   21.1    21.4     +0.3 to +2.8
``seed_*``               setup 292.0   294.6    +1.6 to +2.7   487.8   488.9    +0.1 to +1.1
``seed_*``               hold  55.4    56.4     +0.8 to +3.0   19.8    20.1     +0.3 to +2.1
``rst_n``, ``rst_csr_n`` setup 61.6    64.1     +2.5 to +2.6   281.6   282.8    +1.1 to +1.2
``rst_n``, ``rst_csr_n`` hold  47.9    48.8     +0.8 to +0.9   13.4    13.8     +0.3
``scan_in``              setup -136.2  -133.7   +0.6 to +2.6   238.2   239.3    -1.2 to +1.1
``scan_in``              hold  59.5    60.7     +0.8 to +4.2   32.6    33.1     +0.3 to +2.7
``csr_*`` inputs         setup 456.3   415.3    -42.6 to -40.8 763.8   745.9    -19.2 to -17.8
``csr_*`` inputs         hold  34.1    -8.5     -42.6 to -40.2 10.8    -7.9     -18.6 to -16.9
``track_*``              setup 150.3   154.3    +3.1 to +9.9   356.2   361.5    +3.6 to +10.3
``track_*``              hold  190.2   187.7    -6.0 to +0.0   106.4   101.7    -8.0 to -2.0
``clk_csr_phase``        setup 358.9   361.2    +2.3           442.6   443.5    +0.9
``clk_csr_phase``        hold  138.0   140.5    +2.5           71.7    72.5     +0.8
``scan_out``             setup 278.9   280.6    +1.4 to +5.0   406.7   407.8    +0.5 to +6.1
``scan_out``             hold  51.8    53.5     -0.9 to +3.0   19.9    20.2     -4.2 to +1.2
``csr_*`` outputs        setup 825.8   827.7    +1.4 to +4.1   965.1   965.7    +0.5 to +3.8
``csr_*`` outputs        hold  98.5    99.6     +0.2 to +3.0   49.2    48.9     -1.9 to +1.2
======================== ===== ======= ======== ============== ======= ======== ==============

On route-7, before the hand-off scripts were mended, the models read 56 to
118 ps more slack than flat timing at the ``clk`` inputs at SS (28 to 49 ps
at FF), up to 62 ps at the register port's inputs and up to 45 ps at the
outputs, and they passed ``scan_in[29]``, whose hold misses by 38.2 ps flat.
Three faults of the hand-off scripts made up the gap. The models carried no
derates, which ``write_timing_model`` sets aside, so each check lost the 5 %
early and up to 10.25 % late derate on the clock insertion and the data path
(about 45 ps of a hold check at the ``clk`` inputs at SS). The wrapper
placed every budget at the mean register arrival, where flat timing takes
the reference register's late arrival for ``-max`` and its early one for
``-min`` (41 ps either way for ``clk`` at SS). And the model's output arcs
served hold with late delays. Two smaller faults showed once those were
fixed: a model written with the board-side driver on its inputs and the 5 fF
on its outputs counted both a second time around the wrapper (up to 16 ps at
``scan_out``, which a ``BUFx2`` drives).

The remaining differences have these causes.

- ``clk`` inputs, ``rst_*``, register port outputs, ``clk_csr_phase`` and
  ``scan_out`` (up to +6.1 ps): the board-side driver on ``clk``. Flat
  timing derates its delay, and the wrapper, which holds no derates, does
  not (on route-7, 7.7 ps early and 10.4 ps late at SS against 9.7 ps both
  ways), so the clock reaches the model a little late for setup and early
  for hold.
- ``csr_*`` inputs (40 to 43 ps below flat at SS, 17 to 19 ps at FF, both
  checks): flat timing removes the reconvergence pessimism on the divider's
  path, which the reference register and the capturing register of
  ``clk_csr`` share. The model folds that path into its arcs and can't share
  it with anything. A master on the chip's ``clk`` shares none of it either,
  so the model's figure is the one to expect at the chip, and there the
  register port's inputs miss their hold budget by up to 8.5 ps at SS and
  7.9 ps at FF.
- ``track_*`` (up to +9.9 ps setup at SS and +10.3 ps at FF, and hold up
  to 8.0 ps below flat): the model's output arcs are the last driver's own
  table shifted to the model's delay and indexed by the total load, so they
  see the chip's load at the driver and not across the wire behind it. The
  track stream's last buffers sit far from the east edge. On route-7, at
  ``track_data[16]`` at SS for example, the 5 fF adds 0.1 ps to the
  ``BUFx16f`` that drives it and 12.2 ps to the wire to the pin, whose
  transition goes from 106 to 142 ps (flat timing in a session of its own,
  with and without the load).

``make handoff`` therefore fails on release-1, as it did on route-7, because
the track outputs read more than 5 ps better around the models than flat (27
port checks at SS over the 5 ps tolerance). Every view is written and read
back before that comparison. The report lists every
port that misses in flat timing with its slack around the models, and the
target fails when a model passes such a port. Until the track outputs agree,
the chip should close timing at the block's ports with the block's netlist
and SPEF (flat timing), and use the models for estimates only.

Estimates
---------

The SRAMs have only a typical timing view. Every figure that has a path
through an SRAM is therefore an estimate: the SRAM paths of the end-of-life
report and of sign-off at SS and FF, and the Liberty models at both corners
wherever a port path reaches an SRAM. Sign-off derates the SRAMs 10 % each
way for this. The SRAM power in the IR drop analysis (2.4 mW for each
256x128 and 1.5 mW for the 256x64) is an assumed figure, so the drop is an
estimate too.

Open items
----------

- The block is not signed off (``signoff/pending``). On release-1 setup at
  SS with aging misses by 136.2 ps (1,104 endpoints, most of them the
  pending store's read path, 23 of them ``scan_in`` ports), hold misses by
  up to 60.3 ps on scan links from ``clk_csr`` registers into ``clk``
  registers, slew is over 70 ps at 2,447 pins at SS, clock slew reaches
  147.0 ps, 29 port registers lie beyond 30 ps of their clock's mean
  arrival, and the trunk has 77.5 % of its wire on M6 and M7. The
  comparison with the RTL leaves 1,335 registers unproved. The IR drop
  meets its limit.
- The views will change. Release 1.0 is route-9 without the post-route
  ECO, and its netlist holds two defects. It loses up to 23 seeds of an
  event when two 128-seed bursts meet dispatch, a legal input, and its scan
  links from ``clk_csr`` registers into ``clk`` registers fail hold by up to
  60.3 ps, so the chains that hold them shift wrong data. The RTL and flow
  that mend both have no finished layout yet: the seed write queue writes
  first while it is one seed short of full, and the flow times and repairs
  hold on every scan link and times the SI pins at one cycle for setup.
- Around the models the register port inputs miss hold by up to 8.5 ps at
  SS and 7.9 ps at FF, which flat timing does not show, since it removes the
  reconvergence pessimism of the divider's path (section Timing at the
  boundary). The ``track_*`` outputs read up to 10.3 ps more setup slack
  around the models than flat, so ``make handoff`` fails on release-1 by its
  5 ps tolerance.
- Models were written for func only. Shift mode at the chip, and the TT
  corner, have no model. The flat shift sessions of the hand-off still hold
  ``scan_en`` at 1, so their port slacks leave the registers behind clock
  gates out; the end-of-life report releases it and times every register.
- The LEF abstract's obstructions cover its pins. Pin access by the chip's
  router has not been tried.
- An event that closes early in its slot waits for the previous event, and
  takes up to 566 cycles from its lasts to ``track_last`` (the bench's
  workload run) against the 396-cycle figure of the specification, about
  573 at worst. The previous event is then one that ends its slot with 128
  single-stub bins in a layer 0 or 1 memory. From its own start an event
  takes at most 389 cycles in the bench and 392 in directed runs, and no
  event is lost.
