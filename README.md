# vsdb

vsdb is the vector store drain buffer of an out-of-order RISC-V vector core. It takes committed
vector stores from the ROB, reads their registers from the VRF, corrects them with SEC-DED,
rotates and masks them onto 64-byte lines, combines lines in a window of open lines and drains
whole lines to the L1D, one a cycle. It is a flat ASAP7 block at 1.0 GHz with 13 SRAM macros, one
instance beside each vector core. The specification is doc/spec.rst, the ports and registers are
in doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![placed layout](runs/placed.png)

The placed block at the RTL freeze (run grt-01's placement), 158 x 132 um, coloured by unit:
commit queue grey, sequencer red-orange, ECC pink, align purple, window green, line store teal,
drain blue, return bus yellow, AXI registers red, other cells light grey, macros dark grey. The
queue macros stand in the north-west corner and the ten line macros in two rows against the north
and south edges.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, placed, ideal clocks | 1.0 ns, within 50 ps | setup +64.8 ps, hold +11.0 ps | grt-01 (placement) |
| setup, SS, after global route | no negative slack | -6.7 ps on 2 port paths, one corner a session | grt-01 |
| hold, SS and FF, after global route | no negative slack | -46.7 ps at SS, -30.6 ps at FF, only on axi_clk | grt-01 |
| setup and hold, every mode, SS and FF, routed | no negative slack | not measured yet (detailed routing running) | |
| aligned LMUL-8 store | 8 cycles | 8.00 | bench-01, throughput |
| unaligned LMUL-8 store | 9 cycles | 9.00 | bench-01, throughput |
| commit to first drained line | 13 cycles | 12 | bench-01, latency |
| cells | about 48,000 | 50,979 synthesized, 56,788 placed instances | grt-01 |
| outline | 1.2:1 at 53% | core 155.952 x 130.140 um (1.198:1), 52.9% at floorplan, 54.5% placed | grt-01 |
| scan chains | at most 16, within 10% | 16 chains of 822 to 823 flops, shifted through in simulation | grt-01, check-scan-shift |
| control outputs after reset | never unknown | none unknown over 400 cycles (Icarus) | check-four-state |
| flops behind a clock gate | at least 92% | 98.90% placed | grt-01, check-counts |
| SLVT cells | at most 35% | 0 of 52,215 placed | grt-01, check-counts |
| clock skew, core_clk and axi_clk | 100 ps (doc/spec.rst) | core_clk 77.8 ps at SS; one macro read clock 16.5 ps after the register mean | cts-03c, check-clock-skew |
| idle power | at most 15% of full load | 7.1% on the clock-tree netlist without extraction (estimate) | check-power, development run |
| partial-load power | at most 40% of full load | 30.7% on the clock-tree netlist without extraction (estimate) | check-power, development run |
| SRAM enables | none in idle, line macros only when written or read | no violation in 12 runs of the placed netlist | check-sram-enables |
| static IR drop at full load | 2.4% a rail | estimate 1.47% VDD, 2.06% VSS with 15 mW of cells; 2.10% and 2.46% with 35 mW | grt-01 placement, make ir |
| BIST through the TAP | passes on the final netlist | passes on the RTL | bench-01, bist |
| coverage | 90% of lines and branches | 100% and 99.5% | bench-01 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | bench, commit 15fe54e |

The IR figures are estimates with cell power spread by area; the development power runs put
full-load cell power near 35 mW rather than the planned 15 mW. Macro timing rests on the kit's
typical-only SRAM views with a 10% derate, so every path through a macro is an estimate.

## Status

The RTL is frozen at commit 6230490 (doc/spec.rst, section RTL freeze); after it an RTL change
needs a reason from a report, a review or a failing test in its commit message. The flow runs
from synthesis through the clock tree and global routing (runs/cts-03.rst); detailed routing of
that database was still running when this was written, so there is no GDS and no whole signoff
run yet. The design is not signed off. Every open item stands in signoff/pending with its figure.

Known weaknesses:

- A masked store whose leading registers are all masked off drains its first line one cycle later
  for each such register, so with two or more it misses the 13-cycle latency (doc/spec.rst,
  Latency).
- No scan flop observes the macro inputs after the BIST input mux, so the functional connections
  into the macros are tested by neither scan nor BIST (doc/design_review.rst, R15).
- Two mutants survive in control logic, a power-saving enable of the residual register and the
  reset term of the drain clock gate's enable; runs/bench-01.rst explains why no port shows them.
- The TAP's BIST start toggle has no reset, so BIST cannot be started in a four-state simulation.
- The AXI registers are clocked about 78 ps after the core registers, so paths from the core into
  them miss hold in a single-corner session; the flow's own sessions load both corners, where the
  AXI clock's latency mixes them, so those paths are left to the hold ECO (flow/eco.tcl), which
  has not run yet.
- The workload run takes half its masks from registers that include an all-zero pattern, so about
  one store in 32 writes no line; full-load power is slightly low and both power ratios slightly
  pessimistic.
- Detailed routing of this block takes over two hours on eight threads; after three iterations
  about 3,000 violations remained, mostly end-of-line keep-out and spacing on M2 to M4.

The design is flat, so no flat-timing script across levels is needed.

## Running

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | signoff's lock, design, bench, coverage and mutants, the flow through placement, flow/check_placed.py, the project's own checks in checks/ and signoff's early run on the placed database |
| `make bench` | signoff's lock, design and bench |
| `make place`, `make timing`, `make ir` | the flow through placement, placed timing at SS, the IR estimate |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global route, detailed route, and fill, extraction and GDS |
| `make stage_timing STAGE=5_1_grt CORNER=FF` | timing of a stage's database at one corner, in a session of its own |
| `make eco` | the hold ECO on the routed database, one corner a session |
| `make signoff` | the flow to GDS, the whole signoff run and every own check on the final database |
| `make final-checks` | the own checks on the final database: four-state, scan shift, gating and SLVT shares, clock skew, power, SRAM enables |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints and chains in build/handoff |
| `make picture` | runs/placed.png from the placed database |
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
