# ==============================================================================
# cpr_slice.toml
# Sign-off configuration of the carrier-phase recovery slice
# ==============================================================================

include = ["signoff/cpr_slice.limits.toml", "signoff/cpr_slice.faults.toml",
           "flow/power_sources.toml"]
design  = "design.json"

# 52,000 cells and more take several minutes in each tool
patience = 4

# The delivered layout is the ECO's result, the flow variant eco. The
# flow's own result can be judged with -D variant=base, and a routed
# database of another stage with -D final=NAME, for the checks that need no
# GDS.
[vars]
final   = "6_final"
variant = "eco"

[files]
synth = "build/cpr_slice/results/asap7/cpr_slice/base/1_2_yosys.v"
odb   = "build/cpr_slice/results/asap7/cpr_slice/$variant/$final.odb"
gds   = "build/cpr_slice/results/asap7/cpr_slice/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models are replaced: the fakeregfile model has other ports and the
# fakeram model ORs writes.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The clock gate watch is bound to the ICG cells, so it reaches inside the
# design and is kept out of the main bench. This bench counts for coverage and
# mutants, but not at a release.
[[extra_bench]]
top       = "cpr_slice_tb"
files     = ["tb/cpr_slice_tb.sv", "tb/clock_gate_watch.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=stop_end +seed=3", "+test=mbist +seed=3"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The identification register (0x4350_5201) is the only source of the upper
# half of the read data, so its zero bits there are constant outputs.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]",
          "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]",
          "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "zero bits of the identification value in the upper half of the read data (Dammam-CPR Slice Interface, 4.1 Register map)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# clk and pclk are asynchronous (Dammam-CPR Carrier-Phase Recovery Slice,
# 2.1 Clocks). Each status bit of the clk domain reaches pclk through a
# two-flop synchronizer, the error count in Gray code (its top bit equals the
# binary count's, which synthesis shares), and the two control bits reach clk
# the same way (Dammam-CPR Slice Interface, 4.1 Register map).
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.fail", "u_mbist.mask", "u_regs.qam16", "u_regs.run",
          "u_seq.errors[15]", "u_seq.errors_clearing", "u_seq.errors_gray", "u_seq.idle"]
reason = "status bits to pclk and control bits to clk, each through a two-flop synchronizer; the error count in Gray code, read one pclk cycle after it is synchronized and read as 0 while the synchronized clear flag is high; the BIST mask settled before done rises"

# presetn also reaches clk as a level, so that the clk side can hold run low
# after its own reset until presetn's reset has cleared CTRL
# (Dammam-CPR Carrier-Phase Recovery Slice, 9 Resets).
[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
to     = ["u_regs.u_sync_presetn.first_stage"]
reason = "presetn into clk through a two-flop synchronizer, read as a level by the run control"

# Each raw reset reaches only its domain's reset synchronizer
# (Dammam-CPR Carrier-Phase Recovery Slice, 9 Resets).
[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_pclk_reset.first_stage"]
reason = "presetn is asserted and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset.first_stage"]
reason = "rst_n is asserted and released through the clk reset synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# ------------------------------------------------------------------------------
# Ports that the specification gives no budget
# ------------------------------------------------------------------------------

# Clocks and resets are driven like every other input. The resets are bounded
# by set_max_delay, so their input delay is zero.
[[timing.port]]
name     = "clk"
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name     = "pclk"
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.0]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name     = "presetn"
input_ns = [0.0, 0.0]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

# BIST results are read by the tester at its own pace. They get half a core
# period in func and mbist, and half the shift period in shift.
[[timing.port]]
name      = "test_mbist_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.4848]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# The scan ports carry a chain in every mode once stitched. In func and
# mbist they get the budget of the other clk test ports; the pclk chain's
# ports have more in the constraints, which this entry allows.
[[timing.port]]
name      = "test_scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.4848]
output_ns = [0.0, 0.4848]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "test_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
optional  = true

# In scan shift the functional ports keep their functional budgets against
# the 10 ns shift clock.
[[timing.port]]
name     = "sym_in_*"
modes    = ["shift"]
input_ns = [0.0, 0.390]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name      = "sym_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.435]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name     = "tap_in_*"
modes    = ["shift"]
input_ns = [0.0, 0.485]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name      = "tap_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.485]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
