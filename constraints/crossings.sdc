# ==============================================================================
# crossings.sdc
# Clock-domain crossings and asynchronous inputs
# ==============================================================================

# ------------------------------------------------------------------------------
# Between clk and pclk
# ------------------------------------------------------------------------------

# Status bits, the Gray-coded error count and its clear flag reach pclk
# through two-flop synchronizers. One core period bounds the skew between the
# count's bits and the flag, so that an increment is seen whole or not at all,
# and a sample mixed by the clear is followed within one pclk period by the
# flag, which masks it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# run and qam16 reach clk through two-flop synchronizers. The bound keeps
# their wires short, so that both land within one core cycle.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# A zero input delay gives each reset a start point, and the bounds below then
# replace its setup check.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is sampled by reset_sync in normal operation and reaches every clk
# register directly in scan test. It is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n is asynchronous to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# presetn is sampled by reset_sync in normal operation, reaches every pclk
# register directly in scan test, and is synchronized into clk as a level for
# the run control. It is bounded to one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# presetn is asynchronous to pclk, so it has no hold check.
set_false_path -hold -from [get_ports presetn]
