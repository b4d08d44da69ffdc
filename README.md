# Dammam-CPR

Dammam-CPR is a pilot-aided Kalman carrier-phase recovery slice for a coherent
optical DSP, built in ASAP7 for a core clock of 1.03125 GHz. Each of its four
lanes takes one equalized 16QAM or QPSK symbol a cycle, runs a forward Kalman
filter over pilot-bounded blocks of 40 symbols interleaved six deep, stores
the symbols with their filtered states in a ping-pong pair of SRAMs, and
smooths and derotates them in a backward Rauch-Tung-Striebel pass. Firmware
writes the gain schedules over APB. The slice is one flat level, cpr_slice,
with ten SRAM macros, scan, memory BIST and its power grid.

![Routed cpr_slice, run full6: macros in the middle field, logic either side, tap bus over the field](runs/full6_final_routing.png)

The picture shows run full6 after routing, 249.3 x 155.8 um.

## Targets and Results

The targets of the specification and the measured results are listed below.
Run full6 (runs/full6.rst) is the latest to reach GDS and a whole sign-off
run, from the RTL of commit 6f1fa8a and the flow of commit dfd91a5, built by
`make signoff RECORD=1 SIGNOFF_JOBS=8` from a clean clone of commit f485c80.
Its verdict was SIGNOFF FAIL: 25 checks passed; slack and clocks were open
on their pending rows; IR drop failed on VDD (2.43% against 2.4%), which had
no pending row then. With the rows of run full6 (commit 9ea27f5), the
sign-off command on the same database gave SIGNOFF OPEN: 26 checks passed,
and IR drop, slack and clocks are open, as listed under Status; its record
check held all 19 figures of runs/signoff.csv. Nothing is signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 0.96969 ns, slack >= 0 at sign-off | setup -9.6 ps in func and mbist at SS (6 endpoints, -26.9 ps); +248.4 ps at TT, +321.4 ps at FF; shift +4.69 ns (sign-off, extracted) | full6, f485c80 |
| Hold | met | -5.7 ps at FF in func, shift and mbist (4 endpoints, -11.4 ps), bank word to smoother stage 3; met at SS (+1.2 ps) and TT (+1.0 ps); the mbist write ports of run full5 are met (sign-off) | full6 |
| Port registers | within 30 ps of the mean arrival | clk 26.8 ps (SS), 14.8 ps (FF); pclk 11.0 ps, 6.1 ps (own check, final SPEF); sign-off port skew 33.9 ps at SS | full6 |
| Clock pin slew at TT | at most 60 ps | 65.5 ps on 10 of 10,121 pins, one leaf net of lane 2's smoother (sign-off) | full6 |
| Slew, capacitance | at most 320 ps | 0 pins over, worst 235 ps at SS (sign-off) | full6 |
| Throughput | 4.0 symbols a cycle | 4.0 (sign-off bench, test=workload) | full6 |
| Size | 104,000 cells planned, at most 1.5 times that | 112,139 cells synthesized, 108,120 logic cells judged, 125,404 placed (sign-off size check passes) | full6 |
| Outline | about 1.6:1 at 53% | 249.264 x 155.790 um die, 38,833 um2, 1.600:1; 53.0% at floorplan, 58.8% final. The flow sized it from run full6's synthesis, not the frozen 249.858 x 156.060 um (see Status) | full6 |
| SLVT share | at most 25% of cells | 11.89% (own check, final database) | full6 |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 (sign-off wire lengths; own check) | full6 |
| Routing | no overflow, DRC clean | global route 0 overflow; router 0 violations after 9 passes; sign-off routing: 0 shorts, 0 opens | full6 |
| DRC, LVS | clean | DRC passes in the deck's 80 sampled windows; LVS 0 shorts and 0 opens of 125,774 nets (metal traced to pins; the kit has no LVS deck) | full6 |
| Scan | 16 chains on clk, 1 on pclk | 622 to 623 flops on clk, 158 on pclk; shift simulation through all 17 passes on the final netlist; one synchronizer pair has two hold buffers between its stages (own floorplan check fails) | full6 |
| Power | recorded | 81.7 mW at TT on the workload (sign-off) | full6 |
| Static IR drop | 2.4% at peak load | VDD 2.43% (17 mV), fails; VSS 2.21% (15.4 mV) (sign-off) | full6 |
| Scan shift power | recorded | 13.40 mW at TT at 100 MHz, final SPEF (own check); the workload is 6.1 times larger | full6 |
| Memory BIST on the netlist | passes | passes on the final netlist (clean and with a planted fault) (own check) | full6 |
| Coverage | 90% of lines and branches | 100% lines, 99.9% branches (sign-off) | full6 |
| Mutants | 85% of 30, 70% of 20 in control | 100% in all, 90% in control (sign-off) | full6 |

