=================================
vsdb vector store drain buffer
=================================

Design
======

The vector store drain buffer (vsdb) takes the committed vector stores of one
out-of-order RISC-V vector core from the ROB, in program order. For each store
it reads the data registers from the vector register file (VRF), corrects them
with a SEC-DED code, turns element width, vl and mask into byte enables,
rotates the bytes onto 64-byte lines and combines the lines in a window of open
lines. Closed lines are sent to the L1D one per cycle, with byte enables and
byte parity. The registers of a store are returned to the rename freelist once
its last line has been written into the line store.

The block also carries the load unit's 600-bit return bus from its south edge
to its north edge through two flop stages, a set of AXI4-Lite registers, a
March C- BIST over its 13 SRAM macros and an IEEE 1149.1 TAP. It is one flat
block in ASAP7 at 1.0 GHz with about 48,000 placed cells. One instance sits
beside each vector core.

The ports, registers and the outcome of every collision at the ports are
specified in the vsdb interface document. This document gives the pipeline,
the ordering rules, the physical plan and the budgets.

============================  ==========================================================
item                          name or value
============================  ==========================================================
top module                    vsdb
clocks                        core_clk (port, 1.0 ns), axi_clk (generated at the output
                              of the AXI clock gate, 2.0 ns), jtag_tck (port, 20 ns)
modes                         func, shift, bist
corners                       SS at 0.63 V and 100 C (setup and hold), TT (power and
                              IR), FF (hold)
sizing parameter              WINDOW_LINES, 4 to 16, set to 4
============================  ==========================================================

WINDOW_LINES sets the number of open-line window entries. It changes the merge
rate and not the throughput. It is set to 4 after the first synthesis, for two
reasons. With one line write a cycle, an entry that has not been written for
CLOSE_IDLE cycles closes, so no more than CLOSE_IDLE entries are ever open, and
at the reset value of 4 a larger window adds no merging. It also gives the cell
count nearest the planned 48,000: 50,804 synthesized cells at 4 lines against
53,409 at 8 (the window itself is 589 flops at 4, 1,115 at 8 and 2,215 at 16).
The design stays about 6% above the plan at synthesis and about 19% above it
once taps, port buffers and repair buffers are placed (56,982 instances), with
no function cut. The runs are recorded in runs/.

RTL freeze
----------

