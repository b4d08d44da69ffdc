# ==============================================================================
# cpr_slice.faults.toml
# Planted faults of the design review findings
# ==============================================================================

# R1: smoother loop of five registers
[[fault]]
patch = "tests/faults/r1_smoother_five_registers.patch"
fails = "bench"

# R2: global freeze of the forward pipeline on sym_in_valid
[[fault]]
patch = "tests/faults/r2_global_freeze.patch"
fails = "bench"

# R3: swap without the never-filled read bank
[[fault]]
patch = "tests/faults/r3_swap_needs_read_out.patch"
fails = "bench"

# R4: clock gates closed during reset
[[fault]]
patch = "tests/faults/r4_gates_closed_in_reset.patch"
fails = "bench"

# R5: pilot weight taken as the pilot symbol
[[fault]]
patch = "tests/faults/r5_pilot_weight_is_symbol.patch"
fails = "bench"

# R6: tap bus stages cleared by rst_n
[[fault]]
patch = "tests/faults/r6_tap_stages_reset.patch"
fails = "bench"

# R7: gain writes accepted during BIST
[[fault]]
patch = "tests/faults/r7_gain_writes_during_bist.patch"
fails = "bench"

# S1: no quarter turn at the position 0 pilot
[[fault]]
patch = "tests/faults/s1_no_turn_correction.patch"
fails = "bench"

# S2: gain writes accepted before STATUS.idle
[[fault]]
patch = "tests/faults/s2_gain_writes_before_idle.patch"
fails = "bench"

# S3: asynchronous assertion of the internal reset
[[fault]]
patch = "tests/faults/s3_async_reset_assertion.patch"
fails = "bench"

# S4: group after a drop continues the slot states
[[fault]]
patch = "tests/faults/s4_drop_keeps_slot_states.patch"
fails = "bench"

# S5: symbols after a reset counted as strays
[[fault]]
patch = "tests/faults/s5_strays_after_reset.patch"
fails = "bench"

# C1: slicer format taken live from CTRL
[[fault]]
patch = "tests/faults/c1_live_format_at_slicer.patch"
fails = "bench"

# C2: run seen before presetn's reset has cleared CTRL
[[fault]]
patch = "tests/faults/c2_run_before_presetn_clears.patch"
fails = "bench"

# C3: GROUP_ERRORS decoded without the clear mask
[[fault]]
name    = "group_errors_unfiltered"
patch   = "tests/faults/c3_group_errors_unfiltered.patch"
command = "bash tests/crossing_checks/run.sh --design"
says    = "design.log does not say"

# C4: GROUP_ERRORS taken only when two pclk samples agree
[[fault]]
patch = "tests/faults/c4_group_errors_agreeing_samples.patch"
fails = "bench"
