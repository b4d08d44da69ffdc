# Dammam-CPR

Dammam-CPR is a pilot-aided Kalman carrier-phase recovery slice for a coherent
optical DSP, built in ASAP7 for a core clock of 1.03125 GHz (66 GBd / 64).
Each of its four lanes takes one equalized QPSK or 16QAM symbol a cycle and
runs a forward Kalman filter over pilot-bounded blocks of 40 symbols
interleaved six deep. A backward Rauch-Tung-Striebel pass then smooths the
states and derotates the stored symbols. Firmware writes the gain schedules
over APB. The slice is one flat level, cpr_slice, with ten SRAM macros, full
scan, memory BIST, a 256-bit tap bus with its valid passing from north to
south, and its own power grid on M8 and M9.

![Final layout by unit: SRAM field in the middle, lanes either side, tap bus in magenta](runs/full10_overview.png)

The picture shows the final database, 249.9 x 156.1 um, drawn by
flow/layout_picture.tcl (PICTURE_OVERVIEW=1) from run full10's; drawn from
run full11's, the file was the same byte for byte. The ten SRAM macros are dark
grey, with the eight symbol SRAMs in two rows in the middle field and the two
gain RAMs on the north edge. Forward filters are blue and smoothers orange,
one shade a lane with lane 0 darkest. Symbol bank logic is green, and the
sequencer, gain tables, registers and BIST are purple. The tap bus registers
and their buffers are magenta, as are the tap_in_ pins on the north edge and
the tap_out_ pins on the south edge.

## Current Sign-Off

The RTL of commit d6c4915 is signed off in run full11 (runs/full11.rst):
one `make signoff NUM_CORES=8 SIGNOFF_JOBS=8 RECORD=1` in a fresh clone of
commit a2bd46c, with an empty build folder, built every stage from
synthesis, the ECO stage included, and ended with SIGNOFF PASS (28 checks
passed) and every own check passing, from 22:39 on 2026-12-25 to 02:19.
The lock check was not applicable in that clone, which has no locked
copy beside it; the release run from this checkout passed it. The delivered layout is the
flow variant eco: the routed database misses setup at SS by 16.4 ps (TNS
-190.0 ps), and the ECO stage swaps 23 cells to SLVT, which moves no cell
and changes no wire. Run full11 repeated run full10 figure for figure.
Commit d6c4915 makes GROUP_ERRORS follow the count at any rate of dropped
groups, where release 1.1 (tag release-1.1, run full9) returned the count
from before the errors for as long as a group was dropped once a pclk cycle
or faster (specification, section 1.3).
The release run (`--release`) on run full11 gave SIGNOFF PASS (30 passed,
the lock and the record included), and the result is tagged release-1.2.

## Targets and Results

