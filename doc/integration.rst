=======================
vsdb integration notes
=======================

vsdb is a flat hard block in ASAP7 that sits beside each vector core, 64 on the
server die. It takes committed stores from the ROB and register data from the
VRF on its west edge, returns register ids to rename on the same edge, sends
lines to the L1D on its east edge and passes the load unit's return bus from its
south edge to its north edge. Its control registers are on an AXI4-Lite port on
the south edge, and its JTAG and scan ports are on the north edge. The die is
158.112 x 132.300 um, wide east-west, around a core of 155.952 x 130.140 um,
and it is fixed at the RTL freeze.

Figures below name the run that produced them. Pin spans, latencies, power, IR
drop, the chains and the model table are from release 1.2 (commit 0a0d05a),
whose flow rebuilt the block from an empty build folder, whose signoff run
ended with SIGNOFF PASS on the final database after the hold ECO, and whose
``make handoff`` built and read back every view into build/handoff
(runs/release-1.2.rst).


Outline and pins
================

Every signal pin lies on the die edge, with x measured from the west die edge
and y from the south die edge. The abstract LEF gives the exact position of each
pin. The spans below are those of release 1.2:

=====  ========  =====  ======  ==============================================
edge   length    pins   layers  interfaces and span
=====  ========  =====  ======  ==============================================
west   132.3 um  798    M4, M6  VRF read (y = 28.9 to 93.8 um), core_clk and
                                core_rst_n (y = 92.1 to 92.9 um), commit
                                (y = 78.9 to 114.2 um), freelist (y = 91.8 to
                                113.2 um)
east   132.3 um  692    M4, M6  drain (y = 1.0 to 106.7 um)
south  158.1 um  710    M5, M7  AXI4-Lite and axi_aclken (x = 0.8 to 59.2 um),
                                return bus in (x = 61.6 to 99.9 um)
north  158.1 um  640    M5, M7  return bus out (x = 61.7 to 99.6 um), JTAG,
                                scan_in, scan_out, scan_en and test_mode
                                (x = 139.3 to 156.4 um)
=====  ========  =====  ======  ==============================================

The return-bus pins are held within the x span of the macro rows, 61.6 to
139.4 um, on both edges, and the load unit's bus must arrive and continue there.
Signals inside the block use M1 to M7, and M8 and M9 carry power only, so the
chip must not route over the block on any layer.


Supply and bumps
================

The block's grid runs from the rails on M1 and M2 through straps on M5 to M9
(vsdb specification, section Power grid). The M9 straps are 0.48 um wide on a
1.04 um pitch per rail and cover 92% of the die. VDD and VSS bumps
of 16 um alternate in a checkerboard on a 50 um pitch, with a VDD bump at
(25, 25) um, and each bump lands on the M9 straps of its rail under it. The chip's
bump array must put a bump of the matching rail at each of these points over
every instance:

====  ===========================================
rail  bump centres (x, y) in um
====  ===========================================
VDD   (25, 25), (125, 25), (75, 75), (25, 125), (125, 125)
VSS   (75, 25), (25, 75), (125, 75), (75, 125)
====  ===========================================

The bumps at y = 125 um reach 0.7 um beyond the north die edge. The supply pins
of the abstract are the M9 strap segments under these bumps, and the rest of the
M9 straps and all of M8 are obstructions. The block's IR drop is analysed with the
bumps as ideal sources.


Power
=====

Power is computed at TT from the testbench's activity on the final netlist with
the extracted parasitics. The loads are defined in the vsdb specification,
section Power. Standard-cell power of release 1.2's final database
(checks/power.py --split, runs/power.rst; estimates, since the macro views
are typical only):

=======  ===========  ================  ========
load     cells        share of full     limit
=======  ===========  ================  ========
full     39.307 mW    100%              reference
partial  11.581 mW    29.5%             40%
idle     2.556 mW     6.5%              15%
=======  ===========  ================  ========

The macros add 51.9 mW at full load at their Liberty power (estimate,
release 1.2), from the kit's typical-only views; at the stated SRAM power they
add 29.5 mW at every load. jtag_tck is stopped in the idle load.


IR drop
=======