The RTL is frozen at commit 6230490 ("ECC status on the free clock, scan chains
gate by gate, capped hold repair"). From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit message. The
outline is fixed with the RTL, at the figures of section Outline.

One change has been made since, at commit e614b5c: the capture observation
registers of the macro wrappers (design review R15), the reset of the BIST
start request (the four-state simulation could not start BIST), and the ICGx5
macro port gates (0.436 ns of slew at a macro clock pin in run route-01).


Pipeline
========

Stages
------

The cycles of one store on an otherwise idle block, counted from the commit
handshake in cycle 0, are:

======  ======  ====================================================================
cycle   stage   work
======  ======  ====================================================================
0       commit  handshake on the commit port
1       CI      input register, payload written to the queue macros or bypassing an
                empty queue
2       VQ      VRF request from flops, the mask register first for a masked store
3, 4    VRF     two-cycle read outside the block, data captured at the end of cycle 4
5       EC      SEC-DED syndrome and correction on eight 72-bit lanes
6       AL      byte enables from mask, vl and element width, rotation to the line
                offset, byte parity
7       CB      residual combine, window compare and byte-valid update, allocate or
                merge, close
8       LW      line macros written from flops
9       DR      drain read of the closed line
10, 11  DO      read data to the output register, drn_valid in cycle 11
======  ======  ====================================================================

Nothing after the VRF request can stall. The VRF has a fixed latency and no
backpressure, so every decision that could hold a beat back is taken at the
sequencer before the request.

Beats
-----

From VQ on, the sequencer issues one beat a cycle, and a store's own beats
follow each other with no gap. An item that waits in the queue memory reaches
VQ four cycles after its commit at the earliest, so an item accepted while the
sequencer is busy can leave one idle cycle behind the item before it. Each
dropped next-page beat takes one cycle of its own. A store with element size
``esize`` (1, 2, 4 or 8 bytes) and vl elements covers ``S = vl * esize`` bytes
and has ``n = ceil(S / 64)`` active registers. Registers past ``n`` are not
read. With ``o = cmt_addr[5:0]``, the beats of a store come in this order:

* MASK: the VRF read of the mask register of a masked store whose vl is above
  0. It may also carry the FLUSH of the store before it.
* DATA(i): the VRF read of data register ``i`` (0 to ``n`` - 1). It writes line
  ``i`` of the store.
* FLUSH: no VRF read. It writes line ``n`` from the residual. A store has a
  flush only when its last byte lies past line ``n`` - 1, that is when
  ``o + S > 64 * n``, so an unaligned store whose bytes end inside its last
  data line has none.

Two more kinds of beat carry no store:

* FENCE: no read and no line. It reaches CB like any beat.
* bubble.

A FLUSH rides on the next store's MASK beat when that store is masked and is
the head of the commit queue in the cycle in which the flush would issue. The
head is the queue's output register, or the CI register when no older beat
waits in the queue. A masked store still in the queue memory in that cycle gets
no ride, and the flush then takes a beat of its own, as it does behind a fence,
so a fence between two stores keeps the first store's flush ahead of the fence.

A store with vl = 0, masked or not, is a single beat that reads no register, not
even its mask, and writes no line. It only releases its registers, and no flush
rides on it.

Register ``i`` is rotated so that its byte ``j`` lands at line position
``(o + j) mod 64``. Line ``i`` of the store (line address ``base + i``, with
``base = cmt_addr[55:6]`` and the page switched at a 4 KiB boundary) holds
rotated register ``i`` at positions ``o`` and above and the residual, rotated
register ``i - 1``, below ``o``. Line 0 has no residual and the flush line holds
only the residual. A store therefore writes ``n`` lines, or ``n + 1`` with a
flush, and each line of a store is written exactly once. A line write whose byte
enables are all zero opens nothing and writes nothing.

The store-level rules (element layout, page crossing, masks, SEC-DED and
poisoning) are given in the vsdb interface document, sections Commit port and
VRF read port.

Issue rules
-----------

The sequencer follows these rules:

* It issues at most one VRF read a cycle.
* Only DATA and FLUSH beats need a slot. Such a beat issues only when the
  free-slot count exceeds the number of DATA and FLUSH beats from VQ to CB, the
  one in CB included. Every such beat counts, also one whose enables turn out to
  be zero or which merges. The count comes from a flop of the window at the
  start of the cycle. It includes every allocation made in CB up to the cycle
  before and may count a slot freed by the drain late, but never early.
* No beat issues while a FENCE is anywhere from VQ to CB or while any window
  entry is fence-pending (fence_busy). The stall holds every beat, fences
  included.
* A beat of a crossing store past the 4 KiB boundary issues only after the
  store's next-page beat was taken from the queue in an earlier cycle. Only
  the first next-page beat behind a store sets its page. A next-page beat that
  follows no crossing store is dropped, and a second next-page beat follows a
  next-page beat, so it is dropped too.

The stages from VQ to CB hold at most six beats, so the slot credit never holds
the sequencer while seven or more slots are free. Every beat that reaches CB
finds a free slot, because the credit counts every beat in flight as if it
opened a line.

Latency
-------

For a store committed in cycle 0 on an otherwise idle block, the sequencer makes
the first VRF request in cycle 2 and one request a cycle after it, the mask
register first when the store is masked and vl is above 0. Let ``m`` be 1 for a
masked store and 0 otherwise, ``k`` the index of the first line of the store
that holds an enabled byte, and ``b`` the number of beats (``m + n``, plus one
with a flush, and 1 for vl = 0). Then:

=========================================  ===================
event                                      cycle
=========================================  ===================
first VRF request                          2
first line with an enabled byte in CB      ``7 + m + k``
drn_valid first high                       ``11 + m + k``
last beat in CB                            ``6 + b``
fl_valid high                              ``8 + b``
=========================================  ===================

The latency limit of 13 cycles runs from the commit handshake to the first line
with an enabled byte on the drain port. With ``k`` = 0 it is 11 cycles for an
unmasked and 12 for a masked store, whether or not the store fills its first
line, because the first line closes with its own write when no later store is
in the block (section Line ordering). This leaves two cycles for unmasked and
one for masked stores.

For a masked store, ``k`` follows from the number ``r`` of leading registers
whose bytes are all masked off. Its first enabled byte is then byte ``j`` of
register ``r``, which lands at line position ``o + j`` of line ``r`` when
``o + j`` is below 64 and in line ``r + 1`` otherwise. With ``d`` = 1 in the
second case and 0 in the first, ``k = r + d`` and drn_valid first rises in
cycle ``12 + r + d``:

==========================  =======================  =======================
leading registers masked    first enabled byte in    first enabled byte in
off, ``r``                  line ``r`` (``d`` = 0)   line ``r + 1`` (``d`` = 1)
==========================  =======================  =======================
0                           12                       13
1                           13                       14
2                           14                       15
``r``                       ``12 + r``               ``13 + r``
==========================  =======================  =======================

An aligned store always has ``d`` = 0, because line ``i`` then holds register
``i`` alone. A store with two or more leading registers masked off exceeds the
limit of 13 cycles, by ``r - 1`` cycles or more. With one such register it meets
the limit when ``d`` is 0 and misses it by one cycle when ``d`` is 1. For
example, an aligned e8 LMUL-4 store whose mask clears elements 0 to 127 has
``r`` = 2 and drains its first line in cycle 14. The sequencer reads every
active register in order and cannot skip one that the mask clears, because the
mask is known only after its own read has passed EC. The testbench checks the
cycle of the first drain beat of every store that it commits alone on an idle
block against ``11 + m + k``, with ``k`` from the reference model.

Throughput
----------

The sequencer issues one VRF read a cycle and gives a store's flush line a
cycle of its own unless it rides on the next store's mask read. Back-to-back
LMUL-8 stores therefore take:

=============================  =================================  ======
store                          beats                              cycles
=============================  =================================  ======
aligned, unmasked              DATA(0) to DATA(7)                 8
aligned, masked                MASK, DATA(0) to DATA(7)           9
unaligned, unmasked            DATA(0) to DATA(7), FLUSH          9
unaligned, masked              MASK with the previous FLUSH,      9
                               DATA(0) to DATA(7)
=============================  =================================  ======

The drain sends one line a cycle, which matches the 8 and 9 lines that the
stores write. The requirement is 8 cycles for an aligned and 9 for an
unaligned LMUL-8 store. It is measured as the spacing of first drain beats over
runs much longer than the time to fill the 64 slots (several hundred cycles),
so that a drain slower than one line a cycle cannot hide behind free slots.

Drain places
------------

drn_ready feeds flops only. A read decided in DR in cycle ``t`` reaches the
output register at the end of cycle ``t + 1`` and is offered in cycle
``t + 2``. If it leaves at the end of that cycle, the block knows in cycle
``t + 3``, so reads decided in ``t``, ``t + 1`` and ``t + 2`` are all made
before the first place is known to be free again. The drain therefore has
three landing places, the output register and a two-line skid. The read rule
counts the valid flags of the read-data stage (the cycle after DR), the output
register and the skid at the start of the cycle, and a read issues only when
fewer than three are set. drn_ready only enables the loads of the output
register and the skid. Three places are exactly what is needed. A read allowed
with three lines held would overwrite a line in the skid, and with two places
the drain would send two lines in three cycles, so an aligned LMUL-8 store
would take 12 cycles once the slots had filled.


Line ordering
=============

Window and slots
----------------

The line store has 64 slots, which hold open and closed lines together. The
window has WINDOW_LINES entries in flops. An entry holds valid, line tag (line
address, 50 bits), byte-valid (64 bits), slot (6 bits), last-written age, idle
count and fence-pending. At most one entry holds a given tag. All window
decisions are taken in CB, and the next CB sees the updated entries, so
back-to-back writes to one line merge.

Merge and allocate
------------------

A line write that hits an entry merges. The byte-valid bits are ORed with the
write's byte enables, and the line macros are written under the byte enables
in the entry's slot, with ones written into the byte-enable macro under the
same enables. A later store's bytes therefore replace an earlier store's bytes
of the same address. A line write that misses allocates the lowest free slot
and writes the line with the byte-enable macro under a full mask (its data is
the byte enables). The byte-enable and parity macros are written with every
line write, so a close writes no macro and only pushes the slot and line
address into the drain FIFO.

Closing with the write
----------------------

A line closes with its own write, in CB and through FIFO port B, when it is
full after the write or when no store younger than the beat's store is in the
queue, the CI register or the stages VQ to AL. The store of a FLUSH that rides
on a MASK beat is the flush's own store, so the riding store keeps the flush
line open. Only stores count, not fences or
next-page beats, and a store committed in cycle ``t`` counts from cycle
``t + 1``, when it is in the CI register. A miss that closes with its own write
takes a slot but no window entry, so it evicts nothing. A hit that closes frees
its entry.

Eviction
--------

A miss that stays open while every entry is valid evicts the least recently
written entry, which closes through port B. When port A closes an entry in the
same cycle, the missing line takes that entry and nothing is evicted, so port A
and an eviction never push the same slot. The least recently written entry has
the largest idle count, so the entry that port A closes in such a cycle is the
one that the eviction would have picked. Port B therefore takes at most one
line a cycle, either the beat's own close or its eviction.

Idle close
----------

While later stores follow, a partial line stays open for merging. An entry
that has not been written for CLOSE_IDLE cycles is due for an idle close.
CLOSE_IDLE is CTRL[3:0] with a reset value of 4. An entry last written in
cycle ``t`` is due from cycle ``t + CLOSE_IDLE``, and from ``t + 1`` when
CLOSE_IDLE is 0, and it closes in that cycle unless port A takes an older entry.
An entry that the CB beat hits is not closed through port A in that cycle. The
merge wins and the idle count restarts.

Fence
-----

When a FENCE is in CB, every entry open in that cycle becomes fence-pending
from the next cycle, so in the fence's own cycle port A considers idle entries
only. The beats of earlier stores have been written or merged by then.
fence_busy, the OR of the fence-pending flags, goes to the sequencer as a flop.
Later beats wait at the sequencer while a fence is from VQ to CB and while
fence_busy is high, so no line written after the fence can reach the FIFO
ahead of a line written before it, and no later write can merge into a
fence-pending line.

Drain FIFO
----------

Port A takes one idle or fence close a cycle, least recently written first
among all due and fence-pending entries. Further idle and fence closes wait in
their entries, still open. When both ports push in one cycle, port A's line
enters the FIFO ahead of port B's. A line is pushed once. Port A skips the entry
that the CB beat hits, a miss that closes with its own write has no entry, and
no entry is evicted in a cycle in which port A closes one.

The FIFO has 64 entries, each holding a slot and its line address, and drains
in close order. The pushes of a cycle are registered at the end of CB and
written into the FIFO at the end of LW, so a pushed slot is read in DR no
earlier than two cycles after the push, which is at least one cycle after its
last write in LW. A line that closes with the drain idle raises drn_valid four
cycles after its push. A slot becomes free at its drain read, and the window
can allocate it in the CB of the next cycle, so its next write comes at least
two cycles after the read. A read and a write of one macro address are never
issued in one cycle. The data and parity of disabled bytes are cleared as a
line lands in the output register or the skid.

Ordering guarantees
-------------------

A line is open from its allocation to its close, and the bytes written into it
in that time form one version of the line. The rules above give these
properties at the drain port:

* Each enabled byte of a store is written into exactly one version of its line.
  Within a version, a later store's byte replaces an earlier store's byte of the
  same address.
* Versions of one line leave in program order.
* A byte that no store enabled is never enabled at the drain port, except where
  a failed mask lane forces enables on (vsdb interface, section VRF read port).
* Every line written before a fence leaves before any line written after it.
* Every line that leaves has at least one enabled byte.

These are the only orders that the drain port promises. Different lines leave
in close order, but that order depends on addresses, CLOSE_IDLE and drn_ready,
and the L1D must not rely on it. The two lines pushed in one cycle always have
different addresses and lie on the same side of every fence, so the order of
ports A and B cannot be seen at the port.

Ordering models
---------------

The ordering of lines through the window and the drain is checked by two
Murphi models in model/ordering, at the smallest sizes at which lines collide.
``make model`` runs them with rumur (verifier C compiled with -O2 -mcx16, two
threads, 300 s limit a model). Each run fails on
an error, an unreached cover, an unproven liveness property or a time-out.

The message model is untimed. It has the commits, the sequencer's beats with
slot credits and the fence wait, the window's merge, allocation and five close
causes (full, no later store, eviction, idle and fence), one ordered lane of
line writes and closes into the line store, the drain FIFO, the read and the
L1D handshake. A message that the state of its slot, entry or fence does not
expect is an error. The cycle model takes one rule a core_clk cycle. It has the
sequencer with the fence stall and the credit rule, the six beat stages from VQ
to CB, the window in CB (least-recently-written order, idle counts,
fence-pending flags, ports A and B), the line write register, the slot map, the
FIFO with its two pushes, the read-data stage, the output register and the skid,
with drn_ready free in every cycle. It has only the stalls and bypasses given
in this document.

Both models check:

* data: whenever the block is quiet, the drained memory equals the stores in
  program order.
* order: versions of a line drain in program order, and no line drains ahead of
  a line from before a fence or mixes bytes from both sides of one.
* ownership: only a free slot is allocated, only an open slot is merged into or
  closed, only a closed slot is read, no slot is read and written in one cycle,
  and every line write finds a free slot in CB.
* deadlock: every line drains (liveness).

Covers, which fail the run when unreached, show a fence with every entry open,
an idle close beside a full close, a store waiting behind a fence, a second
version queued behind the first, a line write waiting for a slot, a flush
riding on a mask read and each close cause.

=================================  =================  =================
item                               message model      cycle model
=================================  =================  =================
line addresses                     3                  3
bytes a line                       2                  2
window entries                     2                  2
slots                              3                  4
commit beats a stream              3                  3
drain places                       1                  3
CLOSE_IDLE                         any open line,     1 or 3 for a run
                                   any time
states                             7,489,458          4,667,588
time (rumur, two threads)          71 to 89 s         119 to 146 s
=================================  =================  =================

The times are from several runs on a shared machine, and the whole of
``make model`` takes 3 to 4 minutes.

Stores in the models have one or two registers at offset 0 or 1, with masks
that clear only element 0, and the lines of a store have consecutive addresses.
The models leave out next-page beats, the VRF, ECC, poisoning, parity and the
rotated data, a full commit queue, the freelist, resets, BIST and throughput. A
change of CLOSE_IDLE in mid-traffic is not modelled. The message model has one
drain place, frees a slot at its read without delay and checks deadlock as
quiescence staying reachable. With two entries the window is smaller than the
six stages from VQ to CB, so a weaker fence stall (until the fence reaches CB
only) would not fail at this size, and the rule above must stay as written.

Each hazard that the models found is a directed case in tests/cases/ordering,
run as part of the mixed testbench run:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - hazard
     - rule that prevents it
     - directed case
   * - A miss with every entry valid in the cycle in which port A closes the
       least recently written entry for idleness. The eviction picks the same
       entry, and one slot is pushed twice.
     - The miss takes the entry that port A closes, and nothing is evicted
       (section Eviction). The case needs CLOSE_IDLE of at least WINDOW_LINES.
     - idle_close_with_eviction
   * - A later store's write reaches CB while an entry is fence-pending, hits it
       and merges, so bytes from after the fence drain inside a line from
       before it.
     - Beats wait while a fence is from VQ to CB or fence_busy is high
       (section Fence).
     - store_behind_fence
   * - A read one cycle after the push meets the line's own write in LW.
     - The earliest read is two cycles after the push (section Drain FIFO).
     - read_after_own_write
   * - A read allowed with three lines held overwrites a line in the skid when
       four lines close in consecutive cycles with drn_ready low.
     - A read issues only while fewer than three places are taken (section
       Drain places).
     - drain_stall_burst
   * - A partial line that a later store keeps open, with no later write,
       eviction or fence, never drains without the idle close.
     - The idle close (section Idle close).
     - idle_close_last_line
   * - Two fences back to back. The completion of the first releases the beats
       behind the second, or arrives when nothing waits for it.
     - The stall covers every fence in flight and every fence-pending entry.
     - two_fences

Release to the freelist
-----------------------

A store's registers are released when its last beat passes LW. That is when its
last line is accepted into the line store, or, for a store that writes no
line, when its last beat reaches LW. A vl = 0 store is released in this way
after its single beat. fl_valid is asserted in the next cycle, two cycles after
the last beat's CB cycle (cycle ``8 + b`` for a store alone, section Latency),
so the release comes one cycle after the last line is accepted, against the two
cycles allowed. Beats pass LW one a cycle in program order, so releases come
one store a cycle in commit order. Every register of the group is released,
read or not, and the mask register with a masked store. Fence and next-page
beats release nothing. The sequencer keeps the ids of up to eight stores in
flight in a FIFO in store order, which covers a one-beat store in each of the
seven stages from VQ to LW and one being released.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - unit
     - contents
     - flops (est.)
   * - vsdb_commit_queue
     - input register, 32-entry queue on three 32x46 macros (136 of 138 bits
       used), bypass, cmt_ready from a flop with one entry of margin
     - 200
   * - vsdb_sequencer
     - beats (mask, data, flush), line address per beat, page switch, slot
       credits, fence stall, ids of eight stores, freelist port
     - 800
   * - vsdb_ecc
     - capture register, SEC-DED per lane, error counters, first-error capture,
       pending interrupt
     - 1,100
   * - vsdb_align
     - mask register with per-lane error flags, byte-enable expansion, rotation,
       byte parity, residual combine
     - 1,750
   * - vsdb_window
     - WINDOW_LINES entries, slot free map, close decisions for FIFO ports A
       and B
     - 1,000 at 8
   * - vsdb_line_store
     - line write register, eight 64x64 data macros (one 64-bit lane each),
       byte-enable macro, byte-parity macro
     - 650
   * - vsdb_drain
     - closed-line FIFO of 64 entries (slot and line address) with two pushes
       a cycle, read rule, output register and two-line skid
     - 5,700
   * - vsdb_return_bus
     - two stages of 601 bits, ungated valid flops, data stages gated by the
       valid that loads them
     - 1,200
   * - vsdb_regs
     - AXI4-Lite slave and registers (axi_clk)
     - 400
   * - vsdb_mbist
     - March C- on all 13 macros in parallel, fail flags (core_clk)
     - 150
   * - vsdb_tap
     - TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS (jtag_tck)
     - 100

The units add up to about 13,050 flops. A window entry is about 125 bits, so
eight entries take about 1,000 flops. The drain's FIFO entries of 56 bits
(3,584 flops) and its three landing places of 691 bits (2,073 flops) make up
nearly all of its 5,700. The line write register holds 648 bits (write,
allocate, slot, 512 data bits, 64 enables, 64 parity bits).

The synthesized netlist of the first placement (run place-06 in runs/), with a
four-line window, contains:

==============================================================  ======
cells                                                           count
==============================================================  ======
flops (one of them on the falling edge)                         13,165
clock gates                                                     144
other logic cells, ties and buffers included                    37,482
macros                                                          13
synthesized cells in all                                        50,804
placed instances, with taps, end caps, port and repair buffers  56,982
==============================================================  ======

Kit cells are used only inside wrappers: vsdb_clock_gate (ICGx1_ASAP7_75t_L),
vsdb_macro_clock_gate (ICGx5_ASAP7_75t_L), vsdb_observe_xor
(XOR2x1_ASAP7_75t_L), vsdb_sync (two flops a bit, no reset), vsdb_sram_64x64
and vsdb_sram_32x46 (the macro with its BIST input mux, read and write clock
gates and capture observation register). The wrappers' macro
enables are ANDed with the inverse of scan_en. The behavioural models of
fakeregfile_64x64 and fakeregfile_32x46 are written for this block, because the
kit's models do not have the macros' ports. A read and a write of one address
at one edge returns the old data and is an assertion failure in the models.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 32

   * - macro
     - count
     - use
     - enabled
   * - fakeregfile_32x46
     - 3
     - commit queue payload, 138 bits an entry
     - on a queue write or read
   * - fakeregfile_64x64
     - 8
     - line data, one 64-bit lane each, bit mask from the byte enables
     - on a line write with an enabled byte in its lane, and on a drain read
   * - fakeregfile_64x64
     - 1
     - byte enables, written with every line write
     - on every line write and drain read
   * - fakeregfile_64x64
     - 1
     - byte parity, written with the data under the same byte mask
     - on every line write and drain read

A macro is enabled only in a cycle in which it is read or written, and its read
and write clock pins are gated by the same enables in its wrapper. No macro is
enabled in idle. The kit's Liberty views of the macros are typical only, so
every timing figure that involves a macro is an estimate and carries a 10%
derate.

The 64x64 macro is 8.36 x 28.0 um with its pins on M4 along its west face. The
32x46 macro is 6.08 x 16.8 um. The 13 macros take 2,650 um².


Clocks
======

core_clk clocks everything but the AXI registers and the TAP. axi_clk is
core_clk through a vsdb_clock_gate enabled by axi_aclken, with scan_en as its
test enable. The SoC raises axi_aclken in the core cycle immediately before
each rising edge of its 500 MHz AXI clock, so the gate passes the core edge
that coincides with that edge, and the rising edges of axi_clk line up with the
SoC's AXI clock. axi_aclken is a core_clk input. The AXI domain is a gated
branch of the core tree, and paths between it and the core are timed as
synchronous paths. jtag_tck is asynchronous to both, and the TAP reaches the
core only through vsdb_sync.

==========  ======  ===============================================================
clock       period  domain
==========  ======  ===============================================================
core_clk    1.0 ns  queue, datapath, window, line store, drain, return bus, ECC
                    counters and pending interrupt, BIST
axi_clk     2.0 ns  AXI slave, CTRL, IRQ_ENABLE, axi_irq
jtag_tck    20 ns   TAP
==========  ======  ===============================================================

The BIST status (running, done and 13 fail flags) passes a vsdb_sync a bit on
its way to the TAP. A start request travels the other way as a level in the
TCK domain (u_tap.start_level), which passes a vsdb_sync and starts a run at
its rising edge on core_clk.


Resets
======

Every flop has a synchronous reset or, where it holds data only, none.
core_rst_n is synchronous to core_clk and axi_rst_n to axi_clk. axi_rst_n is
used directly in its domain. core_rst_n is registered once on the free core_clk
(core_reset_n), and that register resets the core domain, so the core state is
cleared one edge after core_rst_n is first sampled low and stays cleared through
the first edge after it rises. The flops that drive cmt_ready, cmt_empty,
vrf_req_valid, fl_valid, drn_valid and lrb_out_valid take core_rst_n directly,
so the ports behave as if the whole domain were reset at the first edge. Each of
those flops is either on the free clock or behind a block gate that is enabled
whenever the flop is high, so the direct reset always reaches it.

The register is there because a port term in a clock-gate enable cannot meet
timing. The block gates sit near the root of the tree, about 370 ps ahead of the
registers' mean arrival from which port budgets count, so a port with 400 ps of
input delay would leave about 65 ps for the path to a block gate. For the same
reason the commit input register (input_payload and input_new) is on the free
clock, and cmt_valid enables no block gate: the pipeline gate opens in the cycle
after the handshake, on input_new.

jtag_trst_n passes a vsdb_sync on jtag_tck and then
resets the TAP synchronously, so it acts only while jtag_tck runs. Five rising
edges of jtag_tck with jtag_tms high also reset the TAP.

Each reset acts on its own domain alone:

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - reset
     - clears
     - continues
   * - core_rst_n
     - queue, sequencer, pipeline, window, slot map, drain FIFO, output register
       and skid, return-bus valids, ECC counters, first-error capture and
       pending interrupt. A running BIST stops and its status returns to idle.
       cmt_ready, cmt_empty, vrf_req_valid, fl_valid, drn_valid and
       lrb_out_valid are low.
     - AXI registers and TAP. A start request in flight may be lost.
   * - axi_rst_n
     - CTRL (CLOSE_IDLE returns to 4) and IRQ_ENABLE. The AXI ready and valid
       outputs and axi_irq are low.
     - all core traffic, with CLOSE_IDLE = 4. The ECC counters, first-error
       capture and pending interrupt keep their values.
   * - TAP reset
     - TAP to Test-Logic-Reset with IDCODE in the instruction register
     - a running BIST and all core traffic

A core reset drops every store and line held in the block. They are neither
drained nor returned to the freelist. The exact port behaviour at the start and
end of each reset is given in the vsdb interface document, section Collisions
and ordering.


Modes
=====

=====  =========  =======  ===================================================================
mode   test_mode  scan_en  clocks and macros
=====  =========  =======  ===================================================================
func   0          0        core_clk 1.0 ns, axi_clk 2.0 ns, jtag_tck 20 ns
shift  1          1        core_clk and jtag_tck at 10 ns in phase, every clock gate outside
                           the macro wrappers forced on, every macro enable held low
bist   1          0        clocks as in func, macro inputs from vsdb_mbist while BIST runs
=====  =========  =======  ===================================================================

test_mode is static. Scan capture uses the bist pin settings with BIST idle.
The select of the macros' BIST input mux is bist_active, a flop of vsdb_mbist,
and not test_mode, so capture exercises the functional leg of the mux, and the
observation registers of the macro wrappers capture the mux outputs (section
Scan and BIST). A BIST start is accepted only while test_mode is 1.


Floorplan
=========

Outline
-------

The outline is sized from the synthesized netlist at 53% utilization, with
every flop counted at the area of its scan twin, because the scan flops replace
the plain ones only after floorplanning (section Scan). The 1.2:1 ratio applies
to the core, which is rounded up to whole sites and rows. A margin of 1.08 um on
every side gives the die. The first estimate was 12,300 flops at 0.36 um²
(4,430 um²) and 35,000 other cells at 0.09 um² (3,150 um²), with 2,650 um² of
macros. The implemented figures are from the first placement (run place-06 in
runs/) and from the netlist of the RTL freeze (run route-01):

===========  ==============  ============================  ============================
item         plan            first placement               RTL freeze
===========  ==============  ============================  ============================
cell area    7,580 um²       8,097 um², scan flops         8,091 um², scan flops
                             included                      included
macro area   2,650 um²       2,647 um²                     2,647 um²
core         153 x 127 um    156.006 x 130.140 um          155.952 x 130.140 um
                             (1.199:1)                     (1.198:1)
die                          158.166 x 132.300 um          158.112 x 132.300 um
                             (1.196:1)                     (1.195:1)
utilization  52.6%           52.9% at floorplan, 54.4%     52.9% at floorplan, 54.5%
                             placed                        placed
===========  ==============  ============================  ============================

The outline of the RTL freeze is fixed.

Placement
---------

Data flows west to east. The commit queue, sequencer, VRF capture, ECC and align
stages sit in the west third. The three queue macros stand against the north
core edge, each behind its own 9 um channel.

The ten line macros stand in two rows of five, one against the south core edge
and one against the north. Every macro is unrotated, with its pins facing west
and a 2 um halo. A 9 um channel in front of each pin face is kept free of placed
cells by a soft blockage, so repair buffers can still go there. A row starts
with the channel of its first macro at 33% of the core width (x = 52.6 um) and
takes 5 x (9 + 8.36) = 86.8 um, so it ends at 88.6% of the width. The rows must end within 90% of the width, which
needs a core at least 152.3 um wide. The north row sits one M4 track below the
north core edge, because placing a macro moves its pins onto M4 tracks.

The macros are placed west to east, with x measured from the west die edge:

=====  ===============================================  ==================================
row    macros                                           west face at x (um)
=====  ===============================================  ==================================
south  u_line_store.u_be, u_data0 to u_data3            61.56, 78.92, 96.28, 113.64, 131.00
north  u_line_store.u_data4 to u_data7, u_par           61.56, 78.92, 96.28, 113.64, 131.00
queue  u_commit_queue.g_macro[0] to g_macro[2]          10.08, 25.16, 40.24
=====  ===============================================  ==================================

The middle band between the rows is about 130.1 - 2 x 28 = 74 um high and holds
the window, the line write register and the drain FIFO. The strip east of the
rows is about 17.7 um wide and holds the drain output and skid registers beside
the 692 drain pins.

The return-bus pins are held to the x span of the macro rows, 61.6 to 139.4 um,
on the south edge (in) and the north edge (out). The bus crosses the macro rows
on M5 and M7 over the macros, which block M1 to M4 only. The first stage sits in
the lower half of the middle band and the second in the upper half. The
576-bit datapath crosses the bus on M4 and M6. In the 77.8 um span M5 has about
1,620 tracks and M7 about 1,215, so the 601 wires split evenly take about 19%
and 25% of them before the power straps.

Pins
----

Pins on the west and east edges use M4 and M6, and pins on the south and north
edges use M5 and M7.

=====  ========  ===================================================  =====
edge   length    interfaces                                           pins
=====  ========  ===================================================  =====
west   132.3 um  core_clk, core_rst_n, commit, VRF read, freelist     798
east   132.3 um  drain                                                692
south  158.2 um  AXI4-Lite and axi_aclken west of the macro rows,     710
                 return bus in from x = 61.6 to 139.4 um
north  158.2 um  return bus out from x = 61.6 to 139.4 um, JTAG,      640
                 scan_in, scan_out, scan_en and test_mode east of
                 the macro rows
=====  ========  ===================================================  =====

Layers
------

Signals may use M1 to M7, and the router uses M2 to M7. M8 and M9 carry power
only.


Clock tree
==========

Clock gating has two levels. Block gates near the root gate the pipeline (from
the commit input to LW and the window) and the drain. The AXI gate is the
third block gate. It is placed beside the AXI registers at the south edge and
not near the root, so that the path from the axi_aclken pin to its enable stays
short. Register-group gates come from the RTL's load enables. Synthesis adds
one (ICGx1_ASAP7_75t_L) for every group of four or more flops that share an
enable. The netlist of the first placement (run place-06 in runs/) has these
clock gates:

========================================================  =====
gate                                                      count
========================================================  =====
block gates (pipeline, drain, AXI)                        3
macro port gates (a read and a write gate on each macro)  26
register-group gates                                      115
all                                                       144
========================================================  =====

The macro port gates are ICGx5_ASAP7_75t_L (vsdb_macro_clock_gate), and every
other gate is ICGx1_ASAP7_75t_L (vsdb_clock_gate). A port gate drives one macro clock
pin of 25 fF, about 27 fF with a few micrometres of wire. The SS and TT
Liberty tables give these rise transitions into 27 fF at 20 ps of input
transition, against the clock pin limits of 320 ps at SS and 60 ps at TT:

===========  =======  =======  ============
cell         SS       TT       area
===========  =======  =======  ============
ICGx1        314 ps   202 ps   0.262 um²
ICGx4        83 ps    54 ps    0.306 um²
ICGx5        70 ps    46 ps    0.321 um²
===========  =======  =======  ============

ICGx4 would leave 6 ps at TT. ICGx5 stays under 60 ps at TT up to about
36 fF, so it still meets the limit with some 10 fF of wire. Its clock pin
loads the tree as much as that of ICGx1 (2.1 fF at SS). The DC cells of the
family have 2.7 times that pin load and more than twice the area.

Every macro wrapper also has an observation gate (u_observe_gate, ICGx1)
enabled by test_mode, with scan_en as its test enable, for its capture
observation register (section Scan and BIST). These 13 gates are closed in
func, so their flops count as gated.

Every block gate above a macro is also enabled while BIST runs, and each
macro's own read and write gates take their enables after the BIST input mux,
so the macros are clocked in bist mode. vsdb_mbist, the synchronizers, the
core reset register, the commit input register, cmt_ready, cmt_empty and a few
activity flops have no block gate, so they are clocked whenever core_clk runs. Neither has the
return bus, its valid flops included, because its stages must move in every
cycle in which a valid is in them.

The macro clock pins are balanced against the registers that drive them so
that the macros' 50 ps input hold is met by clock arrival, to avoid hold buffers
on about 1,700 macro inputs.

The tree builder gives the root net of every tree double spacing. The trunks
keep this rule. The 115 root nets below the register-group gates lose it before
detailed routing (flow/drt_pre.tcl), because the drain FIFO is built bit by bit
and its 64 entry gates put many such nets into a small area (27 in one 4 x 4 um
box), where the rule made the router's slowest workers. On the same
global-route database the router's whole schedule then took 43 min instead of
2 h 25 min (run route-06 in runs/).

Without the rule these roots couple more to their neighbours, which shows only
in the extracted block. The hold ECO therefore starts with a skew round on the
routed block at SS (flow/eco_skew.tcl). A root net that carries a core_clk
register more than 95 ps after the earliest one, and whose last load arrives
at least 20 ps after its buffer's output, is split. The later half of its loads
moves to a second buffer beside the first, on the same gate, and the new nets
are routed before the hold rounds. Roots with less wire delay are left alone,
because the second buffer loads the gate (ICGx1) and makes such a tree later.

A slew round follows at TT (flow/eco_slew.tcl). Every register or macro clock
pin above 55 ps, 5 ps under the limit, moves with the other pins of its net
above 55 ps to a second buffer of the driver's cell beside the driver, fed by
the same net. The tree builder can leave a lone flop far from the rest of its
leaf, as u_trst_sync.first_stage, which sits by the jtag_trst_n pin.

Skew and insertion delay
------------------------

The clock arrival of the built tree is judged at every register clock pin and
at the read and write clock pins of the 13 macros, at SS and at FF, on the
routed database with its extracted parasitics. Each corner is timed in a
session of its own, because with both corners loaded the latency of axi_clk up
to its gate is taken from the slow corner at the fast corner too. The arrival is
the late arrival of the rising clock edge with the derates of the constraints,
and the skew of a clock is its latest register arrival less its earliest. Every
limit applies at both corners:

==========  =============  ======================================
clock       register skew  latest macro clock pin after the mean
==========  =============  ======================================
core_clk    100 ps         0 ps
axi_clk     100 ps         0 ps
jtag_tck    200 ps         0 ps
==========  =============  ======================================

At SS a stage has about 850 ps of logic after the setup uncertainty and the 5%
derate (section Timing). Neither covers skew, which comes out of the logic of
every stage whose capture register is clocked before its launch register. The
core_clk limit of 100 ps is 10% of the period, two to three of the 20 to 25 gate
levels. axi_clk is a gated branch of the core tree whose paths to the core are
timed as synchronous core paths, so it has the same limit. jtag_tck runs at
20 ns and reaches the core only through synchronizers, so its setup margin is
large, and its limit is set at 200 ps to bound the hold repair on the TAP's
direct flop-to-flop shift paths. The FF tree is faster than the SS tree, so a
sound tree has less skew there, and the same limits cost nothing at FF while
catching a branch whose delay does not scale with the cells.

Every macro clock pin must arrive no later than the mean register arrival of its
clock, so that the macros' input hold is covered by clocking them early. The
hold of each macro input is still checked path by path in sign-off timing.


Scan and BIST
=============

Scan
----

Every flop is on scan. After floorplanning, each flop is replaced by the scan
flop of the same drive under its own name, SDFH for rising-edge flops and SDFL
for the one falling-edge flop (u_tap.tdo). These have only a QN output, and QN
drives the next SI, so the data inverts at each flop.

After global placement the 13,165 flops are stitched by location into 16
chains of 822 to 823 flops, which take about 8.2 us to load at the 100 MHz shift
clock. The flops are put in one order, which the chains take in turn:

* clocks by flop count, smallest first (axi_clk, jtag_tck, core_clk)
* falling-edge flops ahead of rising-edge flops of the same clock
* within each clock and edge, vertical strips of equal count, walked up one
  strip and down the next

Where a chain passes to another clock, a lockup latch (DLLx1_ASAP7_75t_L)
clocked by the clock of the flop before it is inserted, two in all. The first
stage of each synchronizer is stitched directly ahead of its second stage, so
no chain ends between them. The chain description delivered with the netlist
(scan_chains.txt) gives the chain, position, clock and edge of every flop.
scan_in and scan_out are ports of the RTL, and scan_out is tied to 0 there until
the stitching drives it from the chain ends.

Synthesis ties the test enable of its register-group gates low, and the scan
flop replacement joins it to scan_en. In shift, scan_en therefore forces every
clock gate outside the macro wrappers on. The macro port gates keep their test
enable low and take only the macro enables, which scan_en holds low, so the
macros are neither clocked nor accessed in shift. The macros are not on scan.

Capture
-------

In a capture cycle (test_mode 1, scan_en 0) each macro wrapper loads its
observation register (observe) from the macro inputs after the BIST input mux,
the nets that reach the macro pins. The clock pins are left out. The inputs
form one word, from bit 0 up: read enable, read address, write enable, write
address, write data and write mask. Bit ``i`` of that word is XORed into flop
``i mod n``. Bits ``i`` and ``i + p`` (p is 70 in a 64x64 wrapper and 51 in a
32x46 one, both multiples of n) first meet in a kit XOR2 cell
(vsdb_observe_xor), and the rest of each tree is synthesized:

================  ======  =====  ===============  ==========
wrapper           inputs  flops  inputs a flop    XOR levels
================  ======  =====  ===============  ==========
vsdb_sram_64x64   142     5      28 or 29         5
vsdb_sram_32x46   104     3      34 or 35         6
================  ======  =====  ===============  ==========

The flop count is odd because in the data lanes one byte enable drives the
eight mask pins of its byte from one net. Eight adjacent bits spread over five
flops leave that net in two of them an odd number of times, so it does not
cancel. The queue macros' write mask is tied to ones, which leaves 19 or 20
live inputs a flop there. The 59 observation flops have no reset and are read
only by the scan chains: their outputs reach only the scan inputs of the next
chain flops and one scan_out port, which checks/observe_loads.py confirms on
the final netlist. Their clock gate is enabled by test_mode, so they never
toggle in func, and a keep attribute holds them through synthesis, which would
otherwise remove them as unread.

Capture is a stuck-at capture. The tester gives the capture pulse one shift
period (10 ns) after the last shift edge, so the paths into the observation
flops, which pass through the XOR trees behind the macro input nets, need to
settle within 10 ns, not within one core period. In bist the same flops load
the macro inputs every core period while BIST runs, and nothing reads them
while scan_en is 0. bist.sdc therefore times setup into their D inputs over
ten core periods (a multicycle path of 10, with hold on the launch edge); every
other path of the bist settings, the macro inputs themselves included, keeps
the functional period.

The first level is built from kit cells because synthesis otherwise rebuilt
about a fifth of the trees from the signals ahead of the mux, which left the
wire from the mux to the macro pin untested. With the kit cells every observed
input is a load of the net that reaches its macro pin. A repair buffer that the
flow inserts on such a net can still split the pin's branch from the
observation's.

The macros' read data in a capture cycle depends on their contents, which scan
does not load, so the flops loaded from it are not compared after capture:

================================  =============  =======================================
register                          fields         loaded from
================================  =============  =======================================
u_drain.out_line                  data, be, par  line macro read data, when rd_valid is 1
u_drain.skid[0], u_drain.skid[1]  data, be, par  line macro read data, when rd_valid is 1
u_mbist.fail                      all 13 bits    every macro's read data, when
                                                 compare_valid is 1
================================  =============  =======================================

The queue macros' read word is the head that u_sequencer decodes while
u_commit_queue.output_valid is 1, so a capture pattern loads output_valid with
0. The head then comes from the commit input register, and the queue read word
reaches only u_mbist.fail.

BIST
----

vsdb_mbist runs March C- on all 13 macros in parallel:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). It writes
all-zero and all-one words under a full write mask over addresses 0 to 63, and
the 32-entry macros take part only at addresses 0 to 31, where address bit 5
gates their enables. Because a read and a write of one address are never issued
together, each cycle reads address ``a`` and writes the address read in the
cycle before, so an element takes 65 cycles and a run 6 x 65 + 1 = 391 cycles,
0.39 us at 1.0 GHz. The running flag is bist_active, the select of the macros'
BIST input mux.

