Derwent-DTF specification
=========================

Derwent-DTF is the disappearing-track finder for one tracker sector of the
Level-1 track-trigger ASIC. Every 396 cycles of the 881.76 MHz core clock it
takes one event: up to 128 seeds from the two inner barrel layers and up to 792
stubs from the four outer layers. A Kalman engine follows every seed outward
through the four outer layers. A seed that shows three or more layers where the
hit-efficiency map expected a hit and no stub passed the gate leaves the block
as a candidate on the track stream.

The block is one flat level, ``dtf``, built in ASAP7 at long-life grade. This
document is the plan the RTL, the reference model and the testbench are written
from. The port-level behaviour that an integrator needs is repeated in
:doc:`interface`, and the review of the plan is in :doc:`design_review`.

Data flow
---------

.. code-block:: text

   stub_*  -> stub input regs -> stub_binner (pending store) -> 4 x NUM_ENGINES stub memories
   seed_*  -> seed input regs -> seed_buffer (write queue, 256x64) -> dispatch
                                                                    -> kalman_engine[e] -> track_merger -> track_*
   csr_*   -> csr_regs on clk_csr (cuts, noise, radii, map)     event_control, counters on clk

=================== ==========================================================
unit                job
=================== ==========================================================
``stub_binner``     Packs up to four stubs of a bin into one 128-bit word and
                    writes it to the memory of the stub's slice and layer.
                    Stubs wait in the pending store until their memory's port
                    is free.
``stub_memory``     One ``fakeram_256x128`` per engine and layer, with the
                    per-bin valid bits of both event buffers in flops.
``seed_buffer``     One ``fakeram_256x64`` holding two events of up to 128
                    seeds, a write queue ahead of its port, the slice of every
                    stored seed in flops, and dispatch to the engines.
``kalman_engine``   One per phi slice. A 14-stage loop with 14 seeds in
                    flight, one layer step per cycle.
``track_merger``    Merges the engines' candidates onto the track stream and
                    closes each event with ``track_last``.
``event_control``   Opens and closes events on both input streams, pairs them
                    by event number, drops what cannot be paired, starts the
                    engines and captures the parameters.
``dtf_counters``    The five event counters, on ``clk``.
``csr_regs``        AXI4-Lite slave on ``clk_csr`` with the parameter
                    registers and the 1,024-bit map.
``clock_divider``   Makes ``clk_csr`` and ``clk_csr_phase`` through a clock
                    gate.
``clock_gate``,     Wrappers around the kit's clock gate and SRAMs. No other
``sram_*``          kit cell is instantiated in the RTL.
=================== ==========================================================

``NUM_ENGINES`` is 2. The design also builds with 3, where slice 2 gets its own
engine and four more memories.

Stream formats
--------------

All three streams are valid-only, with no back-pressure, and each may run at
its full rate. ``*_last`` closes an event. It may come with the event's last
beat or in a cycle of its own, so an empty event is one cycle with ``*_last``
and no valid. ``*_event`` carries the event number whenever a beat or
``*_last`` is present, and is ignored otherwise.

Events come in a fixed grid of 396-cycle slots, one on each stream in each
slot, and an event's beats and ``*_last`` may fall anywhere in its slot, so
the lasts of consecutive events can be one cycle apart. A second event in one
slot is outside the specification. The write queue never fills, so
only the slice and event limits and the event rules (section Events) drop
its seeds, but dispatch of the event being processed waits in every cycle in
which the queue is one seed short of full (section Budgets).

The event number is a per-block sequence number, modulo 16, that rises by one
for each event sent to this block (each 396-cycle slot). It is not the
trigger's own event number, which steps by 18 at a block. Both streams number
the same event alike. A lost event still uses up its slot's number. A number
that runs ahead of the slots is outside the specification (an event may then
see stubs of a truncated one).

Stub word (40 bits). Lane 0 is ``stub_data[39:0]`` and lane 1 is
``stub_data[79:40]``. ``stub_valid[0]`` and ``stub_valid[1]`` qualify the lanes
independently, and lane 0 comes first in stream order.

