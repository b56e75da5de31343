# vsdb

vsdb is the vector store drain buffer of an out-of-order RISC-V vector core. It takes committed
vector stores from the ROB, reads their registers from the VRF, corrects them with SEC-DED,
rotates and masks them onto 64-byte lines, combines lines in a window of open lines and drains
whole lines to the L1D, one a cycle. It is a flat ASAP7 block at 1.0 GHz with 13 SRAM macros, one
instance beside each vector core. The specification is doc/spec.rst, the ports and registers are
in doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![routed layout](runs/routed.png)

The routed block of run route-02 before its hold ECO, 158 x 132 um, drawn from its GDS by
flow/gds_picture.py: the 13 macros in dark blue (ten line macros in two rows against the north and
south edges, three queue macros in the north-west corner), the area of the placed logic cells in
grey, and the power grid by its M5 straps as thin red lines (the M8 and M9 straps above them
cover 92% of the die and would hide the cells). runs/placed.png shows the placement coloured by
unit.

## Targets

Run route-02 is the flow of commit ec9e2ff on the RTL of commit e614b5c, routed to 0 markers; the
figures below come from `signoff run signoff/vsdb.toml -D final=base --record` on its routed
database before the hold ECO (runs/route-02.rst), since the ECO (run eco-01, flow of commit
3eb2e30) left no final database, and from the own checks on the same database, unless another
run is named. The ECO's own figures, estimates before its routing, are in runs/eco-01.rst; runs
route-03 (flow of commit e38440d, runs/route-03.rst) and route-04 (flow of commit 2e434ae,
runs/route-04.rst) stopped in detailed routing, so their global-route estimates stand there and
not here.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS, routed | no negative slack | func -40.7 ps (9 endpoints, u_drain.head_select into line-macro read addresses), bist -40.7 ps (the same endpoints, with setup into the capture observation flops over ten periods; -105.2 ps before), shift +732.1 ps; TT and FF met | route-02 routed, signoff slack (bist from `--only timing` with the bist constraints of commit a38ae4f) |
| hold, every mode and corner | no negative slack | met: +0.011 ps at FF, +18.2 ps at SS (func); shift +6.8 ps at FF | route-02 routed, signoff slack |
| slew | 0.32 ns | 28 pins over at SS, worst 0.691 ns on scan_en's first buffers | route-02 routed, signoff electrical |
| clock-pin slew at TT | 60 ps | 42.6 ps, passes | route-02 routed, signoff clocks |
| routing, DRC, LVS | clean | 0 router markers after 9 passes (3 h 49 min on 12 threads); DRC and LVS pass | route-02 |
| equivalence, gate-level bench, crossings | pass | pass | route-02 routed, signoff |
| aligned LMUL-8 store | 8 cycles | 8.00 | signoff bench, route-02 run |
| unaligned LMUL-8 store | 9 cycles | 9.00 | signoff bench, route-02 run |
| commit to first drained line | 13 cycles | 12 (12 + r + d with r leading registers masked off, doc/spec.rst, Latency) | signoff bench, route-02 run |
| cells | about 48,000 | 52,577 synthesized, 61,052 standard cells placed and routed | route-02 |
| outline | 1.2:1 at 53% | die 158.112 x 132.300 um, fixed; 54.5% at floorplan, 60.3% routed | route-02 |
| scan chains | at most 16, within 10% | 16 chains of 826 to 827 flops, shifted through the routed netlist | route-02 routed, final-scan-shift |
| capture observation of the macro inputs | every input observed | 1,594 of 1,594 pins that are not tied, capture simulation passes on the routed netlist; a stuck data input fails it | route-02 routed, final-capture |
| control outputs after reset, BIST through the TAP | never unknown | none unknown over 2,188 cycles, BIST done without fail (Icarus) | check-four-state, route-02 run |
| flops behind a clock gate | at least 92% | 98.90% (13,080 of 13,225) | route-02 routed |
| SLVT cells | at most 35% | 0.76% (461 of 61,052) | route-02 routed |
| clock skew and insertion, core_clk | 100 ps, macros by the register mean | 99.4 ps at SS; latest macro clock pin 1.1 ps after the register mean (u_data5 write clock), so the own check fails; AXI registers 17.3 ps before the mean | route-02 routed, final-clock-skew |
| idle power | at most 15% of full load | 2.589 mW, 6.5% | route-02 routed, final-power (fails on 19 unloaded buffers; estimate) |
| partial-load power | at most 40% of full load | 11.619 mW, 29.3% | as above |
| full-load power | reference | 39.597 mW of standard cells, 51.9 mW of macros at their Liberty power (estimate) | as above |
| SRAM enables | none in idle, line macros only when written or read | no violation | route-02 routed, final-sram-enables |
| static IR drop at full load | 2.4% a rail | VDD 1.68%, VSS 2.23% at 118.7 mW (estimate) | route-02 routed, signoff ir |
| BIST through the TAP | passes on the final netlist | passes on the routed netlist (0002), fails as it must with a stuck read bit (0102) | route-02 routed, final-bist |
| coverage | 90% of lines and branches | 100% and 99.47% | signoff coverage, route-02 run |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants, route-02 run |