A run is started by scanning a 1 into the TAP's MBIST_CTRL register, and the
start is accepted only while test_mode is 1 and no run is in progress. Its
running, done and 13 fail flags are read through the TAP (MBIST_STATUS, until
done is 1) and the AXI STATUS register. The vsdb interface document, section
BIST, gives the exact sequence and the rules of the start request. done and
the fail flags stay until the next start or a core reset. A core reset stops a
run, a TAP or AXI reset does not.

A BIST run writes every word of every macro, so stores and lines held in the
block are lost. BIST is run with the block empty and no traffic.


Power and IR
============

Power
-----

Power is judged at the TT corner from the testbench's activity at three loads:

==========  ====================================================  ==================
load        workload                                              limit
==========  ====================================================  ==================
full        back-to-back unaligned masked LMUL-8 stores with      reference
            random data and masks, return bus valid every cycle,
            drn_ready always high
partial     an aligned LMUL-1 store every fourth cycle, return    40% of full load
            bus valid in 25% of cycles
idle        no stores, return bus valid in 25% of cycles,         15% of full load
            jtag_tck stopped                                      (standard cells)
==========  ====================================================  ==================

The idle limit has to absorb the clock tree itself and the return-bus flops,
which toggle on the load unit's valid rather than on store traffic. In idle the
pipeline, drain and AXI block gates are off, no macro is enabled and the
return-bus data stages load only with a valid.