======= ====== ===========================================================
bits    field  meaning
======= ====== ===========================================================
39:38   layer  outer layer, 0 to 3, innermost first
37:36   slice  phi slice, 0 to ``NUM_ENGINES`` - 1
35:29   bin    phi bin inside the slice, normally ``phi[11:5]``
28:17   phi    local phi, unsigned, 4096 units across the slice
16:5    z      z, two's complement, -2048 to 2047
4:0     bend   bend, two's complement, -16 to 15
======= ====== ===========================================================

Within an event, stubs arrive in order of layer, then slice, then bin
(non-decreasing). A stub out of this order is illegal. The block then still
runs, but the words of the bins involved are undefined.

Seed word (64 bits).

======= ======== ==========================================================
bits    field    meaning
======= ======== ==========================================================
63:62   slice    phi slice, 0 to ``NUM_ENGINES`` - 1
61:55   index    the seed's number in its event, copied to the track word
54:43   phi      phi at the reference radius, unsigned, stub units
42:31   curv     curvature (phi slope), two's complement
30:19   z        z at the reference radius, two's complement, stub units
18:7    tanl     tan lambda (z slope), two's complement
6:0     --       ignored
======= ======== ==========================================================

Seeds may come in any slice order.

Track word (64 bits), sent with ``track_valid``.

======= ========= =========================================================
bits    field     meaning
======= ========= =========================================================
63:57   index     the seed's index
56:55   slice     the seed's slice
54:51   missing   bit L set where layer L was counted as missing
50:48   hits      number of layers where a stub passed the gate
47:36   phi       ``x_phi[15:4]`` after the last layer
35:24   z         ``x_z[15:4]`` after the last layer
23:12   curv      ``s_phi[15:4]`` after the last layer
11:0    tanl      ``s_z[15:4]`` after the last layer
======= ========= =========================================================

``track_last`` always comes in a cycle of its own, with ``track_valid`` low,
``track_event`` set to the event's number, and a summary in ``track_data``:
bits 63:56 hold the number of candidates sent for the event and bits 55:48 the
number of seeds that were processed (0 to 128); the rest are zero. When
neither ``track_valid`` nor ``track_last`` is high, ``track_data`` and
``track_event`` are zero. Candidates of one event come in any order.

Events
------

Each input stream is handled on its own by ``event_control``.

1. The stream is ignored while ``rst_n`` is sampled low. From the first
   ``clk`` edge that samples it high, the stream is ignored up to and including
   its first ``*_last``, which may come at that edge. The tail of an event cut
   by the reset is therefore never processed, and a source restarts with an
   empty event.
2. The first beat or ``*_last`` after that opens an event with the number it
   carries. Beats are taken into the event's buffer, ``event[0]``.
3. ``*_last`` closes the event, which is then complete on that stream.
4. A beat or lone ``*_last`` whose number differs from the open event's closes
   the open event as truncated. The truncated event is dropped and counted,
   and the beat or lone ``*_last`` opens a new event (a lone ``*_last`` opens
   and closes an empty one).
5. An event that opens in a buffer holding an older complete event that has not
   started drops that older event (counted). If the buffer's event is being
   processed, the new event is ignored up to and including its ``*_last`` and
   counted as dropped.

Pairing. Each stream holds at most two complete events, oldest first. When both
streams have a complete event at their heads, the two numbers are compared. If
they are equal, the event can start. Otherwise the older one is dropped and
counted: with ``d = (seed number - stub number) mod 16``, the stub event is
older for ``d`` from 1 to 8, the seed event for 9 to 15.

Start. A paired event starts when the previous event's ``track_last`` has been
sent and the pending store has written enough of the event's stubs: every word
of layers 0 and 1, every word of layer 2 but at most 16 (both slices
together), and every word of layers 2 and 3 of each slice but at most 28. The
words left are written before the engines first read their layers (section
Budgets). At the start, in one cycle, the parameters are captured for the
whole block and every engine begins. An event therefore sees
one parameter set, and events leave in the order they started.

