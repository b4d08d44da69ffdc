# Dammam-CPR

Dammam-CPR is a pilot-aided Kalman carrier-phase recovery slice for a coherent
optical DSP, built in ASAP7 for a core clock of 1.03125 GHz. Each of its four
lanes takes one equalized 16QAM or QPSK symbol a cycle, runs a forward Kalman
filter over pilot-bounded blocks of 40 symbols interleaved six deep, stores
the symbols with their filtered states in a ping-pong pair of SRAMs, and
smooths and derotates them in a backward Rauch-Tung-Striebel pass. Firmware
writes the gain schedules over APB. The slice is one flat level, cpr_slice,
with ten SRAM macros, scan, memory BIST and its power grid.

![Routed cpr_slice, run full5: macros in the middle field, logic either side, tap bus over the field](runs/full5_final_routing.png)

The picture shows run full5 after routing, 249.9 x 156.1 um.

## Targets and Results

The targets of the specification and the measured results are listed below.
Run full5 (runs/full5.rst) is the latest to reach GDS and a whole sign-off
run, from the frozen RTL and the flow of commit d15c226. Its verdict was
SIGNOFF FAIL: 23 checks passed, and routing, IR drop, electrical and record
failed only on their pending rows, under which nothing failed any more.
With those rows removed (commit 5e643c5), the sign-off command on the same
database gave SIGNOFF OPEN: 27 checks passed, and slack and clocks are open,
as listed under Status. Nothing is signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 0.96969 ns, slack >= 0 at sign-off | setup -21.7 ps in func and mbist at SS (12 endpoints, -97.1 ps); +234.6 ps at TT, +282.6 ps at FF; shift +4.67 ns (sign-off, extracted) | full5, e179010 |
| Hold | met | func and shift met at every corner (+1.9 ps at FF); mbist -29.8 ps (SS), -44.7 ps (TT), -52.8 ps (FF, 60 endpoints) at the gain RAM write ports (sign-off) | full5 |
| Port registers | within 30 ps of the mean arrival | clk 19.3 ps (SS), 11.5 ps (FF); pclk 7.7 ps, 6.1 ps (own check, final SPEF); sign-off port skew 22.5 ps | full5 |
| Clock pin slew at TT | at most 60 ps | 72.0 ps on 10 of 9,909 pins, one gated clock of lane 1 (sign-off) | full5 |
| Slew, capacitance | at most 320 ps | 0 pins over, worst 295.8 ps at SS; 0 scan ports without a buffer (sign-off) | full5 |
| Throughput | 4.0 symbols a cycle | 4.0 (sign-off bench, test=workload) | full5 |
| Size | 104,000 cells planned, at most 1.5 times that | 113,710 cells synthesized, 109,660 logic cells judged, 127,886 placed (sign-off size check passes) | full5 |
| Outline | about 1.6:1 at 53% | 249.858 x 156.060 um die, 38,993 um2, 1.601:1; 53.0% at floorplan, 59.0% final | full5 |
| SLVT share | at most 25% of cells | 15.04% (own check, final database) | full5 |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 (own check) | full5 |
| Routing | no overflow, DRC clean | global route 0 overflow; router 0 violations after 7 passes; sign-off routing: 0 shorts, 0 opens, 0 rule violations | full5 |
| DRC, LVS | clean | DRC 0 violations in the deck's 80 sampled windows; LVS 0 shorts and 0 opens of 128,265 nets (metal traced to pins; the kit has no LVS deck) | full5 |
| Scan | 16 chains on clk, 1 on pclk | 609 to 610 flops on clk, 158 on pclk; shift simulation through all 17 passes on the final netlist | full5 |
| Power | recorded | 81.9 mW at TT on the workload (macros 51.6 mW) (sign-off) | full5 |
| Static IR drop | 2.4% at peak load | VDD 2.34% (16.4 mV), VSS 2.12% (14.8 mV) at the workload (sign-off) | full5 |
| Scan shift power | recorded | 13.40 mW at TT at 100 MHz, final SPEF (own check); the workload is 6.1 times larger | full5 |
| Memory BIST on the netlist | passes | passes on the final netlist (clean and with a planted fault) | full5 |
| Coverage | 90% of lines and branches | 100% lines, 99.9% branches (sign-off) | full5 |
| Mutants | 85% of 30, 70% of 20 in control | 100% in all, 90% in control (sign-off) | full5 |

## Status

The RTL is frozen at the RTL of commit c6c6bd3 (specification, section 1.3).
Later RTL changes need a reason from a report, a review finding or a failing
test.

