# vsdb

vsdb is the vector store drain buffer of an out-of-order RISC-V vector core. It takes committed
vector stores from the ROB, reads their registers from the VRF, corrects them with SEC-DED,
rotates and masks them onto 64-byte lines, combines lines in a window of open lines and drains
whole lines to the L1D, one a cycle. It is a flat ASAP7 block at 1.0 GHz with 13 SRAM macros, one
instance beside each vector core. The specification is doc/spec.rst, the ports and registers are
in doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![routed layout](runs/routed.png)

The routed block of run route-01, 158 x 132 um: the 13 macros in dark blue (ten line macros in two
rows against the north and south edges, three queue macros in the north-west corner), the cell
rows in grey (M1) and the M9 supply straps as red lines. The grid of run route-02 is denser
(doc/spec.rst, Power grid). runs/placed.png shows the placement of route-02 coloured by unit.

## Targets

Run route-02 is the flow of commit ec9e2ff on the RTL of commit e614b5c. Its detailed routing had
not finished when this table was written, so the routed figures are still those of run route-01
(commit 6230490, the RTL before the capture observation, the BIST start reset and the ICGx5 macro
gates), and the table says which run each figure comes from.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, func and bist at SS, routed | no negative slack | +1.6 ps; shift +4.95 ns | route-01, signoff slack |
| setup at SS, global route | no negative slack | -3.8 ps (4 endpoints, macro read addresses) | route-02, one corner a session |
| hold, every mode, SS and FF, routed | no negative slack | func and bist -59.6 ps at SS (22 endpoints), -27.6 ps at FF (34); shift -357.8 ps at SS (23) | route-01, signoff slack |
| hold, global route | no negative slack | func +25.5 ps at SS, +9.3 ps at FF; bist +9.3 ps at FF; the shift exception of route-02 removes route-01's -357.8 ps path in signoff's timing of route-01 | route-02, one corner a session |
| slew | 0.32 ns, clock pins 60 ps at TT | 53 pins over at SS, worst 0.436 ns at an ICGx1 macro gate (now ICGx5); 10 clock pins at 68.4 ps | route-01, signoff electrical and clocks |
| routing, DRC, LVS, antenna | clean | 0 router markers, DRC and LVS pass; route-02's router at 3 markers after seven passes (route-01: 42) | route-01; route-02 in progress |
| equivalence, gate-level bench, crossings | pass | pass (final netlist against the synthesized netlist and the RTL) | route-01 |
| aligned LMUL-8 store | 8 cycles | 8.00 | bench, commit a9e4f3d |
| unaligned LMUL-8 store | 9 cycles | 9.00 | bench, commit a9e4f3d |
| commit to first drained line | 13 cycles | 12 (12 + r + d with r leading registers masked off, doc/spec.rst, Latency) | bench, commit a9e4f3d |
| cells | about 48,000 | 52,577 synthesized, 61,052 standard cells after global route | route-02 |
| outline | 1.2:1 at 53% | die 158.112 x 132.300 um, fixed; 54.5% at floorplan, 56.0% placed | route-02 |
| scan chains | at most 16, within 10% | 16 chains of 826 to 827 flops, shifted through the placed netlist | route-02 placed, CI at commit fc92644 |
| capture observation of the macro inputs | every input observed | 1,594 of 1,594 pins that are not tied, capture simulation passes; a stuck data input fails it | route-02 placed, check-capture |
| control outputs after reset, BIST through the TAP | never unknown | none unknown over 2,188 cycles, BIST done without fail (Icarus) | CI at commit fc92644, check-four-state |
| flops behind a clock gate | at least 92% | 98.90% (13,080 of 13,225) | route-02 placed |
| SLVT cells | at most 35% | 0 of 54,516 placed; 0.77% routed in route-01 | route-02 placed, route-01 |
| clock skew and insertion, core_clk | 100 ps, macros by the register mean | 79.5 ps at SS, macros 5.0 ps before the mean, AXI registers 10 ps before it (placement estimate) | route-02 clock tree, check-clock-skew |
| idle power | at most 15% of full load | 2.649 mW, 7.0% | route-01 netlist and SPEF, random masks, check-power-split |
| partial-load power | at most 40% of full load | 11.326 mW, 29.7% | as above |
| full-load power | reference | 38.111 mW of standard cells, 51.9 mW of macros at their Liberty power (estimate) | as above |
| SRAM enables | none in idle, line macros only when written or read | no violation in 12 runs of the final netlist | route-01, final-checks |
| static IR drop at full load | 2.4% a rail | VDD 1.54%, VSS 2.17% at placement with signoff's sources and 114.3 mW (estimate); routed route-01: VSS 2.90%, VDD 2.57% | route-02 make ir; route-01 signoff ir |
| BIST through the TAP | passes on the final netlist | passes on the synthesized netlist of e614b5c (0002), fails as it must with a stuck read bit (0102); passes on route-01's final netlist (signoff gatesim) | check-bist; route-01 |
| coverage | 90% of lines and branches | 100% and 99.47% | commit b03ab5e |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | commit b03ab5e |

Macro timing and power rest on the kit's typical-only SRAM views (timing with a 10% derate), so
every path through a macro, the macro power and the IR figures are estimates.

## Status

The design is not signed off. The closure run route-02 (runs/route-02.rst) carries the RTL change
that followed the freeze and every physical fix found from route-01: the frozen outline, the
resized power grid, the clock tree balanced one corner at a time, the shift exceptions, the
observation taps kept on the macro pins, and the router's layer adjustments and padded clock
cells. It reached detailed routing with no overflow, hold met and setup 3.8 ps short at global
route; detailed routing stood at 3 markers in its eighth pass after 3 h 26 min (route-01 had 42 at
that point) when this state was landed, so the ECO, extraction, GDS,
the whole signoff run and the own checks on its final database have not run. Every open item
stands in signoff/pending with its figure.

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
- Detailed routing took 4 h 27 min in route-01. In route-02 the markers fall faster (169 against
  497 after four passes, 3 against 42 after seven), but the first three passes take as long as
  before on 12 threads, so the stage is still over three hours.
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
