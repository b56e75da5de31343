==============
vsdb interface
==============

vsdb is seen through nine interfaces. The datapath ports (commit, VRF read,
freelist, drain and return bus) are timed on core_clk, the AXI4-Lite port on
axi_clk, the JTAG port on jtag_tck and the scan ports on the shift clock. The
budget of a port is the external delay that the SoC takes, as input delay for
an input and output delay for an output, against the clock named. Every port
is driven by BUFx4_ASAP7_75t_L and loaded with 10 fF.

A valid/ready transfer takes place at a rising edge of its clock at which valid
and ready are both high. A source that has raised valid holds valid and the
payload until the transfer. Cycle ``t`` of core_clk is the time between its
rising edges ``t`` and ``t + 1``. A flop output changes just after an edge, and
an input is sampled at the edge that ends the cycle.


Clock and reset
===============

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - core_clk
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz, west edge
   * - core_rst_n
     - in
     - 1
     - core_clk
     - 400 ps
     - reset of the core domain, active low, synchronous to core_clk, held
       low for at least three cycles

The AXI and JTAG clocks and resets are listed with their ports.


Commit port
===========

The commit port is on the west edge. The ROB sends committed stores in program
order.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - cmt_valid
     - in
     - 1
     - core_clk
     - 500 ps
     - a beat is offered
   * - cmt_ready
     - out
     - 1
     - core_clk
     - 500 ps
     - the block can take a beat (from a flop)
   * - cmt_addr
     - in
     - 56
     - core_clk
     - 500 ps
     - store beat: physical byte address of element 0. Next-page beat: bits
       [55:12] give the physical page past the 4 KiB boundary.
   * - cmt_eew
     - in
     - 2
     - core_clk
     - 500 ps
     - element width: 0, 1, 2, 3 for 8, 16, 32, 64 bits
   * - cmt_vl
     - in
     - 10
     - core_clk
     - 500 ps
     - number of elements, 0 to 512
   * - cmt_masked
     - in
     - 1
     - core_clk
     - 500 ps
     - the store is masked by register cmt_vmask
   * - cmt_lmul
     - in
     - 2
     - core_clk
     - 500 ps
     - log2 of LMUL: 0 to 3 for 1, 2, 4, 8 registers
   * - cmt_vreg
     - in
     - 56
     - core_clk
     - 500 ps
     - renamed ids of data registers 0 to 7, id ``k`` in [7k+6:7k]
   * - cmt_vmask
     - in
     - 7
     - core_clk
     - 500 ps
     - renamed id of the mask register
   * - cmt_fence
     - in
     - 1
     - core_clk
     - 500 ps
     - fence beat
   * - cmt_next_page
     - in
     - 1
     - core_clk
     - 500 ps
     - next-page beat
   * - cmt_empty
     - out
     - 1
     - core_clk
     - 500 ps
     - no beat and no line is held in the block (from a flop)

Beats
-----

A beat is one of three kinds. cmt_fence and cmt_next_page are never set
together, and fields that a beat does not use are ignored.

==========  =========  =============  ============================================
beat        cmt_fence  cmt_next_page  fields used
==========  =========  =============  ============================================
store       0          0              cmt_addr, cmt_eew, cmt_vl, cmt_masked,
                                      cmt_lmul, cmt_vreg, cmt_vmask
next-page   0          1              cmt_addr[55:12]
fence       1          0              none
==========  =========  =============  ============================================

Every beat takes one entry of the 32-entry commit queue. A beat counts as an
entry from its cycle in the input register until it moves to the queue's output
register, or until the sequencer takes it from the input register. cmt_ready
comes from a flop with one entry of margin. It is high in cycle ``t + 1`` when
the entries counted in cycle ``t``, plus one for a beat accepted in cycle ``t``,
come to at most 31, so it can be low while one entry is still free.

Store bytes
-----------

A store has ``esize = 1 << cmt_eew`` bytes an element, ``LMUL = 1 << cmt_lmul``
registers and ``epr = 64 / esize`` elements a register. cmt_vl is at most
``LMUL * epr``, and a larger value is illegal input. Data register ``k`` of the
group is cmt_vreg[7k+6:7k] for ``k`` below LMUL, and the other id fields are not
read.

Element ``e`` (``e`` below vl) is stored at ``cmt_addr + e * esize``,
little-endian. Its bytes are store bytes ``e * esize`` to
``e * esize + esize - 1``. Store byte ``b`` is byte ``b mod 64`` of data
register ``b / 64``, and byte ``j`` of a register is bits [8j+7:8j] of its 512
corrected data bits. The store reads ``n = ceil(vl * esize / 64)`` data
registers. A store with vl = 0 reads no register, not even the mask register of
a masked store, and writes nothing, but its registers are released.