The block's static IR drop limit is 3% per rail at 1.25 times full-load power,
which is 2.4% at full load. It is measured from the block's bumps. In a
hierarchy the drops of the levels add, so the chip's IR limit is shared between
the levels, and the package and chip grid up to the bumps must fit in what the
chip allows beyond the block's share.

Sign-off of release 1.2's final database computed the drop at 118.3 mW, its
power figure at TT from the bench's activity. Of that, 80.1 mW is in the
macros, which is their Liberty power with the 2.5 mW per 64x64 and 1.5 mW per
32x46 of the IR budget added to each:

====  ==========  ================  =====
rail  worst drop  share of 0.70 V   limit
====  ==========  ================  =====
VSS   15.9 mV     2.27% (estimate)  2.4%
VDD   11.8 mV     1.68% (estimate)  2.4%
====  ==========  ================  =====

Both rails meet the limit in release 1.2 (route-01, with the earlier grid:
VSS 2.90%, VDD 2.57%). The figures are estimates, because the macro views are
typical only.


Clocks
======

==========  ======  ===========================================================
clock       period  source
==========  ======  ===========================================================
core_clk    1.0 ns  port core_clk, the core clock
axi_clk     2.0 ns  generated inside the block at the output of the AXI clock
                    gate (u_axi_gate.u_icg/GCLK), from core_clk and axi_aclken
jtag_tck    20 ns   port jtag_tck, asynchronous to core_clk
==========  ======  ===========================================================

The SoC's 500 MHz AXI clock is divided from core_clk and synchronous to it. The
block does not receive that clock. It receives its phase as axi_aclken, a
core_clk input that must be high in the core cycle immediately before each
rising edge of the SoC's AXI clock and low in the other cycles. The AXI clock
gate latches the enable while core_clk is low and passes the next rising edge,
so every rising edge of axi_clk coincides with a rising edge of the SoC's AXI
clock::

  core_clk edge   0       1       2       3       4       5       6
  core_clk        /---\___/---\___/---\___/---\___/---\___/---\___/
  SoC AXI clock   /-------\_______/-------\_______/-------\_______/
  axi_aclken      --\_______/-------\_______/-------\_______/------
  axi_clk         /---\___________/---\___________/---\___________/

axi_aclken changes up to 400 ps after a core_clk edge. A phase the other way
round (high while the AXI clock is high) would put axi_clk half an AXI period
late. In the constraints axi_clk is a generated clock with port core_clk as its
source and edges 1, 2 and 5 of core_clk, and paths between it and core_clk are
timed as synchronous paths.

jtag_tck is asynchronous to both, and the block crosses it only through its own
two-stage synchronizers. In func and bist the crossings between jtag_tck and
core_clk are bounded at 1,000 ps without clock latency and have no hold check.
jtag_tck may be stopped in functional operation.

The port budgets count from the mean arrival of the clock at the block's
registers, and the chip's clock tree must be balanced to it. The hand-off
constraints carry that arrival as the latency from the clock port to the
register nearest the mean, early and late, measured on release 1.2 in func:

==========  ==================  ==================  ==================
clock       SS                  TT                  FF
==========  ==================  ==================  ==================
core_clk    367.6 to 426.9 ps   273.9 to 316.7 ps   220.7 to 254.1 ps
axi_clk     356.8 to 407.2 ps   267.2 to 304.1 ps   216.8 to 246.1 ps
jtag_tck    133.4 to 151.7 ps   101.9 to 116.0 ps   82.4 to 94.0 ps
==========  ==================  ==================  ==================

axi_clk is counted from port core_clk through the AXI gate.


Resets
======

Each reset acts on its own domain alone. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 32 28

   * - reset
     - timing
     - clears
     - continues
   * - core_rst_n
     - synchronous to core_clk, 400 ps input delay, low for at least three
       cycles
     - queue, sequencer, pipeline, window, slot map, drain FIFO, output
       register and skid, return-bus valids, ECC counters, first-error capture
       and pending interrupt. A running BIST stops. cmt_ready, cmt_empty,
       vrf_req_valid, fl_valid, drn_valid and lrb_out_valid are low.
     - AXI registers and TAP. A BIST start request in flight may be lost.
   * - axi_rst_n
     - synchronous to axi_clk, 800 ps input delay
     - CTRL (CLOSE_IDLE returns to 4) and IRQ_ENABLE. The AXI ready and valid
       outputs and axi_irq are low.
     - all core traffic. The ECC counters, first-error capture and pending
       interrupt keep their values.
   * - jtag_trst_n
     - asynchronous, passes a two-flop synchronizer on jtag_tck, low for at
       least four rising edges of jtag_tck
     - TAP to Test-Logic-Reset with IDCODE in the instruction register
     - a running BIST and all core traffic