Macro timing and power rest on the kit's typical-only SRAM views (timing with a 10% derate), so
every path through a macro, the macro power and the IR figures are estimates.

## Status

The design is not signed off, and there is no final database. signoff's whole run on route-02's
routed database passes every check but slack and electrical, which stand open in signoff/pending:
setup at SS misses by 40.7 ps in func and in bist (the same nine read-address endpoints; bist's
-105.2 ps into the capture observation flops went with a multicycle path whose proof is
checks/observe_loads.py), and 28 pins miss the slew limit. The own checks on that database pass
except clock skew (u_data5's write clock 1.1 ps after the register mean) and power (19 buffers
that drive nothing). `make handoff` built every hand-off view from it and checks/handoff.py read
them back (HANDOFF PASS, runs/route-02.rst); they are to be rebuilt from the final database.
Release 1.0 has not been made.

Run route-03 (runs/route-03.rst) moved the ECO's repair rounds ahead of detailed routing: the
`grt` stage now runs them on the global-route database. There they removed the 19 unloaded
buffers, repaired 12 slew misses that the flow's own repair had not seen (it holds scan_en and
test_mode at 0, so their nets carry no slew there; route-02's slew misses after routing were
nearly all on those nets), put two delay buffers on each of the read clocks of u_data2 and u_data3,
gave u_data5's read gate ICGx8DC and repaired setup to 20 ps: setup at SS in func +21.1 ps and
hold met, on global-route parasitics (estimates). Its detailed routing took an hour for its first
pass on 14 threads, 11.6 CPU-hours against route-02's 6, so the whole routing would have needed
about six hours and was stopped; route-03 has no routed database. The ECO's routing round
(`make eco_route`) no longer routes the whole block: it routes the changed nets in a scratch
block in which every other net is held as special wiring. That was tried on the kit's small
example block only, where it routed 141 nets to 0 markers in seconds and kept the other wires,
but the kit's KLayout deck found seven corner spacings of 18 to 20 nm between new and held
wires.

Run route-04 (runs/route-04.rst) looked for where the router's time goes. With a time stamp on
each line of its log at `-verbose 2`, most of each worker's time went into setting the worker up
rather than routing, much of it into the grid's shapes: the M8 and M9 straps with their V7 and V8
cuts, and a V1 cut every 36 nm along every rail. The routing stage now takes the grid above M7
off while it routes and puts the same shapes back after, and the rails have one V1 cut every
0.54 um. The first pass then took 44 min 29 s on 14 threads against route-03's 1 h 0 min 48 s,
for the same markers. Routing is now two stages, so that a session can stop between them:
`route_a`, the router's first two passes (2 h 4 min, 3,512 markers), and `route`, which routes
the nets that those markers name again in the router's single-step mode and repairs the rest.
That second stage's first (incremental) step visits every worker and took longer than a whole
pass (54.6 min to 90% against 29.7), so it saves no time against the router's own later passes;
it was stopped there at the end of the session, and route-04 has no routed database either.
Every open item stands in signoff/pending with its figure.

Known weaknesses:

- A masked store whose first enabled byte lies in line 2 or later drains its first line after
  12 + r + d cycles (r leading registers masked off, d one when the first enabled byte crosses the
  line), so it misses the 13-cycle latency (doc/spec.rst, Latency).
- Two mutants survive in control logic, a power-saving enable of the residual register and the
  reset term of the drain clock gate's enable; runs/bench-01.rst explains why no port shows them.