Mask bit ``e`` is bit ``e`` of the corrected data bits of register cmt_vmask.
Store byte ``b`` of element ``e = b / esize`` is enabled when ``e`` is below vl
and either cmt_masked is 0, or mask bit ``e`` is 1, or mask lane ``e / 64`` has
an uncorrectable error (section VRF read port).

Page crossing
-------------

A store crosses a 4 KiB page when

``(cmt_vl > 0) and (cmt_addr[11:0] + cmt_vl * esize - 1 > 4095)``.

Crossing is decided from cmt_addr, cmt_vl and cmt_eew only, never from the
mask. After a crossing store the ROB sends a next-page beat, whose
cmt_addr[55:12] is the physical page that holds the bytes past the boundary.
The beat may come in any later cycle, but no other beat comes between the two.
A store byte whose address ``cmt_addr + b`` lies past the boundary goes to the
new page at the same page offset. The next-page beat is sent even when no
enabled byte lies past the boundary, and its page is then not used. A store
holds at most 512 bytes, so it never crosses twice.

The block issues no beat of the store past the boundary until the next-page
beat has been accepted in an earlier cycle, so a missing next-page beat stalls
the block. A next-page beat that follows no crossing store is dropped.

For example, an e8 LMUL-8 store with vl = 512 at page offset 0xF00 covers page
offsets 0xF00 to 0x10FF. Its lines at offsets 0xF00, 0xF40, 0xF80 and 0xFC0 are
on the first page, and its lines at offsets 0x000, 0x040, 0x080 and 0x0C0 are on
the page given by the next-page beat.

Fences and cmt_empty
--------------------

A fence beat carries no data. Every line holding bytes of a store committed
before the fence leaves the drain port before any line holding bytes of a store
committed after it. Stores behind a fence wait at the sequencer until the lines
open at the fence have been closed.

cmt_empty is high when nothing is held in the block: no beat in the queue, CI
register, sequencer or pipeline, no open or closed line in the window or slots,
no line in the drain FIFO, output register or skid, and no release still to be
sent. It falls in the cycle after any beat is accepted. It rises in the second
cycle after the later of the last line's drain handshake and the last release.
A fence committed alone on an idle block in cycle 0 gives cmt_empty high from
cycle 10, and a lone next-page beat, which is dropped, from cycle 3. The core
completes a fence by waiting for cmt_empty.


VRF read port
=============

The VRF read port is on the west edge. The VRF answers every request two cycles
later and has no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - vrf_req_valid
     - out
     - 1
     - core_clk
     - 400 ps
     - read request (from a flop)
   * - vrf_req_id
     - out
     - 7
     - core_clk
     - 400 ps
     - register id to read (from a flop)
   * - vrf_rsp_data
     - in
     - 576
     - core_clk
     - 400 ps
     - register data with check bits, two cycles after the request

Requests
--------

The block makes at most one request a cycle. For each store, in commit order,
it reads the mask register (cmt_vmask) of a masked store whose vl is above 0
and then data registers 0 to ``n - 1``. Next-page and fence beats, stores with
vl = 0 and the cycle that a store's flush line takes read nothing. A request
made in cycle ``t`` is answered on vrf_rsp_data in cycle ``t + 2`` and captured
at the end of that cycle. vrf_rsp_data is ignored in every other cycle. On an
idle block, the requests for a store committed in cycle 0 are made one a cycle
from cycle 2.

Data layout
-----------

vrf_rsp_data holds eight lanes of 72 bits. In lane ``k`` (0 to 7), data bits
``d0`` to ``d63`` are vrf_rsp_data[72k+63:72k] and check bits ``c0`` to
``c7`` are vrf_rsp_data[72k+71:72k+64]. Data bit ``dj`` of lane ``k`` is bit
``64k + j`` of the register, so lane ``k`` holds register bytes ``8k`` to
``8k + 7``.

SEC-DED code
------------

Each lane is checked on its own with a Hsiao (72,64) code. The column of the
H matrix for each data and check bit is the set of check-bit indices below.
Data columns 0 to 55 are the 3-subsets of {0, ..., 7} in lexicographic order,
and data columns 56 to 63 are the first eight 5-subsets in lexicographic order.

