======
eco-01
======

The hold ECO of route-02 (``make eco``) on its routed database: the FF and SS repair rounds of
flow/eco.tcl with the macro clock steps of flow/eco_clock.tcl, then the routing round of
flow/eco_route.tcl, the final report and the GDS, from the flow of commit 3eb2e30 on the RTL of
commit e614b5c. The run decided how the ECO routes: the router of this OpenROAD cannot route a
few nets of a routed block, so the routing round routes the whole block again. That routing
ended with 0 markers, but the fill step after it failed and nothing had been written, so the run
left no final database and no signoff run on one.

Repair rounds
=============

``make eco_repair`` runs the FF round on route-02's routed database and the SS round on the FF
round's, each in a session of its own with one corner loaded, 8 threads, and each writes its
database (eco_ff.odb, eco_ss.odb). A round takes about two minutes.

FF round (log lines)::

    max wns 234.7 tns 0.0 failing 0
    min wns 0.0 tns 0.0 failing 0
    eco FF: 19 unloaded buffers removed
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco FF: 58 nets to route

The 19 buffers that drove nothing are the two tree-balance delay buffers delaybuf_39 and
delaybuf_40 and 17 repair buffers whose only load was an observation tap. The 20 hold buffers
bring the FF hold slack from 0.0 ps to the round's 5 ps margin.

SS round::

    max wns -38.5 tns -87.2 failing 6
    min wns 18.8 tns 0.0 failing 0
    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 19 nets.
    eco: core_clk register mean 452.6 ps
    eco: u_line_store.u_data2.u_macro/rclk setup -38.0 ps at its inputs, clock 390.6 ps, at most 427.8 ps
    eco: u_line_store.u_data2.u_macro/rclk +eco_clock_delay_215331: clock 420.6 ps, inputs setup -11.8 hold 210.7, outputs setup 392.8
    eco: u_line_store.u_data3.u_macro/rclk setup -38.5 ps at its inputs, clock 392.8 ps, at most 428.7 ps
    eco: u_line_store.u_data3.u_macro/rclk +eco_clock_delay_515334: clock 422.8 ps, inputs setup -12.3 hold 210.3, outputs setup 376.6
    eco: 4 delay buffers on macro clock pins
    eco: u_line_store.u_data0.u_macro/wclk 2.3 ps against the register mean, its gate u_line_store.u_data0.u_write_gate.u_icg now ICGx8DC_ASAP7_75t_L, -13.0 ps
    eco: 2 macro clock gates sized up
    final |       2 |      10 |        2 |      0 |     0 |    +0.0% |   12.473 | ...
    eco SS: 71 nets to route

The read clocks of u_data2 and u_data3 arrived 62 ps before the register mean, and their read
addresses missed setup. Two BUFx12 between each read gate and its clock pin moved the pins to
420.6 and 422.8 ps, within 60% of their room before the mean (a third buffer, to 443.8 and
446.0 ps, was taken out again), and the setup miss from -38.5 to -12.3 ps. The setup repair then
worked to its 10 ps margin and ended at +12.5 ps with 10 cells resized (9 to SLVT) and 2
buffers. u_data0's read clock had come to 1.6 ps before the mean and its write clock, after the
read gate grew, to 2.3 ps after it; both gates became ICGx8DC and moved 16.4 and 13.0 ps before
it. At this point every figure is on the routed database's parasitics, with the changed nets
unrouted.

Routing round
=============

First tries, which failed
-------------------------

The rounds were first meant to route only the nets they changed.

- route-02's trial (runs/route-02.rst): with every net keeping its global-route guides the router
  routed all 62,341 nets again over their own wires and stood at 1,538,116 markers at 60% of its
  first pass.
- This run, with the guides of the routed nets cleared and 117 changed nets to route: 0 markers
  at 10% and 20% of the first pass (1 min 44 s, 5 min 10 s on 12 threads), then 963,780 at 30%
  (9 min 4 s, 30 GB), stopped. The router's first pass rips up the nets in each worker, and a
  routed net without guides has nothing to tell it where it leaves the worker, so the first
  workers broke the wires that crossed their edges.
- The router follows changes through the database's callbacks once it holds a design in memory,
  so a trial read the routed database, cleared the guides but for one unrouted net, started the
  router in single-step mode and ended it (``detailed_route -single_step_dr``, ``drt::step_end``),
  and called ``detailed_route`` again: the second call ran pin access over the whole block again
  and began its first pass over the whole die (10% after 2 min 11 s on 6 threads, 11.8 GB), so it
  was stopped as well.

Routing the whole block
-----------------------

flow/eco_route.tcl therefore takes every signal net's wires off and routes the block from its
guides with the flow's routing settings: route-02's global route for the nets the ECO left alone
and the repair rounds' incremental global route for the rest. Two nets came without guides, the
nets between the read clock pins of u_data2 and u_data3 and their second delay buffer, made by
the buffer that was taken out again; the incremental global route did not take them up even when
one of their pins was taken off and put back, so each gets guides by hand around its pins (4.2 x
0.4 um) on M1 to M5::

    eco route: guides by hand for eco_clock_delay_net_215307, 4.207 x 0.411 um
    eco route: guides by hand for eco_clock_delay_net_515310, 4.233 x 0.411 um
    eco route: wires removed from 62022 nets, every net has guides