The flops that drive cmt_ready, cmt_empty, vrf_req_valid, fl_valid, drn_valid
and lrb_out_valid take core_rst_n directly, so the ports behave as if the whole
core domain were reset at the first edge at which core_rst_n is sampled low.
The rest of the domain is reset one edge later through a register. A core reset
drops every store and line held in the block. They are neither drained nor
returned to rename, so the register ids of those stores must be recovered by
the core's own reset. jtag_trst_n acts only while jtag_tck runs, and the TAP
ignores jtag_tms at the first two or three rising edges of jtag_tck after
jtag_trst_n rises.


Ports
=====

The budget is the external delay that the SoC side takes, as input delay for an
input and output delay for an output, against the clock named. The block's own
sign-off drives every input with BUFx4_ASAP7_75t_L and loads every output with
10 fF.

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

The return bus passes through exactly two flop stages. lrb_out_valid and
lrb_out_data in cycle ``t`` are lrb_in_valid and lrb_in_data of cycle
``t - 2``, with no backpressure, and the load pipeline may count on that fixed
latency. A core reset clears the two valids and leaves the data flops, which
have no reset, unchanged.

The neighbours must meet these protocol rules, which the block does not check:

* The VRF answers every read request exactly two cycles later. The block can
  neither stall it nor be stalled by it.
* Rename takes one release a cycle without backpressure.
* The ROB sends a next-page beat right after every store that crosses a 4 KiB
  page, as decided from address, vl and element width, and the block waits for
  it.
* The core completes a fence by waiting for cmt_empty.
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

test_mode is static. Scan capture uses the bist settings with BIST idle.

Scan
----

Every flop is on one of 16 scan chains, chain ``k`` from scan_in[k] to
scan_out[k]. In release 1.2 the chains hold 826 to 827 flops, 13,225 in all,
and take about 8.3 us to load at 100 MHz. The tester must drive core_clk and
jtag_tck in phase in shift, because the chains cross between the clocks
synchronously. The chains take the axi_clk flops first, then the jtag_tck flops
and then the core_clk flops, and a lockup latch (DLLx1) sits wherever a chain
passes to another clock, two in all, both on chain 0. The flops are SDFH and
one SDFL, which shift through QN, so the data inverts at each flop, and a chain
with an odd number of flops gives scan_out the complement of the bit shifted
in. scan_en forces every clock gate on except the macros' own, so axi_clk
follows core_clk in shift whatever axi_aclken does, and the macros are neither
clocked nor written. The chain description gives each chain's ports, length,
lockup latches and inversion, and every flop in shift order with its cell,
clock and edge.

Capture
-------

In a capture cycle (test_mode 1, scan_en 0) each macro wrapper loads its
observation register from the macro inputs after the BIST input mux, so the
wires into the macros are tested by scan. The macros' read data depends on
their contents, which scan does not load, so the drain output register, its
skid and the BIST fail flags are not compared after capture, and a capture
pattern loads u_commit_queue.output_valid with 0 (vsdb specification, section
Capture).

BIST through the TAP
--------------------

The 13 macros are tested by March C- BIST, which overwrites every word. A run
takes 391 core_clk cycles and needs test_mode at 1, core_rst_n high, core_clk
running and no store traffic. The TAP has a 4-bit instruction register, and
Capture-IR loads 0b0101:

============  ======  =====  ================================================
instruction   code    DR     use
============  ======  =====  ================================================
IDCODE        0b0001  32     reads 0x05DB0001
MBIST_CTRL    0b1000  1      Update-DR with the bit at 1 requests a run
MBIST_STATUS  0b1001  16     BIST status, captured at Capture-DR
BYPASS        0b1111  1      also selected by every code not listed
============  ======  =====  ================================================

=============  ===================================================
MBIST_STATUS   content
=============  ===================================================
[0]            running
[1]            done
[14:2]         fail flag of macro ``m`` in bit ``m + 2``
[15]           0
=============  ===================================================