===== ========= ===== ========= ===== ========= ===== =========
bit   checks    bit   checks    bit   checks    bit   checks
===== ========= ===== ========= ===== ========= ===== =========
d0    0 1 2     d1    0 1 3     d2    0 1 4     d3    0 1 5
d4    0 1 6     d5    0 1 7     d6    0 2 3     d7    0 2 4
d8    0 2 5     d9    0 2 6     d10   0 2 7     d11   0 3 4
d12   0 3 5     d13   0 3 6     d14   0 3 7     d15   0 4 5
d16   0 4 6     d17   0 4 7     d18   0 5 6     d19   0 5 7
d20   0 6 7     d21   1 2 3     d22   1 2 4     d23   1 2 5
d24   1 2 6     d25   1 2 7     d26   1 3 4     d27   1 3 5
d28   1 3 6     d29   1 3 7     d30   1 4 5     d31   1 4 6
d32   1 4 7     d33   1 5 6     d34   1 5 7     d35   1 6 7
d36   2 3 4     d37   2 3 5     d38   2 3 6     d39   2 3 7
d40   2 4 5     d41   2 4 6     d42   2 4 7     d43   2 5 6
d44   2 5 7     d45   2 6 7     d46   3 4 5     d47   3 4 6
d48   3 4 7     d49   3 5 6     d50   3 5 7     d51   3 6 7
d52   4 5 6     d53   4 5 7     d54   4 6 7     d55   5 6 7
d56   0 1 2 3 4 d57   0 1 2 3 5 d58   0 1 2 3 6 d59   0 1 2 3 7
d60   0 1 2 4 5 d61   0 1 2 4 6 d62   0 1 2 4 7 d63   0 1 2 5 6
c0    0         c1    1         c2    2         c3    3
c4    4         c5    5         c6    6         c7    7
===== ========= ===== ========= ===== ========= ===== =========

Check bit ``ci`` is the XOR of the data bits whose column contains ``i``. Written
out, the check equations are:

=====  ============================================================================  =====
check  XOR of data bits                                                              terms
=====  ============================================================================  =====
c0     d0 to d20, d56 to d63                                                         29
c1     d0 to d5, d21 to d35, d56 to d63                                              29
c2     d0, d6 to d10, d21 to d25, d36 to d45, d56 to d63                             29
c3     d1, d6, d11 to d14, d21, d26 to d29, d36 to d39, d46 to d51, d56 to d59       25
c4     d2, d7, d11, d15 to d17, d22, d26, d30 to d32, d36, d40 to d42, d46 to d48,   25
       d52 to d54, d56, d60 to d62
c5     d3, d8, d12, d15, d18, d19, d23, d27, d30, d33, d34, d37, d40, d43, d44,      24
       d46, d49, d50, d52, d53, d55, d57, d60, d63
c6     d4, d9, d13, d16, d18, d20, d24, d28, d31, d33, d35, d38, d41, d43, d45,      24
       d47, d49, d51, d52, d54, d55, d58, d61, d63
c7     d5, d10, d14, d17, d19, d20, d25, d29, d32, d34, d35, d39, d42, d44, d45,     23
       d48, d50, d51, d53, d54, d55, d59, d62
=====  ============================================================================  =====

Syndrome decoding
-----------------

Syndrome bit ``si`` is the received ``ci`` XOR the check bit recomputed from
the received data bits. The syndrome of each lane is decoded as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - syndrome
     - meaning
     - data passed on
     - recorded
   * - zero
     - no error
     - as received
     - nothing
   * - equal to the column of ``dj``
     - single error in ``dj``
     - ``dj`` inverted
     - ECC_CORR
   * - a single bit
     - single error in a check bit
     - as received
     - ECC_CORR
   * - any other value
     - uncorrectable (double-bit)
     - as received, lane poisoned
     - ECC_UNCORR, ECC_FIRST, IRQ_STATUS

Every lane of every read is decoded and counted, mask reads included, whether or
not its bytes are enabled. ECC_CORR and ECC_UNCORR count one a lane a read and
stop at 0xFFFF. ECC_FIRST captures the register id of the first read with an
uncorrectable error since it was last cleared, and the lowest lane of that read
with an uncorrectable error. IRQ_STATUS[0] is set by every uncorrectable error.
An error in a read requested in cycle ``t`` is in the counters, ECC_FIRST and
IRQ_STATUS from cycle ``t + 5``.

Poisoning
---------

A data lane with an uncorrectable error poisons its eight bytes, which are store
bytes ``64i + 8k`` to ``64i + 8k + 7`` for lane ``k`` of data register ``i``,
wherever they land after rotation. Their enables are unchanged.

A mask lane ``k`` with an uncorrectable error covers mask bits ``64k`` to
``64k + 63``. Every element from ``64k`` to ``64k + 63`` that is below vl has
its bytes enabled whatever its mask bit, and those bytes are poisoned.

