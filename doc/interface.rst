Derwent-DTF interface
=====================

This is what the block shows at its ports and registers. The stream formats,
event rules and the track algorithm are in :doc:`specification`; this page
gives the ports, the register map, the resets and the outcome wherever two
requests can meet on one address or resource.

Ports
-----

================= ===== ====== ======== ==================================================
port              dir   width  clock    notes
================= ===== ====== ======== ==================================================
clk               in    1      --       core clock, 881.76 MHz
rst_n             in    1      clk      core reset, active low, synchronous
rst_csr_n         in    1      clk      register reset, active low, synchronous to clk
stub_valid        in    2      clk      one bit a lane
stub_data         in    80     clk      lane 0 is bits 39:0
stub_last         in    1      clk      closes a stub event
stub_event        in    4      clk      event number while a beat or last is present
seed_valid        in    1      clk
seed_data         in    64     clk
seed_last         in    1      clk      closes a seed event
seed_event        in    4      clk
track_valid       out   1      clk      a candidate in track_data
track_data        out   64     clk      candidate, or the summary with track_last
track_last        out   1      clk      closes an event, alone in its cycle
track_event       out   4      clk
csr_awvalid       in    1      clk_csr  AXI4-Lite write address
csr_awready       out   1      clk_csr
csr_awaddr        in    12     clk_csr
csr_wvalid        in    1      clk_csr  write data
csr_wready        out   1      clk_csr
csr_wdata         in    32     clk_csr
csr_wstrb         in    4      clk_csr
csr_bvalid        out   1      clk_csr  write response
csr_bready        in    1      clk_csr
csr_bresp         out   2      clk_csr
csr_arvalid       in    1      clk_csr  read address
csr_arready       out   1      clk_csr
csr_araddr        in    12     clk_csr
csr_rvalid        out   1      clk_csr  read data
csr_rready        in    1      clk_csr
csr_rdata         out   32     clk_csr
csr_rresp         out   2      clk_csr
clk_csr_phase     out   1      clk      high in the clk cycle before each clk_csr edge
scan_en           in    1      clk      shift enable; 0 in functional mode
scan_in           in    80     clk      chain inputs, bit n for chain n
scan_out          out   80     clk      chain outputs, bit n for chain n
================= ===== ====== ======== ==================================================

The register port has no ``*prot`` signals. Its signals change and are sampled
on ``clk`` edges where ``clk_csr`` rises (edges 2, 4, 6 after ``rst_csr_n`` is
sampled high, see below). A master on ``clk`` uses ``clk_csr_phase`` as its
enable: it launches and samples on the ``clk`` edge that ends a cycle in which
``clk_csr_phase`` is high.

Register map
------------

All registers are 32 bits wide at word addresses; ``csr_wstrb`` selects the
bytes that a write changes. Addresses are byte addresses, so one whose bits
1:0 are not zero is not in the table. An address not in the table, or a write
to a read-only register, gets ``SLVERR`` (2) and changes nothing, and such a
read returns zero. Everything else gets ``OKAY`` (0).

======= ================ ==== ======================================== ============
address name             type fields                                    reset
======= ================ ==== ======================================== ============
0x000   ID               RO   0x44544601                                0x44544601
0x004   CONFIG           RO   [3:0] NUM_ENGINES                         NUM_ENGINES
0x008   SCRATCH          RW   [31:0] free for software                  0
0x010   CUT              RW   [7:0] cut_phi, [15:8] cut_z,              0x00044040
                              [19:16] cut_bend
0x014   MEAS             RW   [15:0] meas_phi, [31:16] meas_z           0x01000100
0x018   NOISE            RW   [15:0] noise_curv, [31:16] noise_tanl     0x00100010
0x01C   INIT_PHI         RW   [15:0] init_c00, [31:16] init_c11         0x01000400
0x020   INIT_Z           RW   [15:0] init_d00, [31:16] init_d11         0x01000400
0x024   RADIUS_REF       RW   [11:0] radius_ref                         0x100
0x028   RADIUS0          RW   [11:0] radius[0]                          0x200
0x02C   RADIUS1          RW   [11:0] radius[1]                          0x300
0x030   RADIUS2          RW   [11:0] radius[2]                          0x400
0x034   RADIUS3          RW   [11:0] radius[3]                          0x500
0x040   EVENTS           RO   [15:0] events closed with track_last      0
0x044   CANDIDATES       RO   [15:0] candidates sent                    0
0x048   STUB_OVERFLOW    RO   [15:0] stubs dropped                      0
0x04C   SEED_DROP        RO   [15:0] seeds dropped                      0
0x050   EVENT_DROP       RO   [15:0] stream events dropped              0
0x100   MAP0 to MAP31    RW   map bits 32w+31 to 32w for MAPw at        0xFFFFFFFF
to                            0x100 + 4w
0x17C
======= ================ ==== ======================================== ============

