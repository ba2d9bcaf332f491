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

# The tester drives scan_in half a core period ahead of the edge, and in shift half the 40 ns period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.63]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

# scan_out carries BIST done and fail outside shift; the tester strobes it 1 ns before the next edge.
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

# The host samples cue_irq with its own clock and needs it settled 1 ns before our next edge.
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

# Power from the full-load workload
[power]
workload = "test=workload"
mode = "func"
