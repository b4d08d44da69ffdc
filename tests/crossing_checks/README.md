# GROUP_ERRORS crossing proof

The error count crosses from clk to pclk as a 16-bit Gray code, with one
two-flop synchronizer per bit. An increment changes one bit, but the clk reset
clears every set bit in one cycle, and the bits can reach their first stages
up to one core period apart. cpr_regs therefore takes the synchronized code
only when two successive pclk samples agree, and otherwise keeps the count it
took last. Simulation samples every bit on one edge and cannot show a mixed
code, so the crossing is checked here by proof with SymbiYosys.

## 1 Property

group_errors_check.sv instantiates rtl/cpr_regs.sv unchanged, drives its APB
port and its errors_gray_clk input, and holds every completed read of
GROUP_ERRORS (0x00C) to the assertions in the following table.

| Assertion | Rule |
|---|---|
| read_upper_zero | apb_prdata bits 31 to 16 are 0 |
| read_held | apb_prdata bits 15 to 0 are a count that the counter has held |
| read_current | apb_prdata bits 15 to 0 equal the current count once it has stood for four pclk cycles |
| kept_held | the count kept by the filter is one that the counter has held |

read_held compares the read with a free constant and allows that value only
once the counter has held it, so the proof covers every value a read can
return. A read is judged by the counts up to the cycle in which it was
decided. kept_held is there so that the induction closes, and it reads the
filter's register errors_gray_held by name.

## 2 Model

The proof rests on the assumptions in the following table.

| Item | Assumption |
|---|---|
| Clocks | pclk and clk share the one formal clock. The clk side of cpr_regs drives only run_clk and qam16_clk, which nothing on the pclk side reads. |
| Count | errors_gray_clk comes from a free count that changes by an increment or by a clear to 0, at most once per pclk cycle. A clear may follow an increment within the same pclk cycle. |
| Skew | The constraints bound every bit from clk to pclk to one core period (0.970 ns), far below the 10 ns pclk period. Only the first pclk edge after a change can see it partly, and there each first stage takes its bit of the old count, the new count, or the incremented count that a clear followed. Every other edge takes the current count. |
| APB | An access phase with the same address, direction and data follows every setup or wait cycle, and penable is high only then. prst, presetn, rst and test_mode are free. |
| Start | The synchronizers have no reset, so reads are judged from the fourth pclk cycle, once two clean samples have passed both stages. |

The count changes twice within one pclk cycle only when a group is dropped
within 10 ns of opening, and that case is not covered. The clk reset holds the
count at 0 for at least 16 clk cycles, so an increment never follows a clear
that closely.

## 3 Running

```
tests/crossing_checks/run.sh
```

The script proves the property on rtl/cpr_regs.sv, and again on a copy to
which no_filter.patch has been applied, which decodes the synchronized code
without the filter. It exits non-zero unless the first proof passes and the
second fails on read_held. With --design it proves rtl/cpr_regs.sv alone,
which the planted fault C3 of the sign-off configuration uses. WORK sets the work folder (build/crossing_checks by
default). The proof is a k-induction of depth 12 with Yices, and each run
takes a few seconds.

## 4 Results

The two proofs gave the results in the following table, on the RTL of
commit 6348035 (run.sh, 2026-12-25).

| Input | Result | Time |
|---|---|---|
| rtl/cpr_regs.sv | PASS, successful proof by k-induction | 3 s |
| copy with no_filter.patch | FAIL, read_held in the base case at step 5 | under 1 s |

In the failing trace the count stands at 0x85AB (Gray 0xC77E) and is cleared.
The first stages take Gray 0xC77A, which decodes to 0x85AC, and the read
decided two cycles later returns 0x85AC, a count that the counter never held.
With the filter the mixed code is seen only once and is never taken.