Finish. An engine finishes when it has taken every seed of its slice and its
loop is empty. When every engine has finished and the merger has sent every
candidate, the merger sends ``track_last``, and both buffers of the event are
free.

Drops. The counter ``EVENT_DROP`` counts dropped stream events, each stream on
its own, so an event lost on both streams counts twice. Within an event, a seed
is dropped (``SEED_DROP``) when its slice is ``NUM_ENGINES`` or more, when its
slice already holds 64 seeds, or when the event already holds 128. A stub is
dropped (``STUB_OVERFLOW``) when its bin already holds four stubs, when its
slice is ``NUM_ENGINES`` or more, or when the pending store is full, which
never happens at a legal input. Seeds and stubs are counted as dropped when
they arrive (a stub lost to a full store when its bin's word is placed), also
in an event that is later dropped. Nothing else is dropped at a legal input.

Memories
--------

Stub memory word, one per bin and event buffer, address ``{buffer, bin}``:

========= ===========================================================
bits      field
========= ===========================================================
127:121   zero
120:119   tag: the event number, bits 1:0
118:116   count: stubs in the word, 1 to 4
115:0     stubs: stub i at bits 29i+28 to 29i, as {phi, z, bend}
========= ===========================================================

Stubs of a bin are numbered 0 to 3 in stream order. Unused stub fields are
zero. Each memory keeps a valid bit for every bin of both buffers. The bits of
a buffer are cleared in all memories when a stub event opens in that buffer,
and a bin's bit is set when its word is written. A read is a hit when the bit
is set and the tag matches bits 1:0 of the event number. A bin with no stubs is
never written. Reset clears the valid bits, so the SRAMs need no scrub.

Both macros are single port. At a stub memory the engine's read has priority,
because a lost read stalls a loop slot. The binner retries a write that a read
displaced.

Seed buffer address: ``{buffer, arrival number}``. Seeds are written in arrival
order, and the slice of each stored seed is kept in flops. Dispatch reads have
priority at the port, except while the write queue is one seed short of full
(section Budgets), and the queue holds the seeds that wait.

Each entry of the write queue loads through its own clock gate. The limit
checks that accept a seed take most of a cycle, so the accepted seed's entry
is decoded into a one-hot load select register, which drives the gate
enables, and the word waits a cycle in a stage register before the entry
takes it. The seed still counts as queued from the cycle after it arrives,
and a seed that leaves for the port in that cycle is read from the stage
register. The queue therefore behaves at its ports exactly as it would
without the stage, with no added cycle.

Engine algorithm
----------------

All arithmetic is two's complement or unsigned integer as stated. ``>>>`` is
an arithmetic right shift (rounding toward minus infinity), ``>>`` a logical
one. ``sat_s(n, v)`` clamps v to the n-bit signed range, ``sat_u(n, v)`` to 0
to 2^n - 1. Products are exact before the shift.

Parameters, captured at the start of every event:

============== ======= =======================================================
name           bits    use
============== ======= =======================================================
cut_phi        8       window scale, r-phi
cut_z          8       window scale, r-z
cut_bend       4       largest bend residual that passes
meas_phi       16      measurement variance, r-phi
meas_z         16      measurement variance, r-z
noise_curv     16      process noise added to the curvature variance
noise_tanl     16      process noise added to the tan lambda variance
init_c00       16      initial phi variance
init_c11       16      initial curvature variance
init_d00       16      initial z variance
init_d11       16      initial tan lambda variance
radius_ref     12      seed reference radius
radius[0:3]    12      layer radii
============== ======= =======================================================

Per layer L the step length is ``dr[L] = radius[L] - radius_ref`` for L = 0 and
``radius[L] - radius[L-1]`` otherwise, a 13-bit signed value, and
``dsq[L] = (dr[L] * dr[L]) >> 8``, 17 bits unsigned.

Each seed carries two filters of the same form, r-phi (position ``x_phi``,
slope ``s_phi``, covariance ``c00, c01, c11``) and r-z (``x_z``, ``s_z``,
``d00, d01, d11``). Widths: x 18 bits signed with 4 fraction bits (the stub
unit is 16 LSB); s 16 bits signed; c00 and c11 16 bits unsigned; c01 16 bits
signed. Below, one filter is written with generic names (x, s, c00, c01, c11,
meas, noise, cut, and the measured coordinate m of a stub); the r-z filter uses
``meas_z``, ``noise_tanl``, ``cut_z`` and the stub's z.

Start of a seed::

    x_phi = phi << 4            s_phi = curv << 4
    x_z   = z << 4              s_z   = tanl << 4     (z, curv, tanl sign-extended)
    c00 = init_c00   c01 = 0   c11 = init_c11
    d00 = init_d00   d01 = 0   d11 = init_d11
    missing = 0      hits = 0

Layer step L = 0, 1, 2, 3, for each filter:

1. Predict::

       xp   = sat_s(18, x + ((s * dr[L]) >>> 8))
       c00p = sat_u(16, c00 + ((c01 * dr[L]) >>> 7) + ((c11 * dsq[L]) >> 8))
       c01p = sat_s(16, c01 + ((c11 * dr[L]) >>> 8))
       c11p = sat_u(16, c11 + noise)

2. Innovation variance, window and gain::

       S    = sat_u(16, c00p + meas)
       W    = min(4095, (cut * S) >> 8)
       inv  = RECIP(S)
       k0   = min(4095, (c00p * inv) >> 4)
       k1   = sat_s(16, (c01p * inv) >>> 4)

   ``RECIP(S)``: take S = 1 when S is 0. Let p be the position of S's leading
   one (0 to 15) and f the six bits below it, ``f = ((S << 6) >> p) & 63``.
   Then ``RECIP(S) = (TABLE[f] << 7) >> p`` with
   ``TABLE[f] = floor(32768 / (64 + f))``, so RECIP(S) is about 65536 / S and
   fits 17 bits.

3. Prediction in stub units::

       pphi = xp_phi >>> 4        (14 bits signed)
       pz   = sat_s(12, xp_z >>> 4)

   The layer is *inside* when 0 <= pphi <= 4095, and *outside* otherwise.

4. Read. Inside, the engine reads bin ``pphi[11:5]`` of its memory for layer L
   in the event's buffer. The read gives n candidates: the word's count on a
   hit, 0 otherwise. Outside, n = 0.

5. Gate. Candidate i (i < n) with stub fields (phi_i, z_i, bend_i) has::

       r_phi_i  = phi_i - pphi           (14 bits signed)
       r_z_i    = z_i - pz               (14 bits signed)
       r_bend_i = bend_i - (s_phi >>> 11)

   It passes when ``|r_phi_i| <= W_phi``, ``|r_z_i| <= W_z`` and
   ``|r_bend_i| <= cut_bend``. Here ``s_phi`` is the slope before this step's
   update. The best candidate is the passing one with the least
   ``|r_phi_i| + |r_z_i|``; of equals, the lowest i.

6. Update, when a candidate passed, with its residual r of each filter::

       x   = sat_s(18, xp + ((k0 * r) >>> 8))
       s   = sat_s(16, s + ((k1 * r) >>> 8))
       c00 = (c00p * (4096 - k0)) >> 12
       c01 = (c01p * (4096 - k0)) >>> 12
       c11 = sat_u(16, c11p - ((k1 * c01p) >>> 12))
       hits = hits + 1

   Otherwise the state takes the prediction (x = xp, s unchanged, c = cp).

7. Missing layer. When no candidate passed and the layer is inside, the map bit
   ``map[256 L + 16 pphi[11:8] + pz[11:8]]`` is read (pz[11:8] as an unsigned
   nibble). If it is 1 the layer was expected and is counted: ``missing[L] = 1``.

After layer 3 the seed is a candidate when three or more bits of ``missing``
are set, and its track word is sent.

The loop
--------

Each engine runs a ring of 14 pipeline stages with one seed slot in each. A
slot goes round the ring once per layer, so a seed takes 56 cycles for its four
layers, and the engine completes one layer step per cycle while all 14 slots
are busy. When a slot comes back to stage 1 after layer 3, the seed leaves
(and is sent if it is a candidate) and the next seed of the engine's slice
takes the slot.

A 16 by 17 multiply and its final add take more than one cycle at the slow
corner, so every multiply is split over two stages: a Booth tree whose result
stays in carry-save form, then the add. The trees of stages 3, 6 and 11 also
add the low bits that their results drop and pass on only the carry out of
them. The gain does not depend on the stub, so it runs alongside the SRAM read
and the gate. The stages are:

====== ================================================================
stage  work
====== ================================================================
14     state register: the next layer, or a new seed from the seed FIFO;
       dr of the layer
1      trees: s dr + x 256, c01 dr + c00 128, c11 dr + c01 256 (each
       filter), dr dr
2      sums: xp and c01p before limiting, part of c00p, dsq
3      tree: c11 dsq + part of c00p; limits of xp and c01p; c11p; inside,
       pphi, pz; SRAM address register
4      SRAM read; c00p sum; map lookup and missing bit
5      c00p and S; read register (four stubs, valid and tag, count)
6      leading one of S; tree cut S; residuals of four candidates
7      RECIP table; window W; absolute residuals and distances
8      trees c00p RECIP and c01p RECIP; box gate; best candidate
9      gain sums; hits and missing updated
10     k0 and k1 scaled and limited, zero when nothing passed
11     update trees for x, s, c00, c01 and c11
12     update sums
13     limits, giving the new state; the track word as a seed leaves
====== ================================================================

Budgets
-------

Slot budget. With 64 seeds in a slice, 14 slots take five rounds of 56 cycles,
the last round with 8 of 14 slots busy: 280 cycles. The loop starts as its
seeds arrive, one from the seed buffer per cycle across all engines, so the
last slot of the second engine starts about 28 cycles in. With the pipeline's
entry and exit and the merger, an event with 64 seeds in each slice sends
``track_last`` 305 cycles after its start. That leaves 91 cycles between the
later of the event's lasts and its start. The bench measures the cycles from
the later of ``stub_last`` and ``seed_last`` to ``track_last`` with both
streams at full rate (FIGURE ``event_cycles``, at most 396).

The start does not wait for the last words of layers 2 and 3. The first seed
reaches stage 3 with its layer 0 read 10 cycles after the start (start
register, dispatch look-ahead, seed buffer read, push, seed FIFO and stages 14
to 2), and each later layer comes 14 cycles after the one before. The first
reads of layers 2 and 3 therefore come 38 and 52 cycles after the start (52
is also the least seen in simulation), and no other read reaches those
memories before then, since the previous event has finished. A memory takes a
word a cycle from its port, so 28 words of one slice are written in about 30
cycles, with the older event's layer 2 pages taken first. When four memories
hold words (layers 2 and 3 of both slices) and share the three ports, the
layer 2 words (at most 16) are still written by about cycle 20, and a layer 3
memory that waits for a port finds one when a layer 2 memory is done.

Layers 0 and 1 get no such allowance, because their first reads come 10 and
24 cycles after the start. An event that ends its slot with 128 single-stub
bins in a layer 0 or 1 memory therefore starts only when that memory has
drained, about 76 cycles after its ``stub_last``.

The worst cases, with 64 seeds in each slice and both streams at full rate,
back to back, are below. The workload rows are the bench run
(``test=workload``, which holds the pending store's two-event case
seven times). The others are directed runs outside the bench, built from the
same event functions, each of eight or nine events that end their slots with
the named tail (12 runs for layer 3, 7 for layer 2, 7 for layers 0 and 1).
"Before" is the same stimulus on the RTL in which the start waited for every
word and the store drained pages in order of fill.

================================================= ============ ================ =====================
stimulus                                          start after  ``event_cycles`` before
                                                  later last
================================================= ============ ================ =====================
workload, random full events                      7 to 10      312 to 316       336 to 347
workload, full events of single-stub bins         48 to 50     353 to 355       371 to 382
workload, full events ending with 128             48 to 52     353 to 357       438 to 513, one event
single-stub bins in the last memory, each                                       lost (bench fails)
followed by an event that starts with 128 there
128 single-stub bins in a layer 3 memory at       41 to 52     346 to 361       380 to 519, events
the end                                                                         lost in 4 of 12 runs
128 single-stub bins in a layer 2 memory at       60 to 69     365 to 374       389 to 401, events
the end                                                                         lost in 2 of 7 runs
128 single-stub bins in a layer 0 or 1 memory     about 76     382 to 383       382 to 392, events
at the end of the slot                                                          lost in 2 of 7 runs
================================================= ============ ================ =====================

The bench's workload run has since taken tail events of its own (two per
layer, each ending its slot with 128 single-stub bins in a slice 1 memory).
There the layer 1 tail is the worst, at 389 cycles, with starts 81 to 85
cycles after ``stub_last`` for layers 0 and 1, 73 to 76 for layer 2 and 58 to
63 for layer 3. The design review's directed layer 0 and 1 tails (70 runs)
reached 392, so the worst legal case found leaves 4 cycles of the 396. In the
directed runs, the layer 2 and 3 words left at a start (at most 27) were
written by 29 cycles after it, and those of layer 2 (at most 15) by 17, ahead
of the first reads at 38 and 52. An assertion in the pending store fails the
run if an engine reads a memory whose buffer still holds an unwritten word of
that layer.