The project's own checks ran on the final database after the sign-off
command (06:48 to 07:06). Scan shift, four-state reset, memory BIST, shift
power, layout and port clocks passed; the floorplan check failed one item:
u_mbist.u_sync_enable's first stage reaches its second stage's D through
two hold buffers and the reset gate, three cells, where the check allows
two, so the pair is not seen as a pair (the scan chain does run from the
first stage to the second). The row is in signoff/pending under floorplan.

## Status

The RTL was frozen at the RTL of commit c6c6bd3 (specification, section
1.3). One change followed for run full5's setup miss, with its reason in
that section: commit 6f1fa8a forms the Booth digits of e and r and the step
m omega_p in forward stage 4. Later RTL changes need a reason from a report,
a review finding or a failing test.

Closed: the specification, interface and review table; the bit-exact
reference model with its generated vectors; the RTL at four lanes; the
testbench with twelve runs, a planted fault for each review finding and
mutants in CI; constraints for func, shift and mbist; synthesis with the ABC
mapping to a delay target (runs/place4.rst); a floorplan whose macros stand
clear of the rails; placement with setup met at ideal clocks; scan chains
stitched by location, with a buffer on each scan port; one clock tree with
the macro clock pins hung on it, the write clock mux input hung from the
BIST registers (mbist hold at the gain RAM write ports now met) and leaf
buffers moved to their registers; repair of design rules and timing on
global-route parasitics; routing without overflow or violation; GDS; DRC,
LVS, routing and electrical passing at sign-off; the hand-off views (make
views, run full5); the sign-off figures recorded in runs/signoff.csv (run
full6).

Open items, each also in signoff/pending with its figure:

- Setup at SS (-9.6 ps, 6 endpoints) on lane 3's forward stage 5 Booth
  product (from s5_real_digits to s6_product_theta), down from -21.7 ps.
  Repair on global-route parasitics left -49.0 ps on lane 1's forward
  stages, whose registers lie 87 to 183 um apart above the SRAM field: the
  placement of lanes 1 and 3 is the cause now, not the stage's logic.
- Hold at FF (-5.7 ps, 4 endpoints) in every mode, from lane 0's bank word
  register to its smoother's stage 3, repaired to a 10 ps margin on
  global-route wires and lost on routed wires.
- Clock pin slew 65.5 ps at TT on 10 pins of one leaf net of lane 2's
  smoother stage 4 (a BUFx12 and about 30 registers); the clock tree hook
  reads slew on placement estimates, which read far below routed wires.
- Static drop on VDD 2.43% against 2.4% (VSS 2.21%), between the upper SRAM
  row and the gain RAMs; run full5 read 2.34% on the same grid.
- The outline was sized again from run full6's synthesis (249.264 x 155.790
  um, 1.600:1 at 53.0%), because the flow pinned no die area; the
  specification fixes 249.858 x 156.060 um at RTL freeze (section 13.2).
  flow/config.mk now pins that outline; no run has used it yet beyond the
  CI flow through global placement.
- The own floorplan check fails on one synchronizer pair
  (u_mbist.u_sync_enable), between whose stages hold repair put two hold
  buffers; the flow does not keep hold buffers out of synchronizers.
- No ECO on the routed database was run (make eco exists; make signoff runs
  no ECO stage).
- The cell count is twice the plan's 52,000 (runs/lanes.rst); LANES = 4 was
  kept for the specified throughput and ten macros.
- At LANES = 5 lane 4 shares lane 0's bits of MBIST_MASK.
- Two mutants in control logic survive the sign-off run's mutant check
  (runs/mutants.rst has the earlier four).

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
SIGNOFF_JOBS sets the sign-off command's jobs (4 by default). On 8 threads,
run full6's stages took 167 minutes to GDS (detailed routing 97 minutes at
up to 39 GB), the sign-off command 42 minutes (-j 8) and the own checks
18 minutes.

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
views were written this way; run full6's were not written, and no check
reads them yet.

## Test Command

CI runs `.ci/run`, which calls:

    make ci

It checks the model, runs `signoff run signoff/cpr_slice.toml --only lock,design,bench,mutants`,
runs the flow through global placement with its own checks, runs
`signoff run --early` on that database and holds the placed design to the
floorplan and scan targets.