The parity of a poisoned byte is inverted once, also when both its data lane
and its mask lane failed. Parity is stored with the byte in the line store, so
a later store that writes the same byte replaces its data and parity.


Drain port
==========

The drain port is on the east edge and sends one 64-byte line a cycle to the
L1D.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - drn_valid
     - out
     - 1
     - core_clk
     - 450 ps
     - a line is offered (from a flop)
   * - drn_ready
     - in
     - 1
     - core_clk
     - 500 ps
     - the L1D takes the line (feeds flops only)
   * - drn_addr
     - out
     - 50
     - core_clk
     - 450 ps
     - line address, physical address [55:6]
   * - drn_data
     - out
     - 512
     - core_clk
     - 450 ps
     - byte ``i`` in [8i+7:8i]
   * - drn_be
     - out
     - 64
     - core_clk
     - 450 ps
     - byte enables, bit ``i`` for byte ``i``
   * - drn_par
     - out
     - 64
     - core_clk
     - 450 ps
     - byte parity, bit ``i`` for byte ``i``

Byte ``i`` of a line is at physical address ``drn_addr * 64 + i``. The payload
holds while drn_valid is high and drn_ready low. drn_ready may change in any
cycle, and with drn_ready high a line can leave in every cycle.

On an enabled byte, drn_par[i] is the even parity of the byte
(``drn_par[i] = ^drn_data[8i+7:8i]``), inverted when the byte is poisoned. On a
disabled byte, drn_data is zero and drn_par is 0. drn_be is never all zero.
drn_addr, drn_data, drn_be and drn_par are undefined after a core reset until
the first line is offered, and are meaningful only while drn_valid is high.

The port guarantees the L1D two orders. Versions of one line leave in program
order, and every line holding bytes of a store committed before a fence leaves
before any line holding bytes of a store committed after it. The L1D must not
rely on any other order. Different lines leave in the order in which they close
(vsdb specification, section Line ordering), which depends on the addresses,
CLOSE_IDLE and drn_ready. For a store alone on an idle block, drn_valid first
rises in cycle ``11 + m + k`` after its commit handshake in cycle 0, where ``m``
is 1 for a masked store and ``k`` is the index of its first line with an
enabled byte. For a masked store whose first ``r`` registers have every byte
masked off, ``k`` is ``r``, or ``r + 1`` when the first enabled byte of register
``r`` lies at byte ``64 - o`` or above (``o = cmt_addr[5:0]``). drn_valid then
first rises in cycle ``12 + r`` or ``13 + r``. This is later than the
specification's latency limit of 13 cycles whenever ``k`` is 2 or more, so for
every store with ``r`` of 2 or more (vsdb specification, section Latency).

Idle and fence closes follow a fixed rule that a testbench may check. They
close one line a cycle, least recently written first, where a merge into an
open line counts as a write, and the lines leave the port in that order. For
example, with CLOSE_IDLE at 15, partial lines A, B, C and D are written in that
order, A is written again without filling it, and a fence follows while a later
store is in the block. The four lines then leave in the order B, C, D, A,
whatever drn_ready does, and the later store's line leaves after them.


Freelist port
=============

The freelist port is on the west edge. It returns the register ids of each
store to rename and has no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - fl_valid
     - out
     - 1
     - core_clk
     - 550 ps
     - a store's registers are released (from a flop)
   * - fl_vreg
     - out
     - 56
     - core_clk
     - 550 ps
     - the store's cmt_vreg as committed, all eight fields
   * - fl_vreg_valid
     - out
     - 8
     - core_clk
     - 550 ps
     - bit ``k`` set when id ``k`` of fl_vreg is released
   * - fl_vmask
     - out
     - 7
     - core_clk
     - 550 ps
     - the store's cmt_vmask
   * - fl_vmask_valid
     - out
     - 1
     - core_clk
     - 550 ps
     - fl_vmask is released (masked store)

fl_valid is high for one cycle a store, in the cycle after the store's last beat
passes LW, and the other outputs are meaningful only in that cycle.
fl_vreg_valid has its low ``LMUL`` bits set, because every register of the
group is released whether it was read or not. Releases come in commit order, at
most one a cycle. Fence and next-page beats release nothing. For a store
committed on an idle block in cycle 0, fl_valid is high in cycle ``8 + b``, where
``b`` is its number of beats: one for a mask read, one a data register, one for a
flush line, and 1 in all for a store with vl = 0 (vsdb specification, section
Beats). For an aligned unmasked LMUL-1 store this is cycle 9.