The second event of the two-event case closes early in its slot (``seed_last``
127 cycles in) and waits for the previous event, which ends its own slot. It
starts one cycle after that event's ``track_last``, so its time is the
previous event's time from its lasts, plus one cycle and its own 305 to 307,
less the 127 by which it closed early. The previous event is slowest when it
ends its slot with 128 single-stub bins in a layer 0 or 1 memory. The
workload run holds three such pairs (tails in layer 0 and layer 1 slice 1),
and the worst of them, behind two tail events, gives FIGURE ``event_cycles``
566. With the worst single event found (392 cycles) the bound is about
392 + 1 + 307 - 127 = 573. This is set by the two events' engine time, not by
the pending store, and misses the 396-cycle figure. It is listed as open.

Pending store. A memory takes one word a cycle, less the engine's reads of it.
Two stubs a cycle in single-stub bins close two words a cycle for the memory
being filled. Over one memory's 64 cycles of 128 single-stub bins, 128 words
close and at most 64 are written, so 64 plus the displaced writes wait. The
engine reads one memory of its four on about one cycle in four, and up to 14
in a row, so about 22 writes are displaced in 64 cycles and 86 words wait at
the end of the run. The next memory's run then builds its own backlog while
the first drains, so two or three memories have stubs waiting at once, and
every memory drains on its own. Back-to-back full events of single-stub bins
peak at about 134 stubs in a cycle model of the store.