At least 92% of flops must sit behind a clock gate. The plan expected about 290
flops of 13,050 (2.2%) outside every gate, in vsdb_mbist, the TAP, the
synchronizers, the two return-bus valids and a few activity flops. In the first
placement (run place-06 in runs/) 13,066 of 13,165 flops (99.2%) sit behind a
gate. The 99 others are in the synchronizers, the TAP, vsdb_mbist and the
return-bus valids. The limit allows 8%, about 1,050 flops.

IR drop
-------

Static IR drop must stay within 3% per rail at 1.25 times full-load power.
Static drop is linear in current, so the limit is 3% / 1.25 = 2.4% per rail at
full load. The macros count 2.5 mW per 64x64 and 1.5 mW per 32x46, 29.5 mW in
all. signoff's ir check adds this stated power to each macro's Liberty power and
takes the standard cells' power from the full-load workload, about 113 mW in
all, so it is stricter than the requirement.

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch, with a VDD bump
at (25, 25) um from the south-west die corner. Each bump is a 16 um pad over the
M9 straps and touches every strap of its net under it along its whole length,
which the drop analysis takes as source points every 1.6 um. The 158.112 x
132.300 um die has bumps at x = 25, 75 and 125 um and y = 25, 75 and 125 um,
five VDD and four VSS. The macro rows lie under the bump rows at y = 25 and
125 um, and each row spans the bumps at x = 75 and 125 um, which belong to
opposite rails, so each row reaches both rails.