Return bus
==========

The load unit's return bus enters on the south edge and leaves on the north
edge through exactly two flop stages. It has no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - lrb_in_valid
     - in
     - 1
     - core_clk
     - 450 ps
     - a beat enters
   * - lrb_in_data
     - in
     - 600
     - core_clk
     - 450 ps
     - beat data
   * - lrb_out_valid
     - out
     - 1
     - core_clk
     - 450 ps
     - a beat leaves (from a flop)
   * - lrb_out_data
     - out
     - 600
     - core_clk
     - 450 ps
     - data of the last beat that has passed both stages

lrb_out_valid in cycle ``t`` equals lrb_in_valid in cycle ``t - 2`` when
core_rst_n was high in cycles ``t - 2`` and ``t - 1``, and is 0 otherwise. When
lrb_out_valid is high in cycle ``t``, lrb_out_data is lrb_in_data of cycle
``t - 2``. While lrb_out_valid is low, lrb_out_data holds. The data flops have no
reset, so lrb_out_data is undefined until the first beat after power-up, and a
core reset leaves it unchanged.


AXI4-Lite port
==============

The AXI4-Lite port is on the south edge. axi_aclken is timed on core_clk and
every other port on axi_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - axi_aclken
     - in
     - 1
     - core_clk
     - 400 ps
     - enable of the AXI clock gate
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - 800 ps
     - reset of the AXI domain, active low, synchronous to axi_clk
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - axi_clk
     - 800 ps
     - write address handshake
   * - axi_awaddr
     - in
     - 12
     - axi_clk
     - 800 ps
     - write byte address, word aligned
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - axi_clk
     - 800 ps
     - write data handshake
   * - axi_wdata
     - in
     - 32
     - axi_clk
     - 800 ps
     - write data
   * - axi_wstrb
     - in
     - 4
     - axi_clk
     - 800 ps
     - write strobes, one a byte lane
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - axi_clk
     - 800 ps
     - write response handshake
   * - axi_bresp
     - out
     - 2
     - axi_clk
     - 800 ps
     - always OKAY (0)
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - axi_clk
     - 800 ps
     - read address handshake
   * - axi_araddr
     - in
     - 12
     - axi_clk
     - 800 ps
     - read byte address, word aligned
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - axi_clk
     - 800 ps
     - read data handshake
   * - axi_rdata
     - out
     - 32
     - axi_clk
     - 800 ps
     - read data
   * - axi_rresp
     - out
     - 2
     - axi_clk
     - 800 ps
     - always OKAY (0)
   * - axi_irq
     - out
     - 1
     - axi_clk
     - 800 ps
     - interrupt (from a flop)

Protocol
--------

The port is an AXI4-Lite slave without the protection signals. The write
address and write data may arrive in either order or together. The write takes
effect at the axi_clk edge at which both the address and the data are present,
and axi_bvalid rises in the next cycle. The block handles one write and one
read at a time. It takes no further write address or data until the B response
of the previous write has been accepted, and no further read address until the
R response has been accepted, so a write and a read each take at least two AXI
cycles. Both responses are always OKAY.

The address is decoded on all 12 bits. Reads of addresses that hold no
register, including every address with bits [1:0] not zero, return 0, and
writes to them are ignored. A byte lane whose strobe is 0 is not written.
axi_rdata is 0 after an AXI reset and holds its value between reads.

Every ready output comes from a flop. The ready and valid outputs are low from
the first axi_clk edge that samples axi_rst_n low through the first AXI cycle
after it rises.

axi_aclken phase
----------------

axi_clk is core_clk through a clock gate enabled by axi_aclken. The SoC raises
axi_aclken in the core cycle immediately before each rising edge of its 500 MHz
AXI clock. The gate latches the enable while core_clk is low and passes the
next rising edge, so every rising edge of axi_clk coincides with a rising edge
of the SoC's AXI clock, and the AXI signals on both sides are launched and
sampled at those edges. axi_aclken changes up to 400 ps after a core_clk edge.

::

  core_clk edge   0       1       2       3       4       5       6
  core_clk        /---\___/---\___/---\___/---\___/---\___/---\___/
  SoC AXI clock   /-------\_______/-------\_______/-------\_______/
  axi_aclken      --\_______/-------\_______/-------\_______/------
  axi_clk         /---\___________/---\___________/---\___________/

======================================  ====  ====  ====  ====  ====  ====  ====
core_clk edge                           0     1     2     3     4     5     6
======================================  ====  ====  ====  ====  ====  ====  ====
SoC AXI clock at the edge               rise  fall  rise  fall  rise  fall  rise
axi_aclken in the cycle after the edge  0     1     0     1     0     1     0
axi_clk rising edge                     yes   no    yes   no    yes   no    yes
======================================  ====  ====  ====  ====  ====  ====  ====

