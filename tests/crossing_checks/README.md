# GROUP_ERRORS crossing proof

The error count crosses from clk to pclk as a 16-bit Gray code, with one
two-flop synchronizer per bit, and the flag errors_clearing crosses on a
synchronizer of its own. An increment changes one bit, but the clk reset
clears every set bit in one cycle, and the bits can reach their first stages
up to one core period apart. cpr_seq raises the flag with the clear and holds
it for 15 clk cycles after rst falls. cpr_regs registers the synchronized code
once more (errors_gray_last) and reads it as 0 while the synchronized flag is
high. Simulation samples every bit on one edge and cannot show a mixed code,
so the crossing is checked here by proof with SymbiYosys.

## 1 Properties

group_errors_check.sv instantiates rtl/cpr_regs.sv unchanged, drives its APB
port, errors_gray_clk and errors_clearing_clk, and holds every completed read
of GROUP_ERRORS (0x00C) to the assertions in the following table. The deciding
edge is the rising edge of pclk at which cpr_regs loads prdata, which ends the
read's setup phase, or its last wait cycle for a read that waited through
presetn.

| Assertion | Rule |
|---|---|
| read_upper_zero | apb_prdata bits 31 to 16 are 0 |
| read_held | apb_prdata bits 15 to 0 are a count that the counter held before the deciding edge |
| read_recent | a count returned under read_held was held within the RECENT_CYCLES pclk periods before the deciding edge |

Each assertion compares the read with a free constant, watched, and records
the pclk periods in which the counter held that value, so the proof covers
every value that a read can return. A value counts as held in a period if the
counter had it at any time after the previous pclk edge and up to the edge
that ends the period. RECENT_CYCLES is 4, so read_recent states the bound of
the interface specification (4.1) in the same terms. The proof needs no
invariant, because cpr_regs holds no count that is older than its pipeline.

Four is the smallest bound that proves. A read returns the sample taken three
pclk edges before its deciding edge, and that sample can hold the count from
before the last core edge. A read that the flag masks returns 0, and the flag
was sampled two edges before the deciding edge, up to 16 core periods after
the clear. In both cases the counter can have last held the value in the
period that ends three edges before the deciding edge.

## 2 Model

The proof rests on the assumptions in the following table. One formal cycle
stands for one pclk period, and cycle n ends at pclk edge n.

| Item | Assumption |
|---|---|
| Clocks | pclk and clk share the formal clock. The clk side of cpr_regs drives only run_clk and qam16_clk, which nothing on the pclk side reads. Each pclk period holds 10 or 11 core edges (10 ns over 0.970 ns), chosen freely. |
| Count | Before the last core edge of a period the count rises by at most one per core edge, from the count left at the previous pclk edge, or from 0 after a clear. At the last core edge it clears, increments or holds. Every rate of increments up to one per core cycle is therefore covered. |
| Clear | rst can be high at any core edge, in any pattern, including pulses shorter than the minimum reset length. The count is 0 at every edge at which rst is high. The flag is high from that edge until 15 edges after the last one at which rst was high, as in cpr_seq. |
| Skew | The constraints bound every path from clk to pclk, the flag included, to one core period. Each first stage therefore takes its bit from the last core edge before the pclk edge or from the edge before that, chosen bit by bit and for the flag on its own. |
| APB | An access phase with the same address, direction and data follows every setup or wait cycle, and penable is high only then. prst, presetn, rst and test_mode are free. |
| Start | The synchronizers have no reset. The count stands still and rst is low for the first three cycles, as under the power-up reset, and reads are judged from the fourth cycle. |

The proof does not cover the following.

- The clk side is a model. A change of the count or flag logic in cpr_seq, or
  of their connection in cpr_slice, is not seen by the proof.
- The skew bound is taken from the constraints. Static timing checks it.
- A first stage that goes metastable is taken to resolve to the old or the new
  bit. The mean time between failures of the synchronizers is not covered.
- The clock ratio is fixed at 10 or 11 core edges per pclk period, without
  jitter.

## 3 Running

```
tests/crossing_checks/run.sh
```

The script proves the properties on rtl/cpr_regs.sv, and then checks the proof
on the bad inputs in the following table. It exits non-zero unless the first
proof passes and every bad input fails in the base case on its own assertion
alone. With --design it proves rtl/cpr_regs.sv alone, which the planted fault
C3 of the sign-off configuration uses. WORK sets the work folder
(build/crossing_checks by default). The proof is a k-induction of depth 12
with Yices.

| Bad input | Change | Expected failure |
|---|---|---|
| recent_3 | rtl/cpr_regs.sv with RECENT_CYCLES = 3 | read_recent |
| no_mask.patch | the registered code is decoded without the mask | read_held |
| mask_without_register.patch | the mask is applied to the synchronized code, without errors_gray_last | read_held |
| two_samples_agree.patch | release 1.1's rule, a code taken only when two samples agree, with the clk reset idle | read_recent |

The last input is run with CLEARS = 0, which keeps rst low. With clears it
fails on read_held instead. There rst pulses of one clk cycle, 10 cycles
apart, clear the count at 5 twice, and both pclk samples take Gray 0x0005,
which decodes to 6. Such pulses are shorter than the minimum reset length.

## 4 Results

The proofs gave the results in the following table, on the RTL of commit
d6c4915. The whole script took 4.4 s.

| Input | Result | Time |
|---|---|---|
| rtl/cpr_regs.sv | PASS, successful proof by k-induction | 1 s |
| recent_3 | FAIL, read_recent in the base case at step 7 | under 1 s |
| no_mask.patch | FAIL, read_held in the base case at step 7 | under 1 s |
| mask_without_register.patch | FAIL, read_held in the base case at step 6 | under 1 s |
| two_samples_agree.patch | FAIL, read_recent in the base case at step 8 | under 1 s |

In the trace of recent_3 the count stands at 0x1FFB, rises to 0x1FFF at the
next-to-last core edge of cycle 3 and to 0x2000 at the last one. The first
stage of bit 13 takes the old bit, so Gray 0x1000 is sampled at edge 3. The
read decided at edge 6 returns 0x1FFF, which the counter last held in cycle 3.

In the trace of no_mask the count stands at 0x4FFF (Gray 0x6800) and is
cleared at the last core edge of cycle 3. The first stages take Gray 0x0800,
with bit 11 old and bits 13 and 14 new, which decodes to 0x0FFF. The read
decided at edge 6 returns 0x0FFF, a count that the counter never held.

In the trace of mask_without_register the count stands at 0x2EEB (Gray
0x399E) and is cleared at the last core edge of cycle 3. At edge 3 the first
stages take Gray 0x180E and the flag's first stage takes the old 0. In cycle 5
the synchronized code is 0x180E and errors_clearing is still low, so the read
decided at edge 5 returns 0x100B, a count that the counter never held. With
errors_gray_last the code would reach the decoder in cycle 6, when
errors_clearing is high.

In the trace of two_samples_agree the count stands at 0xC1F5 up to edge 2 and
then reads 0xC200, 0xC207, 0xC211, 0xC215 and 0xC218 at edges 3 to 7. No two
successive samples agree after edge 2, so the kept code stays Gray 0xA10F, and
the read decided at edge 7 returns 0xC1F5. The counter last held that count at
the start of cycle 3, more than four pclk periods before edge 7.