Power grid
----------

The grid has rails along the cell rows and straps on M5 to M9 over cells and
macros. Widths and pitches are per rail, and the VSS strap of each pair lies
half a pitch from the VDD strap.

=====  ==========  ========  ========  ==========================================
layer  direction   width     pitch     use
=====  ==========  ========  ========  ==========================================
M1     horizontal  0.018 um  0.54 um   rails, in parallel with M2
M2     horizontal  0.018 um  0.54 um   rails, fed by every M5 strap
M5     vertical    0.12 um   5.4 um    straps over cells and macros
M5     vertical    0.12 um   1.08 um   extra straps over each macro, joining its
                                       M4 supply bars to M6
M6     horizontal  0.288 um  5.4 um    straps
M6     horizontal  0.288 um  2.7 um    extra straps over each macro
M7     vertical    0.288 um  1.8 um    straps joining M6 to M8
M8     horizontal  0.48 um   1.04 um   straps under the bumps
M9     vertical    0.48 um   1.04 um   straps, block supply pins and bump sources
=====  ==========  ========  ========  ==========================================

The vias from M6 to M7 and from M7 to M8 have a cut pitch of 0.078 um and those
from M8 to M9 0.114 um, because the default via arrays above M6 break the kit's
cut spacing. The M1 and M2 rails are joined by one V1 cut every 0.54 um: a full
array (a cut every 36 nm) made up most of the fixed shapes the detailed router
loads into each worker, and a rail carries well under a microampere per um.
Every cell, including the repair and port buffers added during placement, is
connected to VDD and VSS after detailed placement. The grid above M7 is taken
off for detailed routing and put back unchanged after it (run route-04 in runs/).

