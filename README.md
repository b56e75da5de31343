# vsdb

vsdb is the vector store drain buffer of an out-of-order RISC-V vector core. It takes committed
vector stores from the ROB, reads their registers from the VRF, corrects them with SEC-DED,
rotates and masks them onto 64-byte lines, combines lines in a window of open lines and drains
whole lines to the L1D, one a cycle. It is a flat ASAP7 block at 1.0 GHz with 13 SRAM macros, one
instance beside each vector core. The specification is doc/spec.rst, the ports and registers are
in doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![routed layout](runs/routed.png)

The routed block (run route-01), 158 x 132 um, signal layers M2 to M7: M2 light blue, M3 blue, M4
green, M5 orange, M6 pink, M7 violet. The ten line macros stand in two rows against the north and
south edges and the three queue macros in the north-west corner; the vertical band in the middle
is the return bus crossing on M5 and M7. runs/placed.png shows the placement coloured by unit.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, func and bist at SS, routed | no negative slack | +1.6 ps; shift +4.95 ns | route-01, signoff slack |
| hold, every mode, SS and FF, routed | no negative slack | func and bist -59.6 ps at SS (22 endpoints), -27.6 ps at FF (34); shift -357.8 ps at SS (23) | route-01, signoff slack |
| slew | 0.32 ns, clock pins 60 ps at TT | 53 pins over at SS, worst 0.436 ns at a macro clock gate; 10 clock pins at 68.4 ps | route-01, signoff electrical and clocks |
| routing, DRC, LVS, antenna | clean | 0 router markers, DRC and LVS pass, no antenna rules in the kit | route-01 |
| equivalence, gate-level bench, crossings | pass | pass (final netlist against the synthesized netlist and the RTL) | route-01 |
| aligned LMUL-8 store | 8 cycles | 8.00 | route-01 (bench throughput) |
| unaligned LMUL-8 store | 9 cycles | 9.00 | route-01 (bench throughput) |
| commit to first drained line | 13 cycles | 12 | route-01 (bench latency) |
| cells | about 48,000 | 50,979 synthesized, 57,852 standard cells routed | route-01 |
| outline | 1.2:1 at 53% | core 155.952 x 130.140 um (1.198:1), 52.9% at floorplan | grt-01 |
| scan chains | at most 16, within 10% | 16 chains of 822 to 823 flops, shifted through the final netlist | route-01, final-checks |
| control outputs after reset | never unknown | none unknown over 400 cycles (Icarus) | route-01, final-checks |
| flops behind a clock gate | at least 92% | 98.90% (13,021 of 13,166), final netlist | route-01, final-checks |
| SLVT cells | at most 35% | 0.77% (443 of 57,852), final netlist | route-01, final-checks |
| clock skew and insertion, core_clk | 100 ps, macros by the register mean | 87.7 ps at SS (499.7 to 587.4 ps); one macro read clock 15.5 ps late | route-01, final-checks |
| idle power | at most 15% of full load | 2.649 mW, 7.2% | route-01, check-power |
| partial-load power | at most 40% of full load | 11.326 mW, 30.9% | route-01, check-power |
| full-load power | reference | 36.652 mW of standard cells, 49.4 mW of macros (estimate) | route-01, check-power |
| SRAM enables | none in idle, line macros only when written or read | no violation in 12 runs of the final netlist | route-01, final-checks |
| static IR drop at full load | 2.4% a rail | VSS 2.90%, VDD 2.57% (estimate) | route-01, signoff ir |
| BIST through the TAP | passes on the final netlist | passes (signoff gatesim) | route-01 |
| coverage | 90% of lines and branches | 100% and 99.5% | route-01 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | route-01 |

Runs grt-01 and route-01 are the flow of commit 6230490 (RTL and flow scripts); route-01's signoff
figures come from the whole run with the configuration of commit 1404ac8 and the bench of commit
15fe54e, and its own-check figures from the scripts of commit 089d804. runs/README.rst lists every
run with its commit.

Macro timing and power rest on the kit's typical-only SRAM views (timing with a 10% derate), so
every path through a macro, the macro power and the IR figures are estimates.

## Status

The RTL is frozen at commit 6230490 (doc/spec.rst, section RTL freeze); after it an RTL change
needs a reason from a report, a review or a failing test in its commit message. The flow runs from
synthesis to a routed GDS (runs/route-01.rst), and the whole signoff run on it is recorded in
runs/signoff.csv. The whole run ended in SIGNOFF FAIL only because rows of signoff/pending written before routing no
longer applied; with them removed, hold, slew (data and clock pins) and IR drop stay open, and the
own clock skew check fails. The design is not signed off. Every open item stands in signoff/pending with its figure. The hold ECO
(make eco, flow/eco.tcl) is written but has not run.

Known weaknesses:

- A masked store whose leading registers are all masked off drains its first line one cycle later
  for each such register, so with two or more it misses the 13-cycle latency (doc/spec.rst,
  Latency).
- No scan flop observes the macro inputs after the BIST input mux, so the functional connections
  into the macros are tested by neither scan nor BIST (doc/design_review.rst, R15).
- Two mutants survive in control logic, a power-saving enable of the residual register and the
  reset term of the drain clock gate's enable; runs/bench-01.rst explains why no port shows them.
- The TAP's BIST start toggle has no reset, so BIST cannot be started in a four-state simulation.
- The AXI registers are clocked about 74 ps after the core registers, and the flow's sessions,
  which load both corners, leave their hold out, so paths into them miss hold.
- The workload run takes half its masks from registers that include an all-zero pattern, so about
  one store in 32 writes no line; full-load power is slightly low and both power ratios slightly
  pessimistic.
- Detailed routing takes four and a half hours on eight threads (runs/route-01.rst).
- The outline is fixed at the RTL freeze in the documents, but the flow still derives it from the
  netlist, which gives the same figures for the frozen RTL.

The design is flat, so no flat-timing script across levels is needed.

## Running

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | signoff's lock, design, bench, coverage and mutants, the flow through placement, flow/check_placed.py, the project's own checks in checks/ (four-state, scan shift, counts, capture) and signoff's early run on the placed database |
| `make bench` | signoff's lock, design and bench |
| `make place`, `make timing`, `make ir` | the flow through placement, placed timing at SS, the IR estimate |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global route, detailed route, and fill, extraction and GDS |
| `make stage_timing STAGE=5_1_grt CORNER=FF` | timing of a stage's database at one corner, in a session of its own |
| `make eco` | the hold ECO on the routed database, one corner a session; its database is the final one |
| `make signoff` | the flow to GDS and the ECO, the whole signoff run and every own check on the final database |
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