Closed: the specification, interface and review table; the bit-exact
reference model with its generated vectors; the RTL at four lanes; the
testbench with twelve runs, a planted fault for each review finding and
mutants in CI; constraints for func, shift and mbist; synthesis with the ABC
mapping to a delay target (runs/place4.rst); a floorplan whose macros stand
clear of the rails; placement with setup met at ideal clocks; scan chains
stitched by location, with a buffer on each scan port; one clock tree with
the macro clock pins and the write clock mux hung on it and the port
registers within 30 ps; repair of design rules and timing on global-route
parasitics; routing without overflow or violation; GDS; DRC, LVS, routing,
electrical and IR drop passing at sign-off; the hand-off views (make views);
the sign-off figures recorded in runs/signoff.csv (run full5).

Open items, each also in signoff/pending with its figure:

- Setup at SS (-21.7 ps, 12 endpoints): the forward filter's stage 6 theta
  product, whose stage holds the turn decision, a radix-4 Booth product and
  the select between two products. Repair on global-route wires stopped at
  -51.9 ps there. This calls for an RTL change (the turn decision a stage
  earlier, or the product over two stages), which is not made.
- Hold in mbist (-29.8 ps at SS to -52.8 ps at FF) at the gain RAM write
  ports: the lead given to the hung write clock mux input does not count
  the write clock's own two-buffer tree below the mux, and the flow repairs
  hold in func only. No ECO was run on the routed database.
- Clock pin slew 72.0 ps at TT on 10 pins of lane 1's forward stage 2 gated
  clock, whose registers lie up to 110 um apart.
- The cell count is twice the plan's 52,000 (runs/lanes.rst); LANES = 4 was
  kept for the specified throughput and ten macros.
- At LANES = 5 lane 4 shares lane 0's bits of MBIST_MASK.
- Two mutants in control logic survive the sign-off run's mutant check
  (runs/mutants.rst has the earlier four).
- make signoff runs no ECO stage; make eco exists but was not run on
  cpr_slice.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two macros and of the kit cells in the wrappers |
| model/ | bit-exact Python reference model, firmware gain computation, channel |
| tb/ | self-checking testbench |
| tests/ | generated vectors (tests/cases/), their generator, model check, fault patches |
| constraints/ | SDC for the modes func, shift and mbist, by clock and interface |
| flow/ | OpenROAD-flow-scripts configuration and the project's own hooks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs these tools installed, and installs none of them itself:

- `signoff` 1.6, the project's sign-off command;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys with read_slang;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with NumPy.

## Sign-off

`make signoff` builds every stage whose inputs changed, then runs
`sh flow/signoff.sh`: the sign-off command
(`signoff run signoff/cpr_slice.toml`) and the project's own checks on the
final database. Only SIGNOFF PASS counts as signed off. The own checks cover
what the command does not measure, and each has a planted bad input that was
seen to fail; they are listed in the following table. With RECORD=1 the
sign-off command also writes its main figures to runs/signoff.csv (its
--record), which is then committed; later runs are held within 2% of it.
On 8 threads, run full5's stages took 136 minutes to GDS (detailed routing
75 minutes at up to 40 GB), the sign-off command 48 minutes (-j 4) and the
own checks 17 minutes.

| Check | Script | Bad input |
|---|---|---|
| scan shift through every chain | tests/gatesim/run.py --check scan | --break chain |
| four-state reset (Icarus) | tests/gatesim/run.py --check xprop | --break reset |
| memory BIST on the netlist | tests/gatesim/run.py --check mbist | --break fault |
| scan shift power at 100 MHz | tests/gatesim/run.py --check shift_power | --break vcd, missing SPEF |
| SLVT share, outline aspect | flow/check_final.py | tests/layout_checks/run_bad_inputs.sh |
| port register insertion | flow/check_port_clocks.tcl | tests/layout_checks/run_bad_inputs.sh |
| floorplan, pins, chains, layers | flow/check_floorplan.py | tests/layout_checks/run_bad_inputs.sh |

`make views` writes the hand-off views of the final result to build/views:
GDS, netlist, SPEF and SDC, an abstract LEF, and a Liberty timing model for
the slow and the fast corner, each written in a session of its own from the
functional constraints without input drivers (flow/views.tcl). Run full5's
views were written this way; no check reads them yet.

## Test Command

CI runs `.ci/run`, which calls:

    make ci

It checks the model, runs `signoff run signoff/cpr_slice.toml --only lock,design,bench,mutants`,
runs the flow through global placement with its own checks, runs
`signoff run --early` on that database and holds the placed design to the
floorplan and scan targets.