Macros 0 to 2 are the commit queue (32x46), 3 to 10 the line data lanes 0 to 7,
11 the byte enables and 12 the byte parity (64x64). A run is started and read
in this sequence:

#. Reset the TAP once after power-up, with jtag_trst_n or five rising edges of
   jtag_tck with jtag_tms high.
#. Shift MBIST_CTRL into the instruction register.
#. Shift a 1 through the 1-bit data register. The run is requested at
   Update-DR.
#. Shift MBIST_STATUS into the instruction register, and read its 16 bits
   until a capture shows done at 1 and running at 0.
#. Read MBIST_STATUS once more. The fail flags of this capture are the result,
   because the first capture with done at 1 can miss a flag set in the last
   cycles of the run. A pass reads 0x0002.

done and the fail flags stay until the next run or a core reset, and are also
visible in the AXI STATUS register. The SVF file delivered with the views runs
this sequence with a fixed wait in place of the polling.


Views
=====

``make handoff`` builds every view from the final database into build/handoff,
each from a target of its own, and then reads each back with
``make check-handoff`` (checks/handoff.py):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - file
     - target
     - contents
   * - vsdb.gds
     - handoff-gds
     - layout of the block from the flow, with the macros as the kit provides
       them
   * - vsdb.lef
     - handoff-lef
     - abstract with the outline, signal pins on the edges, obstructions on M1
       to M9 and supply pins on M9 under the bumps
   * - vsdb_CORNER.lib, vsdb_CORNER_min.lib
     - handoff-liberty
     - timing models of the ports in func at SS, TT and FF, for late and
       early paths, one corner a session
   * - vsdb.v, vsdb.spef
     - handoff-netlist
     - final netlist with the scan chains, and its extracted parasitics
   * - vsdb_MODE_CORNER.sdc
     - handoff-sdc
     - constraints for func, shift and bist at SS, TT and FF
   * - vsdb_scan_chains.txt
     - handoff-chains
     - scan chain description, traced through the netlist
   * - vsdb_bist.svf
     - handoff-bist
     - BIST through the TAP as SVF

The check fails on a missing or unreadable view. It reads the LEF in OpenROAD
with its pins against the netlist's ports, edges, layers and bumps, each
Liberty file in OpenSTA with its ports and arcs, the netlist and the SPEF in
OpenSTA, every SDC with the netlist and with the Liberty view, and the GDS in
klayout with its top cell and the 13 macro instances.

Constraints
-----------

The constraints are generated from the block's own, one file a mode and
corner, and stand alone. Their port budgets are numbers, to which the latency
of the register nearest the mean clock arrival is added, early for min delays
and late for max delays, as the block's own constraints take it. The inputs get
the transition that BUFx4_ASAP7_75t_L gives at each port and no driver delay,
so an input budget includes the chip's own driver, and the latency is counted
from the clock port. The block's own constraints drive the clock ports through
BUFx4_ASAP7_75t_L as well, which makes their latencies about 10 ps longer at TT.

The constraints read with the netlist or with the Liberty view of the block.
The AXI ports are budgeted on soc_axi_clk, a virtual copy of axi_clk, because a
budget on axi_clk itself would take OpenSTA's clock reconvergence credit for the
tree above the AXI gate, which the SoC's registers do not share (40.6 ps at TT
in run route-01). With the Liberty view, which has no inner pins, the AXI arcs
are related to core_clk, and the paths between soc_axi_clk and core_clk are
multicycle paths of two core cycles, with hold checked at the launch edge. A
chip constrains the paths between its AXI registers and these pins the same
way.
The macros' derates apply to the netlist only.

Timing models
-------------

The Liberty files are extracted timing models of the routed block in func,
each written in an OpenROAD session of its own from the final database with its
SPEF and the hand-off constraints. Every arc is related to port core_clk or
jtag_tck, with the tree's insertion delay in it, and the AXI arcs pass the AXI
gate. Inputs that are not read (axi_wdata[31:4]) and tied outputs (axi_bresp,
axi_rresp and the constant bits of axi_rdata) have no arc, nor have test_mode
and scan_en, which are constant in func.