The grid is sized from signoff's ir analysis of the first routed block (run
route-01 in runs/), in which about 80% of the drop was taken in the spread
from the bumps over M8 and M9, 4 to 5 mV from M7 down to the macros' M4 bars,
and the rest on the rails at the east edge. M8 and M9 carry no signals, so they
cover 92% of the die. Their straps stay under 0.5 um wide, where the kit allows
0.04 um between them, because straps of 0.5 um and wider need 0.5 to 1.0 um of
space on runs this long. With narrow M8 straps the step from M7 into M8 sets
the drop under the macro rows, so M7 has a strap every 1.8 um per rail, which
takes about 40% of the M7 tracks.

The drop is estimated on the placed design (make ir, flow/ir_estimate.tcl) with
the same sources as signoff, each macro at its Liberty power plus its stated
power and each cell at its share of the full-load cell power of the last routed
run (36.7 mW, run route-01), 114.3 mW in all at 0.70 V. On the routed block of
route-01 this estimate method reproduced signoff's figures. The figures are
estimates, because the macro views are typical only. The last two rows are on
the trial placement of the netlist with capture observation, the first on the
placement of route-01:

====================================  ===========  ===========  ==========
grid                                  VDD          VSS          limit
====================================  ===========  ===========  ==========
route-01 grid, three points a bump    2.33%        2.97%        2.4%
M7 every 2.7 um                       1.60%        2.30%        2.4%
M7 every 1.8 um (this grid)           1.54%        2.17%        2.4%
====================================  ===========  ===========  ==========


