========
place-06
========

The full RTL at the commit "Window of four lines", through synthesis, floorplan, grid, scan,
placement and the IR estimate, with four threads. Synthesis to the IR estimate takes 16 minutes.
A second run from the committed scripts gave the same timing to the picosecond.

Synthesis
=========

::

    50804 9.68E+03 cells
    13164 3.84E+03   DFFHQNx1_ASAP7_75t_L
        1    0.292   DFFLQNx1_ASAP7_75t_L
      144   37.791   ICGx1_ASAP7_75t_L
        3  247.239   fakeregfile_32x46
       10  2293.24   fakeregfile_64x64

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - logic cells (ties and buffers included)
     - 37,482
   * - flops
     - 13,165
   * - clock gates (3 block gates, 26 macro port gates, 115 from Yosys)
     - 144
   * - macros
     - 13
   * - placed instances (with taps, end caps, port and repair buffers)
     - 56,982

Flops behind a clock gate: 13,066 of 13,165 (99.2%). The 99 free ones are the synchronizers, the
TAP, vsdb_mbist and the return-bus valids. One cell of 56,969 is SLVT, every other cell LVT.

Floorplan and scan
==================

::

    cells 8097.2 um2 with scan flops, macros 2647.2 um2
    core 156.006 x 130.140 um, die 158.166 x 132.300 um, utilization 52.9%
    scan swap: 13165 flops
    grid: 5 VDD and 4 VSS bumps, M8 and M9 1.60 um every 4.40 um, M7 0.288 every 5.4,  M6 0.288 every 5.4, M5 0.120 every 5.4
    scan stitch: 16 chains of 822 to 823 flops, 2 lockup latches, 17 synchronizers kept whole

flow/check_placed.py (50 items, every one passing)::

    PASS outline: die 158.17 x 132.30 um (1.196:1), core 1.199:1, setting 1.200:1, target 1.2:1 within 0.01
    PASS utilization: 54.4% placed (allowed 52 to 60%), setting 53%
    PASS pin sides: 2840 pin shapes, 0 on the wrong side
    PASS return bus span: 1202 lrb pins, 0 outside x 61.6 to 139.4 um
    PASS chain count: 16 chains (at most 16), 0 broken or not ending on a scan_out port
    PASS chain balance: 822 to 823 flops, spread 0.1% (at most 10%)
    PASS full scan: 13165 of 13165 scan flops on a chain, 0 flops without scan

An earlier run failed the return-bus check because pins snapped to tracks 4 nm west of the macro
rows; the pin script now starts the span 0.1 um inside. A deliberately damaged copy of a placed
database (one macro mirrored, cmt_valid on the east edge, a chain cut) failed with 7 items.

The supply check added afterwards failed on this database::

    FAIL supply pins: 9630 supply pins off a supply net, first place8623/VDD

The repair and port buffers added during placement had no supply connection. global_connect now
follows detailed placement (flow/place_post.tcl).

Timing
======

``make timing`` (SS, ideal clocks, committed func.sdc)::

    setup_wns_ps 35.4
    setup_tns_ps 0.0
    hold_wns_ps 11.1

    35.4  core_clk  u_commit_queue.g_macro[1].u_sram.u_macro/rdata_out[10] -> u_sequencer.store_remaining[2]
    35.7  core_clk  u_commit_queue.g_macro[1].u_sram.u_macro/rdata_out[10] -> u_sequencer.store_active
    40.2  core_clk  u_commit_queue.g_macro[1].u_sram.u_macro/rdata_out[10] -> u_sequencer.stage_last[0]
   118.6  core_clk  u_align.cb_line_addr[47] -> u_window.window_empty

The worst path is the queue macro's read data (240 ps clock to output with the 10% derate on a
typical-only view, so an estimate) through 26 gate levels of head decode into the sequencer. The
window path, worst at eight lines, now has 119 ps. The flow's own report at this stage reads
-132.7 ps, because the flow frees test_mode and scan_en after the scan swap so that shift paths
get hold repair, and it then times scan paths at the functional clock.

Early sign-off
==============

``signoff run signoff/vsdb.toml --early`` on the placed database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 97 s
    PASS  constrained  26 of 26 items passed, 101 s
    PASS  sdc          30 of 30 items passed, 104 s
    figures: timed_endpoints=85576 exceptions=14 excepted_endpoints=68 max_delays_ns=1
    SIGNOFF PARTIAL vsdb (not signed off): 5 passed

The first early run failed on the macros' timing-check derate, which shortened their hold
checks::

    fail derate/func: fakeregfile_32x46 -early -cell_check, fakeregfile_64x64 -early -cell_check: the derate helps, by 10%

The check derate is now 1.10 on both sides.

IR estimate
===========

::

    cells 15.00 mW by area, macros 29.50 mW, total 44.50 mW
    VDD worst drop 10.20 mV, 1.46% of 0.70 V
    VSS worst drop 12.80 mV, 1.83% of 0.70 V

An estimate against the limit of 2.4%: cell power is the planned figure spread by area.
