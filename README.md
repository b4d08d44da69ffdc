# Dammam-CPR

Dammam-CPR is a pilot-aided Kalman carrier-phase recovery slice for a coherent
optical DSP, built in ASAP7 for a core clock of 1.03125 GHz. Each of its four
lanes takes one equalized 16QAM or QPSK symbol a cycle, runs a forward Kalman
filter over pilot-bounded blocks of 40 symbols interleaved six deep, stores
the symbols with their filtered states in a ping-pong pair of SRAMs, and
smooths and derotates them in a backward Rauch-Tung-Striebel pass. Firmware
writes the gain schedules over APB. The slice is one flat level, cpr_slice,
with ten SRAM macros, scan, memory BIST and its power grid.

![Placed cpr_slice, run full3: forward filters blue, smoothers orange, bank logic green, macros grey](runs/full3_grt_layout.png)

The picture shows run full3 at global route, 249.9 x 156.1 um.

## Targets and Results

The targets of the specification and the measured results are listed below.
Run full3 is the first to reach GDS and a whole sign-off run
(runs/full3.rst). Its verdict was SIGNOFF FAIL, on eleven pending rows left
from run full1 under which nothing failed any more (removed since); the
checks still open are listed under Status. Nothing is signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 0.96969 ns, slack >= 0 at sign-off | setup -93.8 ps in func and mbist at SS (59 endpoints, -1.99 ns); +152.9 ps at TT, +265.8 ps at FF; shift +4.73 ns (sign-off, extracted) | full3, 9ce39e9 |
| Hold | met | func and shift -5.1 ps at FF (19 endpoints); mbist -485.5 ps at SS (142 endpoints, gain RAM write port) (sign-off) | full3 |
| Port registers | within 30 ps of the mean arrival | clk 25.7 ps (SS), 18.9 ps (FF); pclk 18.6 ps, 11.9 ps (own check, final SPEF); sign-off port items pass | full3 |
| Clock pin slew at TT | at most 60 ps | 69.4 ps on 29 of 9,909 pins (sign-off) | full3 |
| Slew | at most 320 ps | 49 to 50 pins over, worst 417 ps (sign-off) | full3 |
| Throughput | 4.0 symbols a cycle | 4.0 (sign-off bench, test=workload) | full3 |
| Size | 104,000 cells planned, at most 1.5 times that | 113,710 cells synthesized, 127,887 placed (sign-off size check passes) | full3 |
| Outline | about 1.6:1 at 53% | 249.858 x 156.060 um die, 38,993 um2, 1.601:1; 53.0% at floorplan, 59.0% final | full3 |
| SLVT share | at most 25% of cells | 13.51% (own check, final database) | full3 |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 (own check) | full3 |
| Routing | no overflow, DRC clean | global route 0 overflow; 132 router violations and 58 shorts at three SRAM pin edges (full3); with the grid moved off those edges, 0 router violations after 8 passes (full4) | full3; full4, b2b2e3d |
| DRC, LVS | clean | full3: 48 DRC markers in the deck's sampled windows and 2 LVS shorts at the SRAM pin edges; full4: DRC and LVS pass (only their old pending rows failed), routing check 4 shorts of M2 rails at the upper SRAM row | full3; full4 |
| Scan | 16 chains on clk, 1 on pclk | 609 to 610 flops on clk, 158 on pclk; shift simulation through all 17 passes on the final netlist | full3 |
| Power | recorded | 81.9 mW at TT on the workload (macros 51.6 mW) (sign-off) | full3 |
| Static IR drop | 2.4% at peak load | VDD 2.72%, VSS 2.47% at the workload (sign-off) | full3 |
| Scan shift power | recorded | 13.30 mW at TT at 100 MHz, final SPEF (own check); the workload is 6.2 times larger | full3 |
| Memory BIST on the netlist | passes | passes on the final netlist (clean and with a planted fault) | full3 |
| Coverage | 90% of lines and branches | 100% lines, 99.9% branches (sign-off) | full3 |
| Mutants | 85% of 30, 70% of 20 in control | 100% in all, 90% in control (sign-off) | full3 |

## Status

The RTL is frozen at the RTL of commit c6c6bd3 (specification, section 1.3).
Later RTL changes need a reason from a report, a review finding or a failing
test.

Closed: the specification, interface and review table; the bit-exact
reference model with its generated vectors; the RTL at four lanes; the
testbench with twelve runs, a planted fault for each review finding and
mutants in CI; constraints for func, shift and mbist; synthesis with the ABC
mapping to a delay target (runs/place4.rst); placement with setup met at
ideal clocks; scan chains stitched by location; one clock tree with the
macro clock pins hung on it and the port registers within 30 ps; global
routing without overflow; detailed routing bounded to 15 passes; GDS; the
whole sign-off run and every own check on the final database (run full3).

Open items, each also in signoff/pending with its figure:

- Routing, DRC and LVS: every router violation, DRC marker and LVS short of
  run full3 lies at the pin edges of three SRAMs, where an M5 pair of the
  grid stood beside the pins. With the grid offset moved (commit b2b2e3d),
  run full4 routed with no router violation (runs/full4.rst); its whole
  sign-off run has not been made. Four M2 rails also touch the upper SRAM
  row, whose edge the macro placer snaps 6 nm into a rail.
- Setup at SS (-93.8 ps): the sequencer's slot register drives all four
  lanes' smoother stage 3 through two buffers (135 loads), which no repair
  on routed wires sizes. Either a repair on global-route parasitics or a
  slot register per lane in the RTL.
- Hold: 19 endpoints at FF in func and shift (-5.1 ps), for the ECO on the
  routed database (make eco, not yet run on cpr_slice); mbist misses up to
  485 ps at the gain RAM write port, whose clock branch the tree builder
  delayed by 18 buffers and which the flow does not repair in mbist mode.
- Clock pin slew 69.4 ps at TT on 29 pins, 49 to 50 data pins over the slew
  limit, and 10 scan ports without a port buffer.
- Static drop 2.72% (VDD) and 2.47% (VSS) against 2.4%, at the gain RAMs.
- runs/signoff.csv is not recorded yet.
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
seen to fail. They are listed in the following table. From an empty build
folder on 8 threads, run full3 took 121 minutes to GDS, 47 minutes for the
sign-off command (-j 4) and 17 minutes for the own checks.

| Check | Script | Bad input |
|---|---|---|
| scan shift through every chain | tests/gatesim/run.py --check scan | --break chain |
| four-state reset (Icarus) | tests/gatesim/run.py --check xprop | --break reset |
| memory BIST on the netlist | tests/gatesim/run.py --check mbist | --break fault |
| scan shift power at 100 MHz | tests/gatesim/run.py --check shift_power | --break vcd, missing SPEF |
| SLVT share, outline aspect | flow/check_final.py | tests/layout_checks/run_bad_inputs.sh |
| port register insertion | flow/check_port_clocks.tcl | tests/layout_checks/run_bad_inputs.sh |
| floorplan, pins, chains, layers | flow/check_floorplan.py | tests/layout_checks/run_bad_inputs.sh |

## Test Command

CI runs `.ci/run`, which calls:

    make ci

It checks the model, runs `signoff run signoff/cpr_slice.toml --only lock,design,bench,mutants`,
runs the flow through global placement with its own checks, runs
`signoff run --early` on that database and holds the placed design to the
floorplan and scan targets.
