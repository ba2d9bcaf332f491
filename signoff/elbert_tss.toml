# Elbert-TSS sign-off configuration: implementation paths and project budgets
include = "signoff/elbert_tss.limits.toml"
design = "design.json"
patience = 4

# The flow's output folder; a trial run in another folder is judged with -D flow_out=build/NAME
[vars]
flow_out = "build/flow"

[files]
synth = "$flow_out/synth.v"
odb = "$flow_out/final.odb"
gds = "$flow_out/final.gds"

# Corners, with the pad ring's views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Project budgets for the pins the specification leaves to us
# In shift the TS and SPI ports keep their functional budgets.
[[timing.port]]
name = ["ts_net_*", "ts_ins_*"]
modes = ["shift"]
input_ns = [2.0, 24.0]

[[timing.port]]
name = ["ts_out_*"]
modes = ["shift"]
output_ns = [0.0, 24.0]
load_ff = 10000

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [0.0, 18.0]

# The microcontroller's pin and a short trace are taken as 5 pF.
[[timing.port]]
name = ["spi_miso"]
load_ff = 5000

# Scan, BIST status and interrupt pins
# These budgets are the project's own, since the specification gives none. They count from the core_clk pad, as
# every pad budget does. Outside shift, scan_in arrives half a core period (4.6295 ns) after the edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.629]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 1.0]
load_ff = 5000

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = ["cue_irq"]
output_ns = [0.0, 1.0]
load_ff = 5000

# Board loads on output pads
[[timing.macro_pin]]
name = ["u_pad_ts_out_*/pad", "u_pad_spi_miso/pad", "u_pad_cue_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the board loads (10 pF on TS outputs, 5 pF elsewhere) exceed the pads' Liberty capacitance limits but lie inside their delay tables"

# Lockup latches where a scan chain changes clock domain
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "a scan chain crosses clock domains only through a lockup latch"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement, lockup latches and chain muxes are added after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_input[*].u_input_fifo.read_gray", "u_core.g_input[*].u_input_fifo.write_gray",
  "u_core.g_input[*].u_input_fifo.write_pointer", "u_core.u_output_fifo.read_gray", "u_core.u_output_fifo.write_gray",
  "u_core.u_output_fifo.write_pointer"]
reason = "Gray-coded FIFO pointers, one sync_2ff each; synthesis merges a pointer's top bit with its Gray code's"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.cfg_ins_enable", "u_core.u_regfile.cfg_net_enable"]
reason = "input enables into the TS side through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_back_end.u_out_sched.gap_applied"]
reason = "gap of the last grant, one sync_2ff per bit, taken in ts_tx only after two equal samples; it changes only at a grant, at least 128 byte times apart, and ts_tx loads it at the end of the packet ahead, at least 49 byte times after the change"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle", "u_core.u_ts_tx.underrun_toggle"]
reason = "single-bit toggles, each through its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rst_output_ts.stages", "u_core.u_ts_reset_seen.q"]
reason = "the TS side's reset state, reported to the core clock through sync_2ff for the reset handshake"

[[crossing]]
scheme = "reset"
from = ["spi_cs_n"]
to = ["u_core.u_rst_spi_cs.stages"]
reason = "spi_cs_n high clears the SPI frame logic after two core_clk edges (rst_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_mbist_ctrl.bist_hold", "u_core.u_regfile.core_reset_request",
  "u_core.u_regfile.ts_reset_request"]
to = ["u_core.u_rst_*.stages"]
reason = "chip reset, BIST hold and the register file's reset bits enter each domain through its rst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_input[*].u_input_fifo.entries", "u_core.u_output_fifo.entries"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.data_held", "u_core.u_spi_slave.address_held"]
reason = "held frame fields, taken by the core after the synchronized read or write toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regfile.host_read_data"]
to = ["u_core.u_spi_slave.spi_miso"]
reason = "read data is loaded a few core cycles after the address byte's last edge and first launched 7.5 spi_sclk periods (300 ns) after that edge, and it holds until the next read"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_rst_spi_cs.stages"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI domain has no synchronizer because spi_sclk runs only inside frames; its resets change only while spi_sclk is still, and the release on spi_cs_n falling is timed as recovery"

# Power from the full-load workload
[power]
workload = "test=workload"
mode = "func"
