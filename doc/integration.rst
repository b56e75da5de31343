=======================
vsdb integration notes
=======================

vsdb is a flat hard block in ASAP7 that sits beside each vector core, 64 on the
server die. It takes committed stores from the ROB and register data from the
VRF on its west edge, returns register ids to rename on the same edge, sends
lines to the L1D on its east edge and passes the load unit's return bus from its
south edge to its north edge. Its control registers are on an AXI4-Lite port on
the south edge, and its JTAG and scan ports are on the north edge. The die is
158.166 x 132.300 um, wide east-west, around a core of 156.006 x 130.140 um,
and it is fixed at RTL freeze.

The outline, pin positions, scan chains and IR figures below are from the first
placement (run place-06 in runs/). No view of the block has been built yet, and
no figure has been measured on a routed design.


Clocks
======

==========  ======  ===========================================================
clock       period  source
==========  ======  ===========================================================
core_clk    1.0 ns  port core_clk, the core clock
axi_clk     2.0 ns  generated inside the block at the output of the AXI clock
                    gate, from core_clk and axi_aclken
jtag_tck    20 ns   port jtag_tck, asynchronous to core_clk
==========  ======  ===========================================================

The SoC's 500 MHz AXI clock is divided from core_clk and synchronous to it. The
block does not receive that clock. It receives its phase instead, as
axi_aclken, a core_clk input that must be high in the core cycle immediately
before each rising edge of the SoC's AXI clock and low in the other cycles
(vsdb interface, section AXI4-Lite port). The AXI clock gate is placed beside
the AXI registers at the south edge, so every rising edge of axi_clk coincides
with a rising edge of the SoC's AXI clock. The AXI ports are timed on axi_clk,
with the SoC's AXI registers launching and capturing at those shared edges.
axi_aclken has 400 ps of input delay on core_clk. A phase the other way round
(high while the AXI clock is high) would put axi_clk half an AXI period late.

In the delivered SDC, axi_clk is a generated clock at u_axi_gate.u_icg/GCLK
with port core_clk as its source and edges 1, 2 and 5 of core_clk, so it has a
2.0 ns period, and paths between it and core_clk are timed as synchronous paths.
jtag_tck is asynchronous to both, and the block crosses it only through its own
synchronizers. In func and bist the crossings between jtag_tck and core_clk are
bounded at 1,000 ps without clock latency and have no hold check. jtag_tck may
be stopped in functional operation, and the idle power figure assumes that it
is.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - timing
     - effect
   * - core_rst_n
     - synchronous to core_clk, 400 ps input delay, low for at least three
       cycles
     - drops every store and line held, whose registers are not returned to
       rename
   * - axi_rst_n
     - synchronous to axi_clk
     - restores CTRL and IRQ_ENABLE while store traffic continues
   * - jtag_trst_n
     - asynchronous, passes a two-flop synchronizer on jtag_tck
     - acts only while jtag_tck runs and must be held low for at least four
       rising edges of jtag_tck

Each reset acts on its own domain only (vsdb specification, section Resets).
core_rst_n is used directly by every core flop, so it must be asserted and
released synchronously to core_clk. The block's outputs are flops, so in the
cycle in which core_rst_n is first low they still show their old values, and a
beat accepted at the next edge is dropped. A core reset of the block alone
loses the stores and lines it holds and the register ids of those stores.

After jtag_trst_n rises, the TAP stays in reset for two or three more rising
edges of jtag_tck. Holding jtag_tms low for the first four edges brings the TAP
to Run-Test/Idle.


Ports
=====

Inputs are assumed to be driven by BUFx4_ASAP7_75t_L, and outputs to drive
10 fF. The budget is the delay that the SoC side takes, against the clock named.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 18 46

   * - interface
     - side
     - pins
     - clock
     - budget outside the block
   * - core_clk, core_rst_n
     - west
     - 2
     - core_clk
     - core_rst_n 400 ps
   * - commit
     - west
     - 139
     - core_clk
     - inputs 500 ps, cmt_ready and cmt_empty 500 ps
   * - VRF read
     - west
     - 584
     - core_clk
     - vrf_req_* 400 ps, vrf_rsp_data 400 ps
   * - freelist
     - west
     - 73
     - core_clk
     - 550 ps, because rename sits two blocks away
   * - drain
     - east
     - 692
     - core_clk
     - outputs 450 ps, drn_ready 500 ps
   * - return bus in
     - south
     - 601
     - core_clk
     - 450 ps
   * - AXI4-Lite
     - south
     - 109
     - axi_clk
     - 800 ps of the 2 ns period, axi_aclken 400 ps of core_clk
   * - return bus out
     - north
     - 601
     - core_clk
     - 450 ps
   * - JTAG
     - north
     - 5
     - jtag_tck
     - 8 ns (40%)
   * - test
     - north
     - 34
     - shift clock
     - 4 ns (40% of 10 ns)

