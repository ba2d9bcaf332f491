# Constraints common to every mode, by clock and interface

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ts_clk -period $ts_period [get_ports ts_clk]
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.9 [get_clocks ts_clk]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Loads and drive
# Outputs other than TS drive a short board trace and one CMOS input, taken as 5 pF.
set_load 10.0 [get_ports ts_out_*]
set_load 5.0 [get_ports {spi_miso cue_irq scan_out*}]
set_max_fanout 8 [current_design]
set_input_transition 1.0 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings
set fast_ts [expr {min($core_period, $ts_period)}]
set fast_spi [expr {min($core_period, $spi_period)}]
set fast_ts_spi [expr {min($ts_period, $spi_period)}]

# The three clocks are asynchronous. Every crossing goes through a synchronizer, a Gray-coded FIFO pointer
# or, in shift, a lockup latch, so its data path is bounded by one period of the faster clock and has no
# hold check. No path runs from ts_clk to spi_sclk, so that direction has no bound.
set_max_delay $fast_ts -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_max_delay $fast_ts -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_max_delay $fast_spi -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_max_delay $fast_spi -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay $fast_ts_spi -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks ts_clk]

# TS ports
# Budgets count from the edge at the ts_clk pin, so the capture and launch tree is part of the budget.
set ts_inputs [get_ports {ts_net_* ts_ins_*}]
set_input_delay -clock ts_clk -max 24.0 $ts_inputs
set_input_delay -clock ts_clk -min 2.0 $ts_inputs
set_output_delay -clock ts_clk -max 24.0 [get_ports ts_out_*]
set_output_delay -clock ts_clk -min 0.0 [get_ports ts_out_*]

# SPI
# A mode 0 host changes spi_mosi and spi_cs_n on the falling edge of spi_sclk, and we capture them on the
# next falling edge, a full period later. spi_miso is launched on the rising edge and sampled on the next one.
set_input_delay -clock spi_sclk -clock_fall -max 18.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n also enters a core_clk reset synchronizer, which asserts the frame reset. That path counts from
# the spi_sclk edge of the input delay, so its bound is the input delay plus one core period.
set_max_delay [expr {18.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# Reset and BIST request
# rst_n and mbist_en are asynchronous and enter through synchronizers. Their paths are bounded by one
# core period so that an edge reaches every first stage within a cycle, and have no hold check.
# The input delay of zero only makes the paths timed, and the bound replaces it.
set_input_delay -clock core_clk 0.0 [get_ports {rst_n mbist_en}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n mbist_en}]
set_false_path -hold -from [get_ports {rst_n mbist_en}]

# Ports timed against the core clock at its pin
# Like the TS and SPI budgets, these count from the edge at the core_clk pad, so the tree is part of them.
set core_outside {-clock core_clk}

# Scan inputs
# The tester drives scan_in against core_clk, half a period ahead of the edge. The budget holds in every mode,
# because the scan data pins keep their setup check when scan_en is low.
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]

# Interrupt
# The host samples cue_irq with its own clock, one nanosecond outside.
set_output_delay {*}$core_outside -max 1.0 [get_ports cue_irq]
set_output_delay {*}$core_outside -min 0.0 [get_ports cue_irq]
# cue_irq keeps each level for two core cycles or more (the register file waits a cycle after each change, and
# the bench asserts it at every core edge), so its pad path takes two core periods: from the tree's 5 ns the 16 mA
# pad alone takes 3.9 ns into 5 pF at the slow corner.
set_multicycle_path 2 -setup -to [get_ports cue_irq]
set_multicycle_path 1 -hold -to [get_ports cue_irq]