The routing, on 12 threads (``make eco``, log lines)::

    [INFO DRT-0199]   Number of violations = 23984.     pass 0, 36 min 10 s
    [INFO DRT-0199]   Number of violations = 3287.      pass 1, 49 min 58 s
    [INFO DRT-0199]   Number of violations = 2659.      pass 2, 43 min 43 s
    [INFO DRT-0199]   Number of violations = 82.        pass 3, 26 min 46 s
    [INFO DRT-0199]   Number of violations = 9.         pass 4, 21 min 19 s
    [INFO DRT-0199]   Number of violations = 6.         pass 5, 57 s
    [INFO DRT-0199]   Number of violations = 6.         pass 6, 1 min 1 s
    [INFO DRT-0199]   Number of violations = 0.         pass 7, 43 min 45 s
    [INFO DRT-0267] cpu time = 35:54:56, elapsed time = 03:43:44, memory = 24249.16 (MB), peak = 28914.24 (MB)
    eco route: 0 router markers

582,020 um of wire and 685,083 vias (route-02: 9 passes, 3 h 49 min, 23,993 markers after the
first). The passes follow route-02's closely, as the guides are route-02's for all but 71 nets.

Fill, which failed
------------------

The script then placed fill with the LVT fill and decap cells alone, as the flow's earlier ECO
script did, and stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

The block holds SLVT cells, and the placer needs fill of each implant. The routed database had not
been written, so 3 h 48 min of routing were lost with the process. Two changes followed:

- flow/eco_route.tcl writes the routed database (eco_routed.odb) as soon as the router ends with
  no marker and no open net, and ``make eco_route`` is a stage of its own.
- flow/eco_fill.tcl (the ``make eco`` stage) places the fill and decap cells of every threshold
  voltage whose library is loaded. On eco_ss.odb it placed 67,909 fill cells of the LVT and SLVT
  sets with no error.

What stands
===========

No final database: ``make eco`` is to run again, from its repair rounds (about 5 min) through the
routing round (about 3 h 45 min) to fill, report and GDS, and signoff and the own checks then run
on its database. The repair rounds' figures above, on route-02's parasitics with the changed nets
unrouted, are the only figures of this ECO: setup at SS +12.5 ps in func before routing, slew
repaired to a 10% margin, hold met at FF with its 5 ps margin. The routing round moves every
net's wire, so these are estimates until the routed database is timed.

A signoff run on route-02's routed database with the new bist constraints
(``signoff run signoff/vsdb.toml -D final=base -j 3 --only timing --out build/signoff-mc``)
gave::

    OPEN  slack        49 of 51 items passed
            fail setup/func/SS: -0.040672 ns (at least 0), u_drain.head_select[29]$_SDFFE_PN0P_/QN to u_line_store.u_data3.u_macro/raddr_in[4]; 9 of 28063 endpoints miss
            fail setup/bist/SS: -0.040672 ns (at least 0), u_drain.head_select[29]$_SDFFE_PN0P_/QN to u_line_store.u_data3.u_macro/raddr_in[4]; 9 of 28189 endpoints miss
    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/bist.sdc:35, constraints/bist.sdc:37
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed

bist now misses only where func does (-105.2 ps before), and checks/observe_loads.py is the proof
that the note asks for (OBSERVE-LOADS PASS on that netlist, 59 flops, 58 scan inputs and one
scan_out port).

Routing time, one trial
=======================

The grid above the routing layers holds 516,936 V7 and 593,616 V8 cuts and the M8 and M9 straps,
which the router loads into its region query. A trial routed route-02's global-route database
with those shapes taken off (59,187 supply shapes on V7, V8, M8 and M9), one pass on 8 threads
(``detailed_route -droute_end_iter 1``), while CI ran beside it for the first 24 minutes::

    experiment: removed 59187 supply shapes on V7 V8 M8 M9
    [INFO DRT-0199]   Number of violations = 23968.
    [INFO DRT-0267] cpu time = 04:33:04, elapsed time = 00:35:25, memory = 19449.73 (MB), peak = 21205.57 (MB)

route-01's first pass took 33 min on 8 threads with the full grid and route-02's 35 min on 12,
with about 24,000 markers each time. Taking the shapes above M7 away saved memory (21 GB peak
against 26 GB) and about a quarter of the CPU time (4.6 against 6.0 CPU-hours), but not the pass's
wall time, and left the markers as they were, so they are not the cause of the long routing. The
markers of the first pass sit on M2 to M4 (route-01's record), where global route uses 55%, 60%
and 51% of the derated tracks; the next trial is to be on the lower layers' load.