The worst legal case for the store's size is worse. One memory receives 128
single-stub bins at the end of an event (the other memories took its first 640
stubs) and 128 more at the start of the next event (the lower memories took
one stub each). That is 256 words in about 130 cycles, up to 42 of them taken
by reads, and about 170 words wait in that one memory. The cycle model peaks
at 197 stubs and the RTL reached 226 in simulation. The store therefore holds
20 pages of 16 stubs (320), and three drain ports serve three memories at
once, which the model shows is as good as one port per memory. A page holds
the words of one event in stream order, and a port that is blocked by reads
for two cycles gives its page up and serves another. A port that empties its
page takes the next page of the same memory first. Without that rule the
memory was passed over for a few cycles at every page boundary (its output
register still held the last word), and a legal run of back-to-back full
events overran the slot by 9 cycles and lost the event after next. The
margin rests on the model and on simulation (the RTL used at most 19 of 20
pages in about 1,500 runs of the two-event case, before the older event's
pages were given priority), not on a proof. With that priority the runs in
the table above peaked at 133 stored stubs.

The pages of the older event in the store come first. The store keeps the
buffer of its older event, which passes to the other buffer once the older one
has no page left. A port on a page of the older event claims its memory before
a port on a newer page. A free port takes an older page whose memory no port
serves, layers 0 to 2 before layer 3, and a newer page is not taken while an
older page heads for the same memory. When such an older page waits and every
port is busy, the highest port on a newer page gives its page up for it. In
the two-event case this writes the first event's last words before the second
event's words for the same memory. Before, the second event's pages often
drained first, and the first event started 161 cycles after its ``stub_last``
and sent ``track_last`` 466 cycles after it. The store counts the words of
each buffer that are not yet written (layers 0 and 1 together, layers 2 and 3
by slice), and these counts decide the start.