OpenSTA writes the models without derates, and its clock-to-output tables
differ from the flat arrival by up to about 20 ps at TT where a long wire runs
to the pin, because a table holds no wire resistance. The setup and hold arcs
of each input therefore carry the difference that the block's derates (5%, 10%
on the macros) make to its worst slack on the flat layout, and the chip must
not derate them again. A clock-to-output arc takes the chip's cell derate like
any cell arc. Its table is corrected along the load so that the Liberty view
with a 5% derate gives the flat arrival at 10 fF and at 40 fF: that of the
latest path to the pin in vsdb_CORNER.lib, and that of the earliest in
vsdb_CORNER_min.lib, which is read for early paths (read_liberty -min in
OpenSTA). A chip that reads only vsdb_CORNER.lib times hold at the outputs on
the latest path, up to 28 ps at SS, 20 ps at TT and 15 ps at FF optimistic in
run route-01.

The check times each model against the flat netlist with its SPEF and the same
constraints, port by port, with 10 fF on the outputs, and again with 25 fF,
which tests the tables between the loads they were fitted at. The worst slack
of each interface and the largest difference at any of its ports, in release
1.2:

================  =====  =========  =========  =======  =======
interface         ports  setup, SS  hold, FF   10 fF    25 fF
================  =====  =========  =========  =======  =======
commit in           137      110.4       22.6     0.00
commit out            2      239.4       76.7     0.00     0.18
VRF request out       8      353.2       52.2     0.00     0.25
VRF data in         576      227.0       11.0     0.00
freelist out         73      225.5       31.9     0.00     0.94
drain out           691      238.2       48.5     0.00     1.16
drn_ready in          1       63.1       17.9     0.00
AXI in               38      743.3       -2.8     0.00
AXI out              31     1001.6       48.4     0.00     0.98
axi_aclken in         1      286.4       83.5     0.00
return bus in       601      172.4        7.6     0.00
return bus out      601      219.5       63.0     0.00     0.98
core_rst_n in         1       41.1       20.9     0.00
JTAG in               3    11753.6       23.3     0.00
JTAG out              1     1755.1    10088.8     0.00     0.01
scan in              16      230.8       13.0     0.00
scan out             16      308.9       62.6     0.00     0.77
================  =====  =========  =========  =======  =======

The slacks are in ps and the same in both views at 10 fF. The last two columns
give the largest difference in ps at any port of the interface at SS, TT and
FF. The check's tolerance is 0.5 ps at 10 fF and 5 ps at 25 fF. The negative
hold slack into the AXI registers (-2.8 ps at FF) comes from the hand-off
constraints, which leave out the input driver's delay. The chip's driver and
wire into each AXI input must therefore add at least 2.8 ps at FF to the
minimum budget. The BUFx4_ASAP7_75t_L driver that the block's own constraints
assume does, and with it the block meets hold at every input (sign-off of
release 1.2, +5.9 ps worst at FF in func).

Limits
------

* The kit's SRAM views are typical only. The macro arcs inside the block carry a
  10% derate, so every figure through a macro, in the block and in its
  models, is an estimate.
* The models cover func only. Shift and bist at the chip are timed with the
  netlist.
* The macro cells in the GDS (fakeregfile_64x64 and fakeregfile_32x46) are
  empty, because the kit has no layout for them, so the chip's DRC and LVS
  treat the 13 macros as black boxes.
* In shift, OpenSTA passes no clock edge through a gate whose test enable is
  held at 1, so axi_clk counts from the AXI gate's output there and its
  latency in the shift constraints leaves out the tree above the gate.


Known weaknesses
================

* A masked store whose leading registers are all masked off drains its first
  line one cycle later for each such register, so with two or more it misses
  the 13-cycle latency (vsdb specification, section Latency).
* Two mutants survive in control logic, a power-saving enable of the residual
  register and the reset term of the drain clock gate's enable. No port shows
  them.
* The hold ECO's routing round counts no corner spacing against the wires it
  holds, so the new line ends are patched in the block afterwards (4 line
  ends of 4 nets in release 1.2). A marker of another kind between new and
  held wires would be seen only by sign-off's routing and DRC checks.
* The capture observation flops load in bist as well, where nothing reads
  them, so bist.sdc times setup into them over ten core periods; a chip that
  applies capture at the functional period must time those paths itself.
