# vsdb

vsdb is the vector store drain buffer of an out-of-order RISC-V vector core. It takes committed
vector stores from the ROB, reads their registers from the VRF, corrects them with SEC-DED,
rotates and masks them onto 64-byte lines, combines lines in a window of open lines and drains
whole lines to the L1D, one a cycle. It is a flat ASAP7 block at 1.0 GHz with 13 SRAM macros, one
instance beside each vector core. The specification is doc/spec.rst, the ports and registers are
in doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![routed layout](runs/routed.png)

The final database of release 1.2 (commit 0a0d05a, after its hold ECO), 158 x 132 um, drawn from
its GDS by flow/gds_picture.py: the 13 macros in dark blue (ten line macros in two rows against
the north and south edges, three queue macros in the north-west corner), the area of the placed
logic cells in grey, and the power grid by its M5 straps as thin red lines (the M8 and M9 straps
above them cover 92% of the die and would hide the cells). runs/placed.png shows the placement
coloured by unit.

## Targets

The figures below come from release 1.2: the flow and the hold ECO from an empty build folder,
then the whole signoff run (SIGNOFF PASS), the own checks and the hand-off views on the final
database (runs/release-1.2.rst). A run named in the last column as signoff is that whole signoff
run; final-NAME is the own check of that name.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS, routed | no negative slack | func +25.5 ps, bist +25.5 ps, shift +4,716.7 ps; TT and FF met | release-1.2, signoff slack |
| hold, every mode and corner | no negative slack | met: func +5.9 ps at FF, +12.5 ps at SS; shift +5.6 ps and bist +5.6 ps at FF | release-1.2, signoff slack |
| slew | 0.32 ns | no pin over, worst 0.2945 ns at SS | release-1.2, signoff electrical |
| clock-pin slew at TT | 60 ps | 46.5 ps | release-1.2, signoff clocks |
| routing, DRC, LVS | clean | 0 routing violations, 0 opens, 0 shorts; no deck rule beyond a stock block's; LVS passes | release-1.2, signoff routing, drc, lvs |
| equivalence, gate-level bench, crossings | pass | pass | release-1.2, signoff |
| aligned LMUL-8 store | 8 cycles | 8.00 | release-1.2, signoff bench |
| unaligned LMUL-8 store | 9 cycles | 9.00 | release-1.2, signoff bench |
| commit to first drained line | 13 cycles | 12 (12 + r + d with r leading registers masked off, doc/spec.rst, Latency) | release-1.2, signoff bench |
| cells | about 48,000 | 52,582 synthesized, 60,488 standard cells placed and routed | release-1.2, final-counts |
| outline | 1.2:1 at 53% | die 158.112 x 132.300 um, fixed; 56.0% placed | release-1.2, flow/check_placed.py in CI |
| scan chains | at most 16, within 10% | 16 chains of 826 to 827 flops, shifted through the final netlist | release-1.2, final-scan-shift |
| capture observation of the macro inputs | every input observed | 1,594 of 1,594 pins that are not tied, capture simulation passes on the final netlist | release-1.2, final-capture |
| control outputs after reset, BIST through the TAP | never unknown | none unknown, BIST done without fail (Icarus, on the RTL) | release-1.2, check-four-state |
| port flops low from the first reset edge after power-up | every start checked | 7 deposited starts pass (Verilator, on the RTL) | release-1.2, check-power-up |
| flops behind a clock gate | at least 92% | 98.90% (13,080 of 13,225) | release-1.2, final-counts |
| SLVT cells | at most 35% | 0.76% (459 of 60,488) | release-1.2, final-counts |
| clock skew and insertion, core_clk | 100 ps, macros by the register mean | 82.9 ps at SS; latest macro clock pin 8.2 ps before the register mean (u_data1 read clock); AXI registers 20.3 ps before the mean | release-1.2, final-clock-skew |
| idle power | at most 15% of full load | 2.556 mW, 6.5% (estimate) | release-1.2, final-power |
| partial-load power | at most 40% of full load | 11.581 mW, 29.5% (estimate) | as above |
| full-load power | reference | 39.308 mW of standard cells, 51.9 mW of macros at their Liberty power (estimate) | as above |
| SRAM enables | none in idle, line macros only when written or read | no violation in any bench run | release-1.2, final-sram-enables |
| static IR drop at full load | 2.4% a rail | VDD 1.68%, VSS 2.27% at 118.3 mW (estimate) | release-1.2, signoff ir |
| BIST through the TAP | passes on the final netlist | passes on the final netlist (0002), fails as it must with a stuck read bit (0102) | release-1.2, final-bist |
| coverage | 90% of lines and branches | 100% and 99.47% | release-1.2, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | release-1.2, signoff mutants |

Macro timing and power rest on the kit's typical-only SRAM views (timing with a 10% derate), so
every path through a macro, the macro power and the IR figures are estimates.

## Status

The design is signed off. In release 1.2 the whole signoff run on the final database ended with
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable, the last because the run wrote runs/signoff.csv), and `signoff run --release` on
the same database also gave SIGNOFF PASS (29 checks passed, the record check among them, with no
open item). Every own check passed: the four-state and power-up simulations,
which run on the RTL, and scan shift, counts, clock skew, power, SRAM enables, capture, BIST
through the TAP and the observation loads on the final database. The hand-off views were built
and read back (HANDOFF PASS). signoff/pending lists no open item.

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
- The tree builder's double-spacing rule comes off the root nets below the register-group gates
  only before detailed routing, so the tree stage and global route still time those roots with
  the rule. Without it a root couples more to its neighbours, which shows only in the extracted
  block, and the ECO's skew round splits a root that then runs late (drain FIFO entry 0 in
  runs/route-07.rst). In release 1.2 the core_clk register skew was 82.9 ps at SS before the
  round, so it split nothing, and the limit is 100 ps.