Seed write queue. Seeds are accepted at most one a cycle, subject only to the
slice and event limits, and wait in the write queue for the seed buffer's
port. The port does one access a cycle, and a dispatch read goes first. The
queue holds 40 x ``NUM_ENGINES`` entries (80 with two engines, 120 with
three). While its count is one short of that (79 or 119), the queue raises
``write_first``, a register loaded from the next count, and dispatch grants no
read. The queue's head is then written (or a dead head discarded) in that
cycle, so the count cannot rise. The queue therefore never fills, at any
input, and no seed is lost in it. The price is that dispatch waits in those
cycles. The stage ahead of the entries adds no cycle to a seed's wait, so the
counts below hold with it.

While a seed arrives in every cycle, the count rises by one with each dispatch
read and holds otherwise. Between bursts it falls by one in every cycle
without a read. Dispatch holds the port, per engine, for at most its 4
credits and 14 slot starts in every 56 cycles, and most at the start of an
event. The count therefore rises furthest when a burst meets the start of an
event's dispatch while seeds of that event still wait. Within the slots this
takes three events of 128 seeds. Event A ends its slot with 128 single-stub
bins in a layer 1 memory, so it starts about 80 cycles into the next slot,
and with two full slices it dispatches for about 250 cycles. Event B's seeds
come at the end of that next slot, while A still dispatches, and event C's
at the start of the slot after, so the two bursts are back to back. B starts
on A's ``track_last``, a few cycles before C's first seed.