Budgets
=======

Timing
------

At SS the 1,000 ps period less the 30 ps setup uncertainty and the 5% derate
(about 50 ps) leaves about 920 ps. Clock-to-output and setup take about 70 ps
of it, so a stage has about 850 ps of logic, 20 to 25 gate levels. Placed slack
is to be within 50 ps at the end of the trial netlist. Hold is checked at SS and
FF with 8 ps of uncertainty. Flops, clock buffers and most logic use LVT, and
SLVT is allowed on at most 35% of cells. Synthesis maps onto LVT cells only and
leaves SLVT to the resizer, which swaps cells by slack. The first placement
(run place-06 in runs/) has one SLVT cell of 56,969.

The external delays leave the following time inside the block, before
uncertainty and derate:

=====================  ==========  ================  =========  =========================
ports                  clock       external delay    inside     path inside
=====================  ==========  ================  =========  =========================
commit inputs          core_clk    500 ps            500 ps     pin to CI register
cmt_ready, cmt_empty   core_clk    500 ps            500 ps     flop to pin
vrf_req_*              core_clk    400 ps            600 ps     flop to pin
vrf_rsp_data           core_clk    400 ps            600 ps     pin to capture register
fl_*                   core_clk    550 ps            450 ps     flop to pin
drn_* outputs          core_clk    450 ps            550 ps     flop to pin
drn_ready              core_clk    500 ps            500 ps     pin to flops only
lrb_in_*               core_clk    450 ps            550 ps     pin to first stage
lrb_out_*              core_clk    450 ps            550 ps     second stage to pin
axi_aclken             core_clk    400 ps            600 ps     pin to AXI clock gate
AXI4-Lite              axi_clk     800 ps            1,200 ps   pin to flop, flop to pin
core_rst_n             core_clk    400 ps            600 ps     pin to every core flop
JTAG                   jtag_tck    8 ns              12 ns      pin to flop, flop to pin
test ports (shift)     10 ns       4 ns              6 ns       pin to flop, flop to pin
=====================  ==========  ================  =========  =========================