- The ECO's routing round counts no corner spacing against held wires, so its line ends are
  patched in the block afterwards (runs/eco-03.rst; in release 1.2, 1 line end after the slew
  round and 4 line ends of 4 nets after the hold rounds). A marker of another kind between new
  and held wires would only be seen by signoff.
- The clock-pin slew round of the ECO splits a leaf net whose far loads exceed 55 ps at TT. In
  release 1.2 it moved one flop, u_trst_sync.first_stage, which the placer puts beside the
  jtag_trst_n pin, 66 um from the rest of its leaf (runs/release-1.2.rst). The tree stage itself
  does not see the limit at TT.
- The bench reaches a power-up state with drn_valid high behind a closed gate only from one chosen
  Verilator seed of the idle run (13 of 20,000 seeds give such a start), and a Verilator or RTL
  change can move that seed off the state without failing the run. The vrf_req_valid state is
  out of reach of random starts. checks/power_up.py covers both ports from deposited starts, on
  the RTL only and from seven starts, not from every power-up state.
- In a shift-mode session OpenSTA passes no clock edge through a clock gate whose test enable is
  held at 1, so the flow's own shift timing gives axi_clk no latency; only signoff times the AXI
  branch in shift.

The design is flat, so no flat-timing script across levels is needed.

## Release

Release 1.2 is commit 0a0d05a. It carries the RTL repairs of the port flops' gate enables at
power-up and of the second next-page beat, and the ECO's clock-pin slew round. The flow ran from
an empty build folder on a checkout of commit 834a8ae to the routed database in 1 h 19 min,
detailed routing in 47 min on 15 threads, on a machine about twice as fast as release 1.1's.
The ECO then ran three times, and the later commits change no input of the earlier stages: the
first try stopped in the line-end patch on an escaped net name (fixed in e12a2c5), and the
signoff run on the second missed the clock-pin slew limit at TT on one pin, which the slew round
of 0a0d05a repairs. The ECO takes 12 min. On the third ECO's database `signoff run
signoff/vsdb.toml -j 8 --record`, `make -k final-checks` and `make handoff` ran side by side
for 32 min, and `signoff run --release` followed in 35 min with SIGNOFF PASS
(runs/release-1.2.rst). The release was run on
a clone of the repository with HOME set, not from a fresh clone with an empty HOME.

Release 1.1 is commit 48dd918. `make signoff` on a checkout of it with no local change and an
empty build folder ran the flow and the ECO in 3 h 30 min, and its signoff run, own checks and
hand-off views then ran side by side for 1 h 9 min, on a machine about half as fast as release
1.0's. Detailed routing took 1 h 39 min on 15 threads there (43 min on the earlier machine,
runs/route-07.rst). The signoff run gave SIGNOFF PASS, and `signoff run signoff/vsdb.toml
--release` on the same final database also gave SIGNOFF PASS, with no open item
(runs/release-1.1.rst). `make handoff` rebuilds every hand-off view from the final database.

Release 1.0 is commit 9d945e0, whose `make signoff` from a clean clone took 4 h 27 min and ended
with SIGNOFF PASS (runs/release-1.0.rst). Detailed routing took 2 h 25 min on 14 threads there.

## Running

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | signoff's lock, design, bench, coverage and mutants, the flow through placement, flow/check_placed.py, the project's own checks in checks/ (four-state, power-up, scan shift, counts, capture) and signoff's early run on the placed database |
| `make bench` | signoff's lock, design and bench |
| `make place`, `make timing`, `make ir` | the flow through placement, placed timing at SS, the IR estimate |
| `make cts`, `make grt`, `make route_a`, `make route`, `make finish` | the clock tree, global route with the ECO's repair rounds, detailed routing (the router's whole schedule, then fill; a route_a that ends with markers is repaired net by net in a session of its own), and the final report, extraction and GDS |
| `make stage_timing STAGE=5_1_grt CORNER=FF` | timing of a stage's database at one corner, in a session of its own |
| `make eco_repair`, `make eco_route`, `make eco` | the hold ECO on the routed database: the skew round, which splits a late gated-tree root, and the slew round, which moves clock pins over 55 ps at TT to a second buffer, with a routing round for their new nets, then the FF and SS repair rounds, one corner a session (the `grt` stage runs the same rounds on global-route parasitics before detailed routing); the routing round, which routes the changed nets in a scratch block with every other net held, with the held nets that touch a changed cell or that its markers name, and then extends the new line ends that the router's checker finds at a corner spacing to a held wire (VSDB_ECO_ROUTE_FULL=1 routes the whole block again); fill, final report and GDS. Its database is the final one |
| `make signoff` | the flow to GDS and the ECO, the whole signoff run, every own check and the hand-off views on the final database (4 h 27 min in release 1.0 alone on the earlier machine; 3 h 30 min to the ECO's database in release 1.1 on a machine half as fast, 1 h 31 min in release 1.2 on one twice as fast as that; detailed routing holds up to 22 GB) |
| `signoff run signoff/vsdb.toml -D final=base` | the whole signoff run on the routed database before the ECO |
| `make -k final-checks VSDB_FINAL=$PWD/build/flow/results/asap7/vsdb/base VSDB_FINAL_STAGE=` | the own checks on that database, without running the ECO |
| `make final-checks` | the four-state and power-up simulations, which run on the RTL, and the own checks on the final database: scan shift, gating and SLVT shares, clock skew, power with its split, SRAM enables, capture, BIST through the TAP |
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
