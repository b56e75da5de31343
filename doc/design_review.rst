==================
vsdb design review
==================

The plan was reviewed before any design work. Concrete cases were worked through
it step by step and its budgets were recomputed, and only faults that could be
shown with a failing case were kept. A second reading of the plan found six
more (R10 to R15). Each fault held for the plan as it then stood, and the
specification carries every fix. The last column names the testbench run, model
or flow run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Back-to-back aligned LMUL-8 stores with drn_ready always high. With two
       landing places a read could start in only two cycles of three, so once
       the 64 slots had filled (after about 190 cycles) a store took 12 cycles
       instead of 8, and an unaligned one 13.5 instead of 9.
     - high
     - Three landing places (output register and a two-line skid). A read
       issues only when the lines held plus the reads in flight leave a place.
     - bench runs throughput and drain
   * - R2
     - An unaligned unmasked LMUL-1 store alone on the block. Its partial line
       waited for an idle close, so drn_valid rose after the limit of 13 cycles.
       Latency had been counted only on stores that fill their first line.
     - high
     - Each line of a store is written once and closes with that write when it
       is full or no later store is in the block. CLOSE_IDLE applies only while
       stores follow. Latency is 11 unmasked and 12 masked.
     - bench run latency
   * - R3
     - An unaligned unmasked LMUL-8 store at offset 8 with CLOSE_IDLE at 4.
       Line 0 went idle in the cycle in which line 4 closed full, and both
       needed a byte-enable macro write and a FIFO push. One line's enables
       were lost. A fence over a full window, or an eviction beside a full
       close, did the same.
     - high
     - The byte-enable macro is written with every line write. A miss that
       closes with its own write takes no window entry. The FIFO takes the
       beat's own close and one idle or fence close a cycle, oldest first, and
       further closes wait, still open.
     - make model (cycle model), bench run drain
   * - R4
     - An e8 LMUL-8 store with vl = 512 at page offset 0xF00. Its lines 4 to 7
       belong to another physical page, but each line address was the previous
       one plus 64.
     - high
     - A crossing store is committed as two beats. The second has
       cmt_next_page set and carries the next physical page, and the sequencer
       switches pages at the boundary.
     - bench run pagecross
   * - R5
     - BIST started through the TAP in bist mode with no store traffic. The
       macro clocks hung below block gates enabled only by traffic, so no macro
       saw an edge and every fail flag was set.
     - high
     - Every block gate above a macro or vsdb_mbist is also enabled while BIST
       runs, and each macro's own gate takes its enable after the BIST mux.
     - bench run bist on the RTL, and in signoff's gatesim on the final netlist
       (run route-01)
   * - R6
     - Return-bus valid in cycles t and t + 4 only. A block gate enabled by
       lrb_in_valid kept the second stage from loading, so the beat left in
       t + 5 instead of t + 2. Other enables left the second stage's valid set.
     - medium
     - No block gate over the return bus. The valid flops are ungated, and each
       data stage is gated by the valid that loads it.
     - bench runs workload, partial and idle (sparse, bursty and every-cycle valid)
   * - R7
     - Line-macro rows from 40% to 90% of a 153 um core span 76.5 um, but five
       8.36 um macros with 9 um channels need 86.8 um. The last macro ran into
       the east strip beside the 692 drain pins.
     - medium
     - Rows from 33% to 90% of the width (87.2 um), with the return-bus pins
       moved to the same span.
     - placement runs place-06 and grt-01 (flow/check_placed.py: macros,
       channels, pin sides), in CI on every landing
   * - R8
     - M6 and M8 are both horizontal in ASAP7, and the grid had no M7 straps to
       join them. A sheet model of the nine-bump checkerboard with 29.5 mW of
       macros and 15 mW of cells gave 2.9 to 4.7% per rail at full load against
       2.4%.
     - medium
     - M7 straps join M6 to M8. The M5 to M9 straps are sized from a drop budget
       per layer for this bump map, each macro row reaches bumps of both rails,
       and the drop is estimated at placement before routing.
     - IR estimate at placement (runs place-06 and grt-01: VDD 1.47%, VSS
       2.06% with 15 mW of cells, 2.10% and 2.46% with 35 mW), then signoff's ir
       on the routed block (run route-01: VSS 2.90%, VDD 2.57%, still over the
       limit, with 36.7 mW of cells at full load)
   * - R9
     - axi_aclken with 800 ps of input delay. The AXI gate samples it at every
       core_clk edge, which left about 125 ps after gate setup and uncertainty,
       and a gate near the root is clocked 150 to 250 ps ahead of the AXI
       registers.
     - medium
     - axi_aclken is a core_clk input with 400 ps (40%), and the AXI gate is
       placed beside the AXI registers.
     - signoff early on the placed database in CI (sdc, constrained), and the
       slack of the routed block (run route-01, setup met)
   * - R10
     - A store behind a fence with lines open. The fence closes left one a cycle
       through one FIFO port while a later full line closed at once through the
       other, so a line written after the fence could drain before lines
       written ahead of it.
     - high
     - Beats after a fence wait at the sequencer until every line that the
       fence marked has been pushed.
     - make model (message and cycle models), bench run mixed (store behind a fence)
   * - R11
     - A crossing store whose bytes past the boundary are all masked off. With
       crossing decided from the mask on one side and from address and vl on
       the other, the ROB and the sequencer disagreed about whether a
       next-page beat follows, and the queue hung.
     - high
     - Crossing is decided from address, vl and element width only.
     - bench run pagecross (crossing stores with the bytes past the boundary masked off)
   * - R12
     - The event that releases a store's registers to rename was not defined,
       so ids could return while their reads were in flight, or later than the
       two cycles allowed.
     - medium
     - A store is released when its last beat passes LW, with fl_valid in the
       next cycle.
     - bench runs latency and workload (release cycle and ids)
   * - R13
     - axi_aclken read as high while the AXI clock is high. The gate then passes
       the core edges between the AXI rising edges, and axi_clk runs half an
       AXI period late.
     - medium
     - axi_aclken is high in the core cycle before each rising edge of the
       AXI clock. The testbench drives its AXI master from its own clock with
       that phase.
     - bench run registers (AXI master on its own 500 MHz clock)
   * - R14
     - A double-bit error in a lane of a mask register. The mask bits were used
       as read, so bytes were written or left out wrongly with good parity.
     - high
     - Every element of a failed mask lane has its bytes enabled and their
       parity inverted.
     - bench run ecc
   * - R15
     - Scan capture uses the functional leg of the BIST mux, because its select
       is a flop of vsdb_mbist and not test_mode. No scan flop observes the
       macro inputs after the mux, so neither scan nor BIST tests the
       functional connections into the macros.
     - medium
     - Each macro wrapper XORs the macro inputs after the mux into an
       observation register that loads in capture (doc/spec.rst, section
       Capture).
     - capture simulation on the final netlist (checks/capture.py), with a
       copy of the netlist whose line macro data input is stuck at 0
