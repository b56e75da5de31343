# vsdb

vsdb is the vector store drain buffer of an out-of-order RISC-V vector core. It takes committed
vector stores from the ROB, reads their registers from the VRF, corrects them with SEC-DED,
rotates and masks them onto 64-byte lines, combines lines in a window of open lines and drains
whole lines to the L1D, one a cycle. It is a flat ASAP7 block at 1.0 GHz with 13 SRAM macros, one
instance beside each vector core. The specification is doc/spec.rst, the ports and registers are
in doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![placed layout](runs/placed.png)

The placed block (run place-06), 158 x 132 um, coloured by unit: commit queue grey, sequencer
red-orange, ECC pink, align purple, window green, line store teal, drain blue, return bus yellow,
AXI registers red, other cells light grey, macros dark grey. The queue macros stand in the
north-west corner and the ten line macros in two rows against the north and south edges.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, placed, ideal clocks | 1.0 ns, within 50 ps | setup +35.4 ps, hold +11.1 ps | place-06 |
| setup and hold, every mode, SS and FF, routed | no negative slack | not measured yet (no routed database) | |
| aligned LMUL-8 store | 8 cycles | 8.00 | bench-01, throughput |
| unaligned LMUL-8 store | 9 cycles | 9.00 | bench-01, throughput |
| commit to first drained line | 13 cycles | 12 | bench-01, latency |
| cells | about 48,000 | 50,804 synthesized, 56,982 placed instances | place-06 |
| outline | 1.2:1 at 53% | core 156.0 x 130.1 um (1.199:1), 52.9% at floorplan, 54.4% placed | place-06 |
| scan chains | at most 16, within 10% | 16 chains of 822 to 823 flops, shifted through in simulation | place-06, check-scan-shift |
| control outputs after reset | never unknown | none unknown over 400 cycles (Icarus) | check-four-state |
| flops behind a clock gate | at least 92% | 99.25% placed | place-06, check-counts |
| SLVT cells | at most 35% | 1 of 52,409 | place-06, check-counts |
| idle power | at most 15% of full load | not measured yet | |
| partial-load power | at most 40% of full load | not measured yet | |
| SRAM enables | none in idle, line macros only when written or read | not measured yet | |
| static IR drop at full load | 2.4% a rail | estimate 1.46% VDD, 1.83% VSS | place-06 |
| BIST through the TAP | passes on the final netlist | passes on the RTL | bench-01, bist |
| coverage | 90% of lines and branches | 100% and 99.5% | bench-01 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | bench-01 |

The IR figures are estimates: cell power is the planned 15 mW spread by area. Macro timing rests on
the kit's typical-only SRAM views with a 10% derate, so every path through a macro is an estimate.

## Status

The RTL, the bench, the ordering models, the constraints and the flow through placement are in
place. The figures above come from the RTL at commit d64fd2b ("Window of four lines") and the flow
scripts committed in 64268fb, and the bench, coverage and mutant figures from 67ecd4a. The design
is not signed off: no routing or GDS exists yet. The clock-tree stage runs (runs/cts-02.rst) but
misses setup by 257 ps on clock-gate enables fed from ports, which needs an RTL change, and its
hold repair overshoots. Every open item stands in signoff/pending with its figure.

Known weaknesses:

- A masked store whose leading registers are all masked off drains its first line one cycle later
  for each such register, so with two or more it misses the 13-cycle latency (doc/spec.rst,
  Latency).
- No scan flop observes the macro inputs after the BIST input mux, so the functional connections
  into the macros are tested by neither scan nor BIST (doc/design_review.rst, R15).
- Two mutants survive in control logic, a power-saving enable of the residual register and the
  reset term of the drain clock gate's enable; runs/bench-01.rst explains why no port shows them.
- The TAP's BIST start toggle has no reset, so BIST cannot be started in a four-state simulation.

The design is flat, so no flat-timing script across levels is needed.

## Running

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | signoff's lock, design, bench, coverage and mutants, the flow through placement, flow/check_placed.py, the project's own checks in checks/ and signoff's early run on the placed database |
| `make bench` | signoff's lock, design and bench |
| `make place`, `make timing`, `make ir`, `make cts` | the flow through placement, placed timing at SS, the IR estimate, the clock-tree stage |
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
