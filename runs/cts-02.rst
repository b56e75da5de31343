======
cts-02
======

The clock-tree stage on the placed database of place-06, in four runs (a to d), each changing one
thing. The stage now builds the tree, trims the builder's delay chains, repairs setup against the
functional constraints and hold with the test controls free. It is not closed: four clock-gate
enable paths miss setup by up to 257 ps, and hold repair overshoots. Figures are from the stage's
own session (placement parasitics, both corners loaded) unless a single-corner session is named.

Settings
========

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - tree buffer
     - BUFx12_ASAP7_75t_L
     - the stock choice was BUFx24 for every level, twice BUFx12's input load on every leaf net,
       which the idle budget carries
   * - clock wire RC (flow/cts_pre.tcl)
     - M5
     - the platform's 51 ohm/um is a lower-layer figure, M5 has 19
   * - axi_clk during the build
     - deleted, defined again when the constraints are read after the tree
     - the builder stops a clock at a generated clock's pin (run a)
   * - delay chains (flow/cts_balance.tcl)
     - trimmed to the registers' mean
     - the builder's latency balancing overshoots (run b)
   * - setup repair
     - test_mode and scan_en at 0
     - both are static in func, and shift runs at 100 MHz
   * - hold repair
     - test controls free, HB hold cells allowed for this step only, AXI registers left out
     - runs c and d

Run a: the AXI branch 207 ps late
=================================

The builder stopped core_clk at the AXI gate's output, where axi_clk is defined, balanced the
gate's clock pin as if it were a register, and built the AXI tree on top of it::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [WARNING CTS-0179] No paths found for pin u_regs.held_address\[0\]$_DFFE_PP_/CLK.
    (56 such lines, every AXI register)

    mean register clock arrival slow core_clk 534.7 ps
    mean register clock arrival slow axi_clk 741.2 ps

Hold repair sat at -520.8 ps and was stopped at 1,345 buffers. With axi_clk deleted for the
build, the AXI registers came 37 ps before the core mean and the warnings went away.

Run b: the balancer overshoots
==============================

The balancer adds chains of up to 14 BUFx12 on the free and singly gated branches to match the
doubly gated ones (block gate, then register-group gate), and overshoots. The return-bus
registers, which have no block gate, sat 48 ps after the mean at SS::

    u_align         2754  490.0  500.7  518.6
    u_drain         5905  508.9  553.2  587.4
    u_return_bus    1202  569.1  582.9  593.1

Input ports count from the mean, so late registers broke hold from 601 lrb_in_data and 576
vrf_rsp_data inputs, and about 3,900 scan hops between branches. With the stock buffers hold
repair gained under 10 ps of TNS a buffer and was stopped at 6,364 buffers.

Runs c and d: trimmed chains and hold cells
===========================================

flow/cts_balance.tcl removes one BUFx12 stage (24 ps at SS) at a time from each chain whose
registers lie above the mean::

    trim delaybuf_83_core_clk: 600 registers 52.1 ps after the mean of 535.2 ps, 2 of 14 buffers removed
    trim delaybuf_4_core_clk: 1456 registers 38.8 ps after the mean of 535.2 ps, 1 of 5 buffers removed

With the HB cells allowed, hold TNS fell from -89.5 to -3.6 ns in about 6,500 buffers and then
stood still while thousands more went onto paths into the AXI registers. With both corners in one
session, axi_clk takes the slow corner's latency up to its gate at the fast corner too (446.7 ps
against 316.1 for core_clk), so those misses do not exist in a single-corner session. Run d left
the AXI registers' hold out of the step; repair still went on to the 20% limit after it had
converged (RSZ-0064), and the extra buffers pushed the worst setup path from -177 to -239 ps.

Result of run d
===============

Single-corner sessions on the clock-tree database, one Liberty at a time:

.. list-table::
   :header-rows: 1

   * - clock
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - core_clk (13,020 registers)
     - 489.9, 523.0, 590.2
     - 285.6, 308.6, 365.0
   * - axi_clk
     - 560.6, 564.8, 636.4
     - 333.3, 336.4, 351.0
   * - jtag_tck
     - 157.7, 160.5, 169.1
     - 93.0, 94.4, 96.8

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - WNS -257 ps, TNS -412 ps, 4 endpoints, all clock-gate enables
   * - setup at FF
     - met (+35 ps)
   * - hold at SS
     - -4.5 ps, 19 endpoints (AXI registers, left out of repair)
   * - hold at FF
     - -26.9 ps, 49 endpoints (mostly u_drain.skid scan hops)
   * - macro input hold
     - +35.7 ps at SS, +5.1 ps at FF
   * - buffers added
     - 11,255 hold, 1,538 clock, 110 delay, 1,032 dummy loads
   * - stage time
     - 16 min 19 s on eight threads

The macros keep their own read and write gates driving their clock pins, one or two leaf levels
above the flops that feed them, so they are clocked 20 to 80 ps before the registers' mean and
their 50 ps input hold is covered. They were not moved to the register tree.

Cause and next step
===================

The four setup misses are clock-gate enables fed from ports: cmt_valid into u_pipe_gate
(-239 ps in the stage's session) and core_rst_n into a register-group gate and u_drain_gate. The
block gates sit near the root and are clocked 330 to 410 ps before the registers' mean, while a
port's input delay counts from that mean, so a port term in a block gate's enable has about
65 ps. No repair can close it. The RTL must register core_rst_n on the free clock before it enters
a gate's enable, and take cmt_valid out of u_pipe_gate's enable, for example by keeping the commit
input register on the free clock. Hold repair needs a cap near where it converges (about 12% of
buffers, untested), and the route stage needs the same split of setup and hold repair, because
the constraints written back by this stage leave test_mode and scan_en free.