- Capture observes every macro input net, but a repair buffer that a later stage puts between an
  observation tap and its pin is only undone by the next stage's reconnection, and a fault that
  reaches two inputs of one XOR tree can cancel. The macro clock pins and the read-data wires
  into u_drain are observed by neither scan nor BIST.
- The capture observation flops load in bist as well, where nothing reads them; bist.sdc times
  setup into them over ten core periods (capture is clocked one shift period after the last shift
  edge), and checks/observe_loads.py proves on the final netlist that only scan inputs and one
  scan_out port read them.
- Detailed routing takes longer than the two hours asked: 3 h 49 min on 12 threads for route-02,
  and on the machine of runs route-03 and route-04 two hours for the router's first two passes
  alone (route-04, 14 threads), after the grid above M7 was taken off while routing. The
  slowest workers, 5 to 5.5 minutes each against a median of about 7 s, lie in the east half of
  the middle band, where the drain's per-entry clock gates stand together with the roots of
  their gated clocks' trees (44 gates and 37 BUFx12 in 8 x 8 um); the band is 70 to 90% full per
  10 um square (runs/route-03.rst, runs/route-04.rst). The flow from synthesis to a signoff run is
  therefore longer than a working session; routing is split into two stages so that it can stop
  between them, and release 1.0 waits on it.
- In a shift-mode session OpenSTA passes no clock edge through a clock gate whose test enable is
  held at 1, so the flow's own shift timing gives axi_clk no latency; only signoff times the AXI
  branch in shift.

The design is flat, so no flat-timing script across levels is needed.

## Running

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | signoff's lock, design, bench, coverage and mutants, the flow through placement, flow/check_placed.py, the project's own checks in checks/ (four-state, scan shift, counts, capture) and signoff's early run on the placed database |
| `make bench` | signoff's lock, design and bench |
| `make place`, `make timing`, `make ir` | the flow through placement, placed timing at SS, the IR estimate |
| `make cts`, `make grt`, `make route_a`, `make route`, `make finish` | the clock tree, global route with the ECO's repair rounds, detailed routing in two stages (the router's first two passes, then the nets that their markers name, routed again in a session of its own, and fill), and the final report, extraction and GDS |
| `make stage_timing STAGE=5_1_grt CORNER=FF` | timing of a stage's database at one corner, in a session of its own |
| `make eco_repair`, `make eco_route`, `make eco` | the hold ECO on the routed database: the FF and SS repair rounds, one corner a session (the `grt` stage runs the same rounds on global-route parasitics before detailed routing); the routing round, which routes the changed nets in a scratch block with every other net held (VSDB_ECO_ROUTE_FULL=1 routes the whole block again); fill, final report and GDS. Its database is the final one |
| `make signoff` | the flow to GDS and the ECO, the whole signoff run and every own check on the final database |
| `signoff run signoff/vsdb.toml -D final=base` | the whole signoff run on the routed database before the ECO |
| `make -k final-checks VSDB_FINAL=$PWD/build/flow/results/asap7/vsdb/base VSDB_FINAL_STAGE=` | the own checks on that database, without running the ECO |
| `make final-checks` | the own checks on the final database: four-state, scan shift, gating and SLVT shares, clock skew, power with its split, SRAM enables, capture, BIST through the TAP |
| `make check-capture`, `make check-bist` | the capture simulation on the placed database and BIST through the TAP on the synthesized netlist |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone constraints by mode and corner, the chain description and the BIST access sequence in build/handoff, each read back by checks/handoff.py |
| `make picture` | runs/placed.png from the placed database; flow/gds_picture.py draws runs/routed.png from the GDS |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | the rumur ordering models, outside CI |
| `make doc` | builds the documents with docutils |

Stages of the flow rerun when the content of their inputs changes. Build output goes to build/,
which starts empty.

## Tools

The project needs, as installed on the build machine: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off); OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang), the ASAP7 platform; Verilator; Icarus Verilog; Python 3 with docutils for the
documents; and the Debian package rumur for `make model`.

## Layout

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macro and clock-gate models |
| tb/ | the top-level bench |
| model/ | the Python reference model, the case generator and the rumur ordering models |
| checks/ | the project's own checks of what signoff does not measure (checks/README.rst) |
| tests/cases/ | bench inputs and expected results generated by model/gen_cases.py, and the ordering cases |
| constraints/ | SDC for the func, shift and bist modes |
| flow/ | flow settings and hook scripts |
| signoff/ | signoff configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records and the layout picture |
