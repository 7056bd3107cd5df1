A one-line fault in the register map's write decode (mutants-2)
===============================================================

The fault: in ``csr_regs``, the write decode of the map page compared
address bit 1 alone where it compares bits 1 and 0.

.. code-block:: text

   old: assign write_to_map = write_address[11:7] == MAP_PAGE && write_address[1:0] == 2'b00;
   new: assign write_to_map = write_address[11:7] == MAP_PAGE && write_address[1:1] == 2'b00;

With it, a write to a map address with bit 0 set and bit 1 clear (0x101,
0x105, ... 0x17D) gets ``OKAY`` and writes the map word below it. The
interface's register map (section Register map) gives such an address
``SLVERR`` and no change, and the reference model holds that already. No
case wrote such an address, so the fault passed every test.

Test change
-----------

No RTL changed. ``tests/gen_cases.py`` adds to the ``axi`` case, after the
map is written and read back: at byte offsets 1, 2 and 3 past MAP0, MAP9,
MAP31, SCRATCH and RADIUS3, a write of the complement of the word below
the address and a read of the same address, then a read of the word
itself. The case grows from 162 to 197 register accesses, 128 of them with
checked data (108 before). The other cases' files regenerate byte for byte.

Runs
----

The ``axi`` case alone, built by ``scripts/engines3/bench.py --engines 2``
in Verilator on three RTL folders (commit bc7a1d2's tests), and the same
build on the fault before the test change (commit 04eba96's tests):

=========================================== ========== ========================================
RTL                                         tests      result
=========================================== ========== ========================================
the fault above                             04eba96    pass: the fault survives
main's RTL                                  bc7a1d2    pass
the fault above                             bc7a1d2    FAIL: write of 0x101 gets bresp 0, not 2;
                                                       MAP0 reads back as the written complement
the same fault in the read decode           bc7a1d2    FAIL: read of 0x101 gets rresp 0, not 2,
(``read_address[1:1]``, ``csr_regs``)                  and MAP0's value, not zero
=========================================== ========== ========================================

Both faults show at the ports of ``dtf``: the write fault as the response
and as MAP0's, MAP9's and MAP31's read-back, the read fault as the
response and read data at 0x101, 0x125 and 0x17D.

``make ci`` in a clone of commit bc7a1d2 (where the lock has no
``../shared`` to compare and reads not applicable) passed in 67 min 34 s.
Its function checks: design 14 of 14, bench 15 of 15 in 27 s at 6
threads, coverage lines 99.85 % and branches 99.01 %, mutants 30 of 30 and
20 of 20 in control logic (default draw), with the event-time figures
unchanged at 566 and 389 cycles. ``make engines3`` passed its 12 runs at
``NUM_ENGINES`` = 3, the four-state run and the placement checks passed.

Not run: the other mutation draws of mutants-1 and the gate bench on this
case.