The pins are placed as follows, with x measured from the west die edge:

=====  ========  =====  ======  ====================================================
edge   length    pins   layers  position
=====  ========  =====  ======  ====================================================
west   132.3 um  798    M4, M6  core_clk, core_rst_n, commit, VRF read, freelist
east   132.3 um  692    M4, M6  drain
south  158.2 um  710    M5, M7  AXI4-Lite and axi_aclken west of x = 61.6 um, return
                                bus in from x = 61.6 to 139.4 um
north  158.2 um  640    M5, M7  return bus out from x = 61.6 to 139.4 um, JTAG and
                                test east of x = 139.4 um
=====  ========  =====  ======  ====================================================

The return-bus span is that of the macro rows. The load unit's bus must arrive
and continue in it.

The neighbours must meet these protocol rules, which the block does not check:

* The VRF answers every read request exactly two cycles later. The block can
  neither stall it nor be stalled by it.
* Rename takes one release a cycle without backpressure.
* The ROB sends a next-page beat right after every store that crosses a 4 KiB
  page, as decided from address, vl and element width, and the block waits for
  it.
* The core completes a fence by waiting for cmt_empty.
* The load unit counts on exactly two cycles through the block.
* The L1D relies on no order of lines other than program order among versions
  of one line and the order across a fence.
* drn_ready may be driven late in the cycle, because it feeds flops only.


Test
====

=====  =========  =======  ================================================
mode   test_mode  scan_en  clocks
=====  =========  =======  ================================================
func   0          0        core_clk 1.0 ns, axi_clk 2.0 ns, jtag_tck 20 ns
shift  1          1        core_clk and jtag_tck at 10 ns, in phase
bist   1          0        as in func
=====  =========  =======  ================================================

test_mode is static. Every flop is on one of 16 scan chains, with inputs
scan_in[15:0] and outputs scan_out[15:0]. The chains are 822 to 823 flops long
and take about 8.2 us to load at 100 MHz. The tester must drive core_clk and
jtag_tck in phase in shift, because the SDC times the chains as one synchronous
system. The chains use SDFH flops and one SDFL flop, which shift through QN, so
the data inverts at each flop. The chain description delivered with the netlist
gives the chain, position, clock and edge of every flop. The chains take the
axi_clk flops first, then the jtag_tck flops and then the core_clk flops, and a
lockup latch sits wherever a chain passes to another clock. scan_en forces every
clock gate on except the macros' own, so axi_clk follows core_clk in shift
whatever axi_aclken does, and the macros are not clocked. Capture runs with
test_mode at 1 and scan_en at 0.

The 13 SRAM macros are not on scan. They are tested by March C- BIST, which is
started and read through the TAP (vsdb interface, section JTAG port). A run
takes 391 core_clk cycles, needs test_mode at 1 and overwrites every macro. The
functional connections from the BIST mux into the macros are observed by
neither scan nor BIST.


Power and IR
============

The block's grid uses M1, M2 and M5 to M9, and signals are routed on M2 to M7.
Its supply pins are the M9 straps, 1.6 um wide every 4.40 um. They are joined to
VDD and VSS bumps of 16 um that alternate in a checkerboard on a 50 um pitch,
with a VDD bump at (25, 25) um from the block's south-west corner. This gives
five VDD and four VSS bumps over the block, at x = 25, 75 and 125 um and
y = 25, 75 and 125 um. The chip's bump array must put bumps of the matching
rail at those points over every instance.

The block's static IR drop limit is 3% per rail at 1.25 times full-load power,
which is 2.4% at full load. It is measured from the block's bumps, which the
analysis takes as ideal sources. In a hierarchy the drops of the levels add, so
the chip's IR limit is shared between the levels, and the package and chip grid
up to the bumps must fit in what the chip allows beyond the block's share. The
IR analysis counts 2.5 mW for each 64x64 macro and 1.5 mW for each 32x46 macro,
29.5 mW in all.

The estimate on the placed design, with 15 mW of cell power spread over the
cells by area, gives a worst drop of 1.46% on VDD and 1.83% on VSS at full load.
These figures are estimates, because the cell power is not taken from activity
and the macro views are typical only.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - layout of the block
   * - LEF
     - abstract of the block with its outline, pins and obstructions
   * - Liberty
     - timing model of the block's ports
   * - netlist
     - final Verilog netlist with the scan chains, and the chain description
   * - SPEF
     - extracted parasitics of the block
   * - SDC
     - constraints for each mode (func, shift, bist)

The kit's Liberty views of the SRAM macros are typical only. Every timing figure
that involves a macro, inside the block and in its Liberty model, is therefore
an estimate and carries a 10% derate.