The targets of the specification and the measured results of run full11 are
listed in the following table. The RTL is that of commit d6c4915, and the
flow, ECO, sign-off command, benches and own checks those of commit a2bd46c.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 0.96969 ns, slack >= 0 at sign-off | setup +6.1 ps in func and mbist at SS; +240.7 ps at TT, +284.8 ps at FF; shift +4.68 ns (sign-off, extracted) | full11, a2bd46c |
| Hold | met | +18.6 ps at SS, +11.8 ps at TT, +4.4 ps at FF in func, shift and mbist (sign-off) | full11, a2bd46c |
| Port registers | within 30 ps of the mean arrival | clk 28.6 ps (SS), 11.2 ps (FF); pclk 14.5 ps, 8.0 ps (own check, final SPEF); sign-off port skew 36.2 ps at SS, over a set that includes the scan outputs | full11, a2bd46c |
| Clock pin slew at TT | at most 60 ps | 33.4 ps (sign-off) | full11, a2bd46c |
| Slew, capacitance | at most 320 ps | 0 pins over (sign-off electrical check) | full11, a2bd46c |
| Throughput | 4.0 symbols a cycle | 4.0 (sign-off bench, test=workload) | full11, a2bd46c |
| Size | 104,000 cells planned, at most 1.5 times that | 112,421 cells synthesized, 108,433 logic cells judged, 128,969 placed (sign-off size check passes) | full11, a2bd46c |
| Outline | about 1.6:1 at 53%; die area at most 38,993 um2 (frozen at RTL freeze) | 249.858 x 156.060 um die, 38,992.8 um2, 1.601:1; 59.3% final (sign-off goal passes) | full11, a2bd46c |
| SLVT share | at most 25% of cells | 12.79% (own check, final database) | full11, a2bd46c |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 (sign-off wire lengths; own check) | full11, a2bd46c |
| Routing | no overflow, DRC clean | global route 0 overflow; router 0 violations after 7 passes; sign-off routing: 0 shorts, 0 opens | full11, a2bd46c |
| DRC, LVS | clean | DRC passes in the deck's 80 sampled windows; LVS 0 shorts and 0 opens (metal traced to pins; the kit has no LVS deck) | full11, a2bd46c |
| Scan | 16 chains on clk, 1 on pclk | 624 flops on each clk chain, 176 on pclk; shift simulation through all 17 chains on the final netlist (own checks); 37 synchronizer pairs, each first stage followed on its chain by its second stage (scan stitch) | full11, a2bd46c |
| Peak-load power | recorded | 82.2 mW at TT (0.7 V, 25 C) on the full-rate 16QAM workload, the peak load, an estimate with the typical-only SRAM models (sign-off; specification, section 13.7) | full11, a2bd46c |
| Static IR drop at peak load | 2.4% per rail | VDD 2.37% (16.6 mV), VSS 2.12% (14.9 mV) (sign-off) | full11, a2bd46c |
| Static IR drop at 1.25 times peak, per rail | under 3% | VDD 2.757% (19.3 mV), VSS 2.483% (17.4 mV), worst at the smoother gain RAM, an estimate with the typical-only SRAM models (own check, flow/ir_map.tcl) | full11, a2bd46c |
| Scan shift power | recorded | 13.60 mW at TT at 100 MHz, final SPEF (own check) | full11, a2bd46c |
| Memory BIST on the netlist | passes | passes on the final netlist (clean and with a planted fault) (own check) | full11, a2bd46c |
| Coverage | 90% of lines and branches | 100% lines, 99.9% branches (sign-off) | full11, a2bd46c |
| Mutants | 85% of 30, 70% of 20 in control | 100% in all, 95% in control with the extra bench (sign-off) | full11, a2bd46c |
| Reset crossings | complete groups output after presetn, no group on a stale run, GROUP_ERRORS read as a held count | bench runs presetn_group_end and resets_together (in test=resets) pass, and fail on release 1.0's RTL; the GROUP_ERRORS proof passes, and fails on its four bad inputs (sign-off bench and faults; tests/crossing_checks) | full11, a2bd46c |
| GROUP_ERRORS at any error rate | a held count within four pclk periods (interface, 4.1) | bench run group_errors_rate (in test=resets) passes, and fails on release 1.1's RTL (954 of 1,187 reads); the crossing proof's read_recent passes (sign-off bench and faults C3, C4; tests/crossing_checks) | full11, a2bd46c |

The IR figures at 1.25 times rest on the flow's resistance for M8 and M9,
which the kit does not give. With M7's resistance for both, as the sign-off
IR check takes it, a probe on run full7 gave 2.954% on VDD and 2.662% on VSS
(runs/ir_map_full7.rst); the probe was not repeated on runs full9 to
full11.

## Status

The RTL was frozen at the RTL of commit c6c6bd3 (specification, section
1.3). Three changes followed, with their reasons in that section: commit
6f1fa8a forms the Booth digits of e and r and the step m omega_p in forward
stage 4, for run full5's setup miss, commit 6348035 mends the three
crossing defects of release 1.0 (runs/full9.rst), and commit d6c4915 makes
GROUP_ERRORS follow the count at any rate of dropped groups
(runs/full10.rst). Later RTL changes need a reason from a report, a review
finding or a failing test.

Closed: the specification, interface and review table; the bit-exact
reference model with its generated vectors; the RTL at four lanes; the
testbench with twelve runs (the sign-off bench check's 16 items are these
runs and its checks of the design, both clocks and reset), a planted fault
for each review finding and for each crossing mend, and coverage and
mutants in CI; tests of presetn at a group's end, of both resets at their
minimums and of GROUP_ERRORS at every rate of dropped groups, and a proof of
the GROUP_ERRORS read (tests/crossing_checks);
a clock gate watch in an extra bench and a proof of the bank swap invariant
(runs/mutants.rst); constraints for func, shift and mbist; synthesis with
the ABC mapping to a delay target (runs/place4.rst); the frozen outline,
now a goal of the limits; a floorplan whose macros stand clear of the rails;
placement with setup met at ideal clocks; scan chains stitched by location,
with a buffer on each scan port; one clock tree with the macro clock pins
hung on it, the write clock mux input hung from the BIST registers,
synchronizer stages on one clock bin with nothing between them, leaf buffers
moved to their registers and clock cells kept off the macro edges; the clock
slew step and the repair of design rules and timing on global-route
parasitics; routing without overflow or violation; GDS; the whole flow from an empty build folder (runs full8 to full10);
make signoff from a clean checkout with an empty build folder, the ECO
stage, sign-off command, own checks and views included (run full11); the IR map at
1.25 times the peak load; the hand-off views with supply pins and an SDC for
each mode (make views, run full11); an ECO stage of Vt swaps on the routed
database (make eco-vt); the integration notes.

Open items and weaknesses:

- Hold repair added 13,087 buffers in runs full10 and full11 (9,721 at the clock tree,
  3,366 at global route, where the repair stood at +2.3 ps on one scan
  input for most of its iterations). In run full7, with 12,996, two thirds
  were on scan chain links between flops under different clock gates,
  because the chains are stitched before the clock tree
  (runs/hold_full7.rst); those of runs full10 and full11 were not sorted by cause. Ordering each chain by leaf net would remove
  most; not tried.
- In run full7 the ten hung macro clock pins arrived 9 to 60 ps (SS) and
  29 to 65 ps (FF) after a target 50 ps ahead of their own registers: the
  hang buffer and its wire take 37 to 52 ps where the hook allows 20, and
  the lead is set at SS (runs/hold_full7.rst). Hold repair covers their
  inputs. The hook is unchanged, and runs full9 to full11 were not
  measured.
- Hold margin at FF is +4.4 ps. The ECO stage swaps 23 cells for
  setup only (make eco-vt); make eco, which also repairs hold and routes
  every net again, has not been run on this design.
- Ten clock tree nets stay over 42 ps at SS on global routes in runs
  full10 and full11: seven macro hang buffers (one at 83.9 ps) and two clock gates of
  lane 1's forward filter, one at its largest size (83.4 ps) after splits
  below it, and one at 47.0 ps. Sign-off clock pin slew is 33.4 ps at
  TT.
- The sign-off port skew at SS is 36.2 ps in runs full10 and full11 (41.2 ps in run
  full9), against its limit of 48.5 ps. The own port clock check of the
  specification's 30 ps reads 28.6 ps on clk at SS (28.5 ps in run full9),
  1.4 ps inside it.
- In the ECO stage, the resizer's Vt swaps took the wires of the swapped
  cells' nets off (64 open nets in run full10's first ECO), also with the
  incremental global route left open. The step vt therefore only finds the
  swaps, and vt_apply makes them in a session without a router or
  parasitics estimate, checking every routed net's wire. The cause inside
  OpenROAD was not found.
- After the clock slew step's edits, repair_timing stopped with EST-0104
  (inconsistent parasitics state) unless a placement estimate and a
  global-route estimate ran first; flow/grt_post.tcl does so. The cause was
  not found.
- The global route hook takes about an hour, and the flow to GDS about
  three hours on 8 threads.
- The IR map at 1.25 times reads 2.954% on VDD, 0.32 mV under its limit,
  when M8 and M9 take M7's resistance as the sign-off IR check does (probe
  on run full7, runs/ir_map_full7.rst).
- Mutant 92 survives the sign-off mutant check and is proved equivalent;
  mutant 98 is caught only by the extra bench's clock gate watch, which
  reaches inside the design and does not count at a release
  (runs/mutants.rst).
- The crossings inside the gain RAMs (written on pclk, read on clk) are not
  seen by the sign-off command; the bench covers the write rules
  (test=gain_rules). Other items not checked are listed in the integration
  notes, section 6.
- The GROUP_ERRORS proof models the clk side (the count, rst and the clear
  flag of cpr_seq) at 10 or 11 core edges in each pclk period, so a change
  of that logic in cpr_seq is not seen by it; the bench's test of the read
  runs on the whole RTL. The bits of STATUS and MBIST_MASK are not masked,
  and a read while they clear can show some cleared and others not
  (integration notes, 2.2).
- The bench test of GROUP_ERRORS takes the edge at which the count changes
  with a margin of two clk cycles, because the specification does not name
  that edge.
- The tests of presetn at a group's end, of both resets together and of
  GROUP_ERRORS at every error rate run at the end of test=resets, because
  the sign-off command allows at most twelve bench runs. The committed
  bench runs at four lanes; the GROUP_ERRORS test also passed at three and
  five lanes in copies of the bench and RTL with LANES changed.
- The abstract LEF covers M4 and M5 with obstructions that also cover the
  signal pins at the die edge; LEF allows this, but some routers report pin
  access errors on it. The Liberty models are written for func only, and
  their area is the cell area.
- The cell count is twice the plan's 52,000 (runs/lanes.rst); LANES = 4 was
  kept for the specified throughput and ten macros.
- At LANES = 5 lane 4 shares lane 0's bits of MBIST_MASK.
- OpenROAD writes two derate lines of 5_1_grt.sdc and one list of the
  global route database in an order that changes from run to run; the
  results are the same (runs/full8.rst).

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two macros and of the kit cells in the wrappers |
| model/ | bit-exact Python reference model, firmware gain computation, channel |
| tb/ | self-checking testbench |
| tests/ | generated vectors (tests/cases/), their generator, model check, fault patches, gate-level checks, the bank swap proof, the GROUP_ERRORS crossing proof, broken inputs of the layout, view, IR map, hold cause and clock gate checks |
| constraints/ | SDC for the modes func, shift and mbist, by clock and interface |
| flow/ | OpenROAD-flow-scripts configuration and the project's own hooks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs these tools installed, and installs none of them itself:

- `signoff` 1.6, the project's sign-off command;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys with read_slang;
- Verilator 5 and Icarus Verilog 13;
- SymbiYosys (sby) with ABC, for the bank swap proof of tests/mutant_checks,
  and with Yices for the GROUP_ERRORS crossing proof of tests/crossing_checks;
- Python 3.11 with NumPy.

## Sign-off

`make signoff` builds every stage whose inputs changed, up to the delivered
layout, then runs `sh flow/signoff.sh` on it: the sign-off command
(`signoff run signoff/cpr_slice.toml`), the project's own checks and the
hand-off views. The delivered layout is the flow variant eco, which the ECO
stage `make eco-vt` (flow/eco.tcl) makes from the routed database: it
extracts the database, swaps cells on the failing setup paths to faster Vt
flavours of the same outline, and finishes the result to GDS without moving
a cell or changing a wire. Each stage, the ECO stage too, is kept by the
content of its inputs (flow/stage_stamps.py). `make eco` repairs setup and
hold by sizing and buffering instead and routes every net again; it writes
the same variant, and the next `make eco-vt` replaces it.

Only SIGNOFF PASS counts as signed off. The sign-off command runs beside
the own checks, and the IR map follows its verdict, because it reads the
sign-off run's activity. The own checks cover what the command does not
measure, and each has a planted bad input that was seen to fail; they are
listed in the following table. With RECORD=1 the sign-off command also
writes its main figures to runs/signoff.csv (its --record), which is then
committed; later runs are held within 2% of it. SIGNOFF_JOBS sets the
sign-off command's jobs (4 by default). On 8 threads, run full11 took
3 hours to GDS (global route 58 minutes, detailed routing 81 minutes at up
to 40 GB, the ECO stage 12 minutes), then 36 minutes for the sign-off
command (-j 8) with the own checks and views beside it, and 3 minutes for
the IR map: 3 hours 40 minutes in all.

| Check | Script | Bad input |
|---|---|---|
| scan shift through every chain | tests/gatesim/run.py --check scan | --break chain |
| four-state reset (Icarus) | tests/gatesim/run.py --check xprop | --break reset |
| memory BIST on the netlist | tests/gatesim/run.py --check mbist | --break fault |
| scan shift power at 100 MHz | tests/gatesim/run.py --check shift_power | --break vcd, missing SPEF |
| SLVT share, outline aspect | flow/check_final.py | tests/layout_checks/run_bad_inputs.sh |
| port register insertion | flow/check_port_clocks.tcl | tests/layout_checks/run_bad_inputs.sh |
| floorplan, pins, chains, layers | flow/check_floorplan.py | tests/layout_checks/run_bad_inputs.sh |
| static IR drop at 1.25 times the workload power, per rail | flow/ir_map.tcl (make ir-map) | tests/ir_map/run_bad_inputs.sh |
| hand-off views: LEF, models and mode SDC against the netlist, outline and constraints, supplies as pg_pin and on M9, fast model below slow (make views) | flow/check_views.py | tests/view_checks/run_bad_inputs.sh |

`make views` writes the hand-off views of the final result to build/views:
GDS, netlist, SPEF, the flow's SDC, an SDC for each of func, shift and mbist
at the boundary, an abstract LEF with the VDD and VSS straps on M9 as pins,
and a Liberty timing model for the slow and the fast corner with VDD and VSS
as pg_pin groups. Each corner and each mode is written in a session of its
own (flow/views.tcl, flow/views_sdc.tcl, flow/lib_pg_pins.py,
flow/lef_supply_openings.py), and flow/check_views.py then holds them to the
netlist, the outline, the constraints and each other (tests/view_checks
lists its items). Run full11's views, built inside make signoff, passed it
(778 signal pins, 198 straps of each rail on M9, 754 of 754 tables faster
at FF). The integration notes, section 5, say what the chip
must connect.

Two analysis scripts read a finished run without judging it:
flow/hold_causes.tcl sorts the hold buffers by cause and
flow/macro_clocks.tcl measures the hung macro clock pins against their
registers (runs/hold_full7.rst, tests/hold_causes).

## Test Command

CI runs `.ci/run`, which calls:

    make ci

It checks the model, proves the GROUP_ERRORS crossing and sees the proof fail
on its four bad inputs (tests/crossing_checks), runs `signoff run
signoff/cpr_slice.toml --only lock,design,bench,coverage,mutants` (coverage
has run in CI since the RTL freeze), runs the flow through global placement with its own checks, runs
`signoff run --early` on that database and holds the placed design to the
floorplan and scan targets.