An AXI clock cycle spans two core cycles. A level that the AXI domain drives
into the core domain for one AXI cycle is seen in both of those core cycles.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 17 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5DB00100
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x4 (AXI reset)
     - [3:0] CLOSE_IDLE, cycles without a write after which an open line is
       closed (0 acts as 1)
   * - 0x008
     - STATUS
     - RO
     - none, live
     - [0] cmt_empty, [1] BIST running, [2] BIST done, [3] BIST fail (any
       macro)
   * - 0x00C
     - ECC_CORR
     - RO, WC
     - 0 (core reset)
     - [15:0] corrected errors, saturating
   * - 0x010
     - ECC_UNCORR
     - RO, WC
     - 0 (core reset)
     - [15:0] uncorrectable errors, saturating
   * - 0x014
     - ECC_FIRST
     - RO, WC
     - 0 (core reset)
     - [31] valid, [10:8] lowest failing lane, [6:0] register id of the first
       read with an uncorrectable error. All bits read 0 while [31] is 0.
   * - 0x018
     - IRQ_STATUS
     - W1C
     - 0 (core reset)
     - [0] uncorrectable error pending
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - 0 (AXI reset)
     - [0] enables axi_irq

RO registers ignore writes. CTRL and IRQ_ENABLE are written under
axi_wstrb[0] only, as their fields lie in byte 0. WC registers are cleared by
any write with a nonzero strobe, whatever its data. IRQ_STATUS[0] is cleared by
a write of 1 to bit 0 with axi_wstrb[0] set. Bits not listed read 0 and ignore
writes.

CTRL and IRQ_ENABLE are AXI-domain flops, reset by axi_rst_n. ECC_CORR,
ECC_UNCORR, ECC_FIRST and IRQ_STATUS are core-domain state, reset by core_rst_n
and kept through an AXI reset. A read of STATUS or of a core-domain register
returns its value in the core cycle that ends at the edge of the read address
handshake. A clear is an axi_clk flop that is high for the
one AXI cycle after the write takes effect, so it acts in both core cycles of
that AXI cycle. A clear of a counter or of ECC_FIRST wins over a count or a
capture in those cycles, and a new error wins over a clear of IRQ_STATUS.
axi_irq is an axi_clk flop loaded with IRQ_STATUS[0] AND IRQ_ENABLE[0].
CLOSE_IDLE is used by the window as given in the vsdb specification, section
Line ordering.


JTAG port
=========

The JTAG port is on the north edge. jtag_tck is asynchronous to core_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - jtag_tck
     - in
     - 1
     -
     -
     - test clock, 50 MHz
   * - jtag_tms
     - in
     - 1
     - jtag_tck
     - 8 ns
     - test mode select
   * - jtag_tdi
     - in
     - 1
     - jtag_tck
     - 8 ns
     - test data in
   * - jtag_tdo
     - out
     - 1
     - jtag_tck
     - 8 ns
     - test data out, changes on the falling edge of jtag_tck
   * - jtag_trst_n
     - in
     - 1
     - async
     - 8 ns
     - TAP reset, active low, synchronized to jtag_tck in the block

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
0b0101. Test-Logic-Reset loads IDCODE. Five rising edges of jtag_tck with
jtag_tms high reset the TAP, and so does jtag_trst_n, which passes a two-flop
synchronizer on jtag_tck and then acts at the next rising edge. The TAP ignores
jtag_tms at the first two or three rising edges of jtag_tck after jtag_trst_n
rises. jtag_tdo comes from a flop on the falling edge of jtag_tck and is 0
outside Shift-IR and Shift-DR, as the port has no tri-state. BYPASS,
MBIST_CTRL and the unused codes capture 0 at Capture-DR.

============  ======  =====  =================================================
instruction   code    DR     use
============  ======  =====  =================================================
IDCODE        0b0001  32     reads 0x05DB0001 (version 0, part number
                             0x5DB0, manufacturer 0, bit 0 set)
MBIST_CTRL    0b1000  1      Update-DR with the bit at 1 requests a BIST start
MBIST_STATUS  0b1001  16     BIST status, captured at Capture-DR
BYPASS        0b1111  1      bypass, also selected by every code not listed
============  ======  =====  =================================================

=============  ==========================================================
MBIST_STATUS   content
=============  ==========================================================
[0]            running
[1]            done
[14:2]         fail flag of macros 0 to 12, macro ``m`` in bit ``m + 2``
[15]           0
=============  ==========================================================