Unused bits of every register read as zero, and those of RW registers ignore
writes. The counters are 16 bits, wrap at 2^16, count on ``clk`` and are
cleared by ``rst_n`` only. A counter can rise by more than one in a cycle
(by two when both stubs of a beat are dropped, and ``EVENT_DROP`` by up to
three). Each count is made within 8 ``clk`` cycles of the input
that causes it, so a read accepted 8 or more ``clk`` cycles after the edge
that samples that input returns it. The exact cycle is otherwise free. For
``EVENTS`` and ``CANDIDATES`` the cause is ``track_last`` or ``track_valid``,
and for a drop at pairing it is the cycle in which the two events reach the
heads of their queues (Derwent-DTF specification, Events). A stub lost to a
full pending store, which never happens at a legal input, is counted when its
bin's word is placed, which can be later.

Register port behaviour
-----------------------

- ``csr_awready`` and ``csr_wready`` rise together for one ``clk_csr`` cycle
  after the first ``clk_csr`` edge that sees both ``csr_awvalid`` and
  ``csr_wvalid`` high with no write response waiting (or the waiting response
  taken at that edge). A write that finds no response waiting is therefore
  taken at the second edge that sees it. ``csr_bvalid`` follows in the next
  cycle and holds until ``csr_bready``.
- ``csr_arready`` is high for one ``clk_csr`` cycle after the first
  ``clk_csr`` edge that sees ``csr_arvalid`` high with no read response
  waiting (or the waiting response taken at that edge). A read that finds no
  response waiting is therefore taken at the second edge that sees it.
  ``csr_rvalid`` follows in the next cycle and holds until ``csr_rready``.
- While a response is not valid, its data and response fields are zero.
- A read and a write of one register accepted in the same cycle: the read
  returns the value before the write.
- Every ready and valid output is low from the second ``clk`` cycle after
  ``rst_csr_n`` is sampled low until the port sees a request after the reset.

Resets
------

Both resets are active low, sampled on ``clk``, and must be held for at least
4 ``clk`` cycles. Power-up asserts both.

``rst_n`` alone clears the engines, binner, pending store, seed buffer
pointers, valid bits, merger, event control and counters. Events in flight are
lost, including any whose ``track_last`` has not been sent; ``track_valid``
and ``track_last`` are low from the first cycle after ``rst_n`` is sampled low.
After the reset ends, each input stream is ignored up to and including its
first ``*_last``. The register port, the registers and ``clk_csr`` keep
running. The stream inputs take nothing while ``rst_n`` is low.

``rst_csr_n`` alone returns the registers to their defaults and the register
port to idle, with every ready and valid low. The block registers it on
``clk`` before it reaches the divider's gate and the register port. Call edge
R the first ``clk`` edge at which ``rst_csr_n`` is sampled low and edge 0 the
first at which it is sampled high again. The port is then reset from edge R+1,
and its first ``clk_csr`` edge after the reset is edge 2.

================ ==============================================================
``clk`` edge     register port
================ ==============================================================
R                ``clk_csr`` rises if it is due and the port works as usual.
                 ``clk_csr_phase`` is low after this edge.
R+1 to 0         ``clk_csr`` rises at every edge and the registers and the port
                 are reset. Every ready and valid is low after edge R+1.
1                no ``clk_csr`` edge
2, 4, 6 and on   ``clk_csr`` rises. ``clk_csr_phase`` is high in the cycles that
                 end with these edges.
================ ==============================================================

A handshake can still complete at edge R, and the reset from edge R+1 discards
what it took. At power-up the port's outputs are unknown until edge R+1. The
core keeps running and takes the default parameters at its next event start.
The port first samples its inputs at edge 2, the first ``clk_csr`` edge after
the reset, so a master enabled by ``clk_csr_phase`` launches at edge 2, and
the port samples the request at edge 4 and takes it at edge 6.

Where requests meet
-------------------

================================== =========================================================
case                               outcome
================================== =========================================================
stream beat or ``*_last`` near the ignored while ``rst_n`` is sampled low. From the first
end of ``rst_n``                   ``clk`` edge that samples it high, the stream is ignored
                                   up to and including its first ``*_last``, which may come
                                   at that edge
read and write of one register in  the read returns the old value
one cycle
read accepted after a write of one the read returns the new value (a write takes effect at
register                           its handshake)
two writes                         applied in the order accepted; one at a time
map write against a lookup of the  free: the lookup sees the old or the new bit
same bit
parameter write against an event   free: the event uses the old or the new value, and every
start                              seed of the event the same one
engine read and binner write on    the read goes first; the write waits in the pending store
one stub memory
dispatch read and seed write on    the read goes first and the seed waits in the write
the seed buffer                    queue, except while the queue is one seed short of full,
                                   when the write goes first and dispatch waits
both stub lanes dropped in one     the counter rises by two
cycle
a new event in a buffer whose      the new event is ignored to its ``*_last`` and counted
event is being processed           as dropped
a new event in a buffer holding a  the older event is dropped and counted
complete event not yet started
================================== =========================================================