=============================================== ============ =============
count in C's burst                              two engines  three engines
=============================================== ============ =============
B's seeds still queued when C begins            20 to 30     20 to 30
B's reads in C's 128 cycles                     about 75     about 105
count that C's burst would reach with no limit  about 100    about 130
limit of the count                              79           119
cycle of C's burst that reaches the limit       70 to 80     90 to 115
cycles that dispatch waits                      50 to 60     15 to 35
=============================================== ============ =============

B's seeds still queued are A's last reads in B's burst (A's last round of 8
slot starts an engine and part of the round before, with reads up to 4
ahead of them), less the free cycles between the bursts. In C's burst each of
B's engines takes its 4 credits and 14 slot starts at once, 14 more when
those slots come back 56 cycles later, and the first few of a third round.
The first round is 36 reads with two engines and 54 with three, at one a
cycle, so with three engines the limit is reached late in the second round or
early in the third. From then on every seed that arrives is written in its
own cycle, and dispatch waits until C's burst ends. Slot starts of B that
fall in that time, beyond the seeds already in the engines' FIFOs, are put
off by a lap of 14 cycles or more, so B takes longer.

The sweep of ``make engines3-sweep`` moves B's burst to end 0 to 40 cycles
before its slot does, at both engine counts. Every seed of the three events
was processed, the count peaked at 79 and 119, and dispatch waited for at
most 53 cycles with two engines and 18 with three. C sent ``track_last`` at
most 495 cycles after its lasts with two engines (it waits for B, as in the
two-event case below) and 385 with three, both within FIGURE
``event_cycles``.

Port timing. The stub inputs have 737 ps of the 1134 ps period outside the
block, which leaves about 360 ps after uncertainty and derates for the wire
from the west pins to the first flop, so the stub input registers are placed
against the west edge. Seeds have 455 ps outside and take the same kind of
input register. Track outputs have 510 ps outside, so they leave from flops at
the east edge. The register port has 1130 ps each way on the 2268 ps
``clk_csr`` period.

Size
----