=======  ============================================
macro    contents
=======  ============================================
0 to 2   commit queue (32x46)
3 to 10  line data, lanes 0 to 7 (64x64)
11       byte enables (64x64)
12       byte parity (64x64)
=======  ============================================

BIST
----

BIST is run with test_mode at 1, in this sequence:

#. Reset the TAP once after power-up, with jtag_trst_n or five rising edges of
   jtag_tck with jtag_tms high.
#. Load MBIST_CTRL (0b1000) into the instruction register.
#. Scan a 1 through the 1-bit data register. The run is requested at
   Update-DR.
#. Load MBIST_STATUS (0b1001) and scan its 16 bits until a capture shows done
   at 1, then scan once more. The fail flags of that last capture give the
   result, because the first capture with done at 1 can miss a fail flag set in
   the last cycles of the run.

A run takes 391 core cycles (vsdb specification, section Scan and BIST).
running is set while it runs, and done and the fail flags are set at its end
and stay until the next accepted start or a core reset. A macro's fail flag is
set when any read of the run returns a word other than the one written. The
status bits cross to jtag_tck each through its own synchronizer and are also
visible in STATUS.

The request is a level in the jtag_tck domain. It is cleared in
Test-Logic-Reset and at every Capture-DR, and at Update-DR of MBIST_CTRL it
takes the scanned bit. It is therefore low for at least two jtag_tck cycles
before each Update-DR, and every scan of a 1 raises it again. The level crosses
to core_clk through a synchronizer, and a run starts at its rising edge when
test_mode is 1 and no run is in progress. A rising edge that is not accepted
is dropped, not kept. Scanning a 0 requests nothing. A TAP reset only lowers
the level, so it never starts or stops a run, and a core reset with the level
high starts nothing, because the edge detector on core_clk has no reset. A
BIST can therefore be started from any power-up state, and in a four-state
simulation the level is known from the first TAP reset.

A run writes every word of every macro, so it is started with the block empty
and no traffic.


Test ports
==========

The test ports are on the north edge. They are timed on the 10 ns shift clock.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - test_mode
     - in
     - 1
     - static
     -
     - 0 in func, 1 in shift and bist
   * - scan_en
     - in
     - 1
     - shift
     - 4 ns
     - shift enable, which forces the clock gates on and holds the macro
       enables low
   * - scan_in
     - in
     - 16
     - shift
     - 4 ns
     - chain inputs, bit ``k`` for chain ``k``
   * - scan_out
     - out
     - 16
     - shift
     - 4 ns
     - chain outputs, bit ``k`` for chain ``k``

In shift, test_mode and scan_en are 1 and core_clk and jtag_tck run at 10 ns.
The chains are made of SDFH flops, which shift through QN, so a chain may invert
its data. The chain description delivered with the netlist gives each chain's
length and inversion. scan_out is 0 in the RTL until the chains are inserted.