axi_aclken is sampled by its gate on every core_clk edge, so an 800 ps budget on
axi_clk would leave it about 125 ps after gate setup and uncertainty. It has
40% of core_clk instead.

Constraints
-----------

Each mode has its own constraints. func and bist have the same clocks, and shift
runs every clock at 10 ns:

========  ==========================================  ==========================
clock     func and bist                               shift
========  ==========================================  ==========================
core_clk  port core_clk, 1,000 ps                     port core_clk, 10,000 ps
axi_clk   generated at u_axi_gate.u_icg/GCLK from     generated at the same pin,
          port core_clk, edges 1, 2 and 5 (2,000 ps)  divided by 1
jtag_tck  port jtag_tck, 20,000 ps                    port jtag_tck, 10,000 ps,
                                                      in phase with core_clk
========  ==========================================  ==========================

axi_clk takes edges 1, 2 and 5 of core_clk because the AXI gate passes one
core_clk pulse in two. In func and bist, every path from jtag_tck to core_clk
and from core_clk to jtag_tck is bounded at 1,000 ps with
``-ignore_clock_latency``, and its hold check is a false path. The TAP and the
core meet only through two-stage synchronizers, so a crossing is held to one
core period of wire and logic to settle well before the second stage samples
it, and a hold check between the unrelated clocks has no meaning. In shift the tester drives both clock ports in phase, and the chains cross
between the clocks synchronously behind their lockup latches. Every scan flop
takes SI in shift, so the only exceptions there are hold false paths from the
flops of one of jtag_tck and core_clk into the functional D pins of the
other's flops (the BIST start request and status synchronizers). Their setup
check stays, and the chain hops between the clocks stay timed.

Case analysis holds test_mode and scan_en at their values in each mode
(section Modes). The flow removes it from both after the scan flop replacement,
and again after the clock tree is built, so that shift paths get hold repair.

Inputs are driven by BUFx4_ASAP7_75t_L, and outputs are loaded with 10 fF.
Input ports take no load, because OpenSTA crashes when a load on input ports is
set a second time, as it is when the constraints are read again after the
clock tree is built.

Cells and nets are derated by 5% early and late. Macro arcs are derated by 10%,
because the macro views are typical only. The macros' setup and hold checks are
lengthened by 10% on both sides. No derate may shorten a check, because a
shorter hold check would ease timing rather than add margin.

Targets
-------

The last column gives the figures of the first placement (run place-06 in
runs/) where it has them.

.. list-table::
   :header-rows: 1
   :widths: 20 26 24 30

   * - target
     - limit
     - plan
     - first placement
   * - latency to first line
     - 13 cycles from commit
     - 11 unmasked, 12 masked
     -
   * - throughput, LMUL-8
     - 8 cycles aligned, 9 unaligned
     - 8 and 9
     -
   * - freelist release
     - within 2 cycles of the last line
     - 1 cycle
     -
   * - idle power
     - 15% of full load
     - block gates off, no macro enabled
     -
   * - partial power
     - 40% of full load
     -
     -
   * - clock gating
     - 92% of flops behind a gate
     - about 97.8%
     - 99.2%
   * - static IR drop
     - 3% at 1.25 x full load, per rail
     - 2.4% at full load
     - 1.46% VDD, 1.83% VSS at full load (estimate)
   * - SLVT
     - 35% of cells
     -
     - 1 of 56,969 cells
   * - scan
     - 16 chains within 10%
     - about 815 flops a chain
     - 822 to 823 flops a chain
   * - outline
     - 1.2:1 at 53%
     - 153 x 127 um
     - core 156.006 x 130.140 um, 52.9% (54.4% placed)
   * - cells
     -
     - 48,000 placed (estimate)
     - 50,804 synthesized, 56,982 placed instances

The latency plan holds for every store whose first line has an enabled byte. A
masked store whose first enabled byte lies in line 2 or later misses the limit
(section Latency).
