# View Check of cpr_slice

## 1 Check

flow/check_views.py holds the hand-off views that `make views` writes to
build/views to the final netlist, the outline and each other. It reads
cpr_slice.v, cpr_slice.lef, cpr_slice_slow.lib and cpr_slice_fast.lib, and
the die of flow/config.mk. It prints one line per item, and exits with 1
when an item fails or a file cannot be read or a line of a model cannot be
parsed. The items are listed in the following table.

| Item | Bar |
|---|---|
| LEF size | the die of flow/config.mk, within 1 nm |
| LEF supply pins | VDD and VSS, and no other power or ground pin |
| LEF signal pins | one for each bit of each port of the netlist's top module, with its direction, and no other |
| model pins, for each corner | one for each port bit, with its direction, and no other but VDD and VSS |
| clock pins, for each corner | clk and pclk carry `clock : true` |
| timing arcs | the same tables in both models |
| fast below slow | every clock-to-output and clock tree delay table of the fast model below the slow model's at every load |

A fast model written in a session with the slow libraries loaded takes the
slow delays and hides hold misses at the top; the last item catches it.
write_timing_model writes VDD and VSS as input pins without timing, not as
pg_pin groups; the check prints a note for this and fails if either pin has
timing.

```
python3 flow/check_views.py build/views flow/config.mk
```

## 2 Broken Inputs

run_bad_inputs.sh copies the netlist, the LEF and the two models to
build/view_checks, runs the check on the clean copy and on each broken copy,
and exits with 0 only when the clean copy passes and each broken copy fails
on the expected line. The cases are listed in the following table.

| Copy | Change | Item that must fail |
|---|---|---|
| slow_as_fast | the slow model copied over the fast one | fast below slow |
| one_slow_arc | sym_out_valid's clock-to-output rise doubled in the fast model | fast below slow, on that pin |
| lef_pin_missing | the LEF pin sym_out_valid removed | LEF signal pins |
| model_pin_missing | the fast model's pin tap_in_valid removed | model pins |
| other_die | a die of 249.264 x 155.790 um in the configuration | LEF size |
| unparsed | an attribute written with `=` in the slow model | unparsed line |
| no_fast_model | the fast model removed | file cannot be read |

```
tests/view_checks/run_bad_inputs.sh
```