Collisions and ordering
=======================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, every outcome listed is correct
and a testbench must accept each.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Two stores to one line, back to back
     - The second store's line write hits the entry that the first opened in the
       cycle before, because CB sees its own update. It merges into the same
       slot, and its bytes replace the first store's bytes at the same
       addresses. If the first write filled and closed the line, the second
       opens a new version in another slot, which leaves after the first.
   * - A merge and a close of one line in one cycle
     - The merge wins. An entry that the CB beat hits is not closed through port
       A in that cycle, and its idle count restarts. It closes with that write
       through port B only if the write fills it or no later store is in the
       block.
   * - An idle or fence close in the cycle of a beat's own close
     - Both lines are pushed in that cycle, the idle or fence close (port A)
       ahead of the beat's own close (port B). They are different lines on the
       same side of every fence, so their order at the drain port is free.
       Further idle or fence closes wait, still open.
   * - A miss that needs an entry while port A closes one
     - Nothing is evicted, so port A and an eviction never push the same
       slot. The entry closed through port A is freed, and the
       missing line takes it.
   * - A store accepted while a partial line of an earlier store reaches CB
     - A store accepted in cycle ``t`` counts as a later store from cycle
       ``t + 1``. When it is the only later store, a partial line of the earlier
       store written in CB in cycle ``t`` or before closes with its own write,
       and one written in cycle ``t + 1`` or later stays open for merging. In
       the first case a write of the new store to that line opens a second
       version, which leaves after the first. Fences and next-page beats never
       count as later stores.
   * - A write and the drain read of one slot
     - Never in one cycle. A slot is read at least two cycles after its push,
       which is at least one cycle after its last write, and a freed slot is
       written again at least two cycles after its read.
   * - A fence with lines open and stores in flight
     - Beats of stores ahead of the fence pass CB normally and write, merge and
       close by the usual rules. At CB the fence marks every open entry
       fence-pending. These close through port A one a cycle, least recently
       written first, in one order with any idle closes. Lines closed earlier
       are already ahead in the FIFO.
   * - A store behind a fence
     - Its beats issue only after the fence has reached CB and every
       fence-pending line has been pushed, also when no line was open. Each of
       its lines leaves after every line written before the fence, and a line
       that it writes at an address written before the fence is a new version.
   * - A crossing store whose next-page beat is late
     - Beats up to the page boundary issue. Beats past it wait at the
       sequencer until the next-page beat has been accepted.
   * - A commit and cmt_empty
     - cmt_empty falls in the cycle after any beat is accepted, so a core that
       commits and then waits for cmt_empty never sees a stale high.
   * - An AXI read and write of one register at one edge
     - The read returns the value from before the write.
   * - A counter increment and a software clear in one cycle
     - The clear wins. The counter is zero after the two core cycles of the
       clearing AXI cycle, and errors in those two core cycles are not counted.
   * - A W1C clear and a set of IRQ_STATUS in one cycle
     - The set wins. IRQ_STATUS[0] is 1 after an uncorrectable error in either
       core cycle of the clearing AXI cycle.
   * - A clear of ECC_FIRST and an uncorrectable error in one cycle
     - The clear wins. An error captured in either core cycle of the clearing
       AXI cycle is lost, and ECC_FIRST reads 0 until the next uncorrectable
       error. The error is still counted and sets IRQ_STATUS.
   * - Uncorrectable errors in several lanes of the first failing read
     - ECC_FIRST holds the lowest of those lanes. Each lane is counted.
   * - A write of CLOSE_IDLE while lines are open
     - Whether open lines are judged by the old or the new value is free. Every
       open line still closes by the rules.
   * - A BIST start while BIST runs
     - Ignored. The run continues and its flags are kept. A start with
       test_mode at 0 is also ignored.
   * - A capture of MBIST_STATUS as a run ends
     - The status bits cross to jtag_tck separately, so one capture can show
       running and done both 0 or both 1, or done ahead of a fail flag set in
       the last cycles. Every capture made after one that shows done shows the
       final flags.
   * - Store traffic during a BIST run
     - The macros take only BIST accesses, so stores and lines held in the
       block are corrupted.
   * - A core reset while another domain is mid-transfer
     - An AXI transfer completes normally. A read of a core-domain register
       returns its value from before or after the reset, and the order is free.
       A TAP scan completes. A start request still in the synchronizer may be
       lost, and a core reset alone never requests a start. A running BIST
       stops, and MBIST_STATUS shows idle once the status has crossed.
   * - An AXI reset while the core is mid-transfer
     - Core traffic continues, with CLOSE_IDLE at 4 from the reset. The ECC
       counters, ECC_FIRST and IRQ_STATUS are kept. An AXI transfer in progress
       is dropped without a response, so the AXI master is reset with the port.
   * - A TAP reset while BIST runs or a scan is in progress
     - The run continues. A scan cut short reaches no Update-DR and requests
       nothing. A TAP reset alone never requests a start.
   * - The edge at which core_rst_n is first sampled low
     - cmt_ready, cmt_empty, vrf_req_valid, fl_valid, drn_valid and
       lrb_out_valid are low from that edge, and the rest of the core state is
       cleared at the next edge (vsdb specification, section Resets). A commit beat
       accepted at that edge is dropped, and the stores and lines held are
       dropped without being drained or released. In the cycle before that
       edge the outputs still show their old values, so the L1D or rename may
       take a line or release offered there, of which the block keeps no
       record.
   * - The first cycle after core_rst_n rises
     - Every core flop still shows its reset value. cmt_ready is low, so a
       commit beat offered then is accepted in the next cycle at the earliest.
       vrf_req_valid, fl_valid, drn_valid, lrb_out_valid and cmt_empty are low.
       A return-bus beat offered then is carried and leaves two cycles later.
   * - The first AXI cycle after axi_rst_n rises
     - A request offered then waits for its ready and sees the reset values of
       CTRL and IRQ_ENABLE.
   * - The first jtag_tck edges after jtag_trst_n rises
     - The TAP stays in Test-Logic-Reset for two or three rising edges. A master
       that holds jtag_tms low for the first four rising edges finds the TAP in
       Run-Test/Idle.