The block is planned at about 190,000 cells with two engines, and the
ceiling is twice that, 380,000. The early estimate of 50,000 did not count
the engines' carry-save multipliers or the pending store's worst case. The
engines take about half of the cells: each holds 22 multipliers of 16 by 17
bits, each over two stages in carry-save form, and about 4,600 flops. The
stub binner and pending store take about a third, because the worst legal
stub pattern needs about 200 stored stubs in clock-gated slots.
``NUM_ENGINES`` stays at 2. The synthesis of the next pass (p8a, commit
68a3835) counts:

========================================== ======== ======= =========
unit                                       cells    flops   area um2
========================================== ======== ======= =========
Kalman engines (two)                        90,778   9,248    11,434
stub binner and pending store               58,515  15,504     9,030
stub memories (valid bits, port mux)        12,064   2,056    12,626
seed buffer, write queue, dispatch          15,810   5,673     3,417
track merger                                 6,733   1,608       967
csr_regs and map                             7,131   1,362       907
event control, counters, divider, top        2,382     636       318
clock gates                                    451       0       125
total                                      193,864  36,087    38,824
========================================== ======== ======= =========

The areas include the nine SRAMs: eight of 1,376 um2 under the stub memories
and one of 688 um2 under the seed buffer.

Clocks and resets
-----------------

``clk`` is the core clock (1134.09 ps). ``clk_csr`` is ``clk`` through a clock
gate whose enable toggles every cycle, so it runs at half rate on the same
tree and both clocks form one synchronous domain. ``clk_csr_phase`` is the
divider's phase register.

Both resets are active low and synchronous to ``clk``. Like ``rst_n`` before
the core, ``rst_csr_n`` passes through one register on ``clk`` before it
reaches the divider and ``csr_regs``. That register is needed because the
reset opens clock gates. The divider's gate and the map word gates sit above
the registers in the clock tree and see the edge 250 to 400 ps before them,
while the port's half-cycle budget counts from the registers' clock. An enable
taken straight from the port missed its clock gating check by up to 384 ps in
the clock tree trial, and no placement can recover that. No clock gate enable
in the block therefore takes an input port without a flop between them.

While the registered ``rst_csr_n`` is low, the divider's gate is open, so
``clk_csr`` runs at the core rate and every register-domain flop is held at
its reset value. The phase register takes the port reset as well as the
registered one, so ``clk_csr_phase`` is low from the first cycle after
``rst_csr_n`` is sampled low. Call the first ``clk`` edge at which
``rst_csr_n`` is sampled high edge 0. The registered reset is still low before
edge 0, so ``clk_csr`` rises at edge 0 with the register domain still in
reset. It has no rising edge at edge 1, rises at edges 2, 4, 6 and so on, and
``clk_csr_phase`` is high in the ``clk`` cycles that end with those edges. An
outside master that advances on ``clk`` edges where it saw ``clk_csr_phase``
high is therefore never clocked faster than ``clk_csr``.

Each reset must be held for at least 4 ``clk`` cycles, which covers the
one-cycle reset register and the two ``clk_csr`` edges the register domain
needs.

========== ======================================== ================================
reset      clears                                   keeps running
========== ======================================== ================================
rst_n      engines, binner, pending store, seed     ``csr_regs``, the AXI port and
           buffer pointers, valid bits, merger,      ``clk_csr``
           event control, counters
rst_csr_n  AXI state and the registers, to their    the core, which takes the
           defaults                                 defaults at its next capture
========== ======================================== ================================

Events in flight when ``rst_n`` is asserted are lost, including any whose
``track_last`` has not been sent. The map is read live by the engines, and the
order of a map write against a lookup of the same bit is free.

Test
----

In ``shift`` mode ``scan_en`` opens every clock gate, the divider's too, so
every flop shifts on ``clk`` and no lockup latch is needed. There are 80 scan
chains of at most 500 flops each, stitched in the flow, with chain n between
``scan_in[n]`` and ``scan_out[n]`` on the south edge. Placement run place-4
counted 35,851 scan flops, 448 or 449 a chain, and 80 chains hold up to
40,000. ``scan_out`` is tied low in the RTL.
