include = "signoff/zelkova_rae_sq.limits.toml"
name = "zelkova_rae-sq-metal"
design = "$src/design.json"
related_clocks = [["clk", "ctl_clk"]]

# release 3.1's sources are release 3.0's with the set-up lock patched in,
# made by make in a folder of their own. The power window is the virus;
# scripts/store_window.py writes a copy of this configuration for the store
# window, another run of the bench.
[vars]
src = "build/zelkova_rae_sq_metal/src"
final = "build/zelkova_rae_sq_metal/8_metal"
workload = "test=workload,period_ns=8.0"
from = "virus_from_ns"
to = "virus_to_ns"

[files]
synth = "build/zelkova_rae_sq_metal/1_synth/zelkova_rae.v"
def = "$final/zelkova_rae.def"
gds = "$final/zelkova_rae.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "g125", CTL_WINDOW = "crossings" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CTL_WINDOW = "crossings" }

# the kit's own views: the platform's copy of the 512x64 view gives A_DOUT a
# capacitance limit that reads as zero
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# scan ports in the functional mode, held to the result record's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by its own domain's two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after a first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ctl_clk tree to the clk tree, which holds the last control flop's bit through the high phase"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response stays 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned and the control port ignores address bits 1:0"

[[coverage.exclude]]
module = "rae_sequencer"
text = ["error_count <= error_sum[32] ? 32'hFFFFFFFF : error_sum[31:0];"]
reason = "ERR_COUNT saturates only after 2^32 stream errors, over 4.3e9 cycles, which no simulation reaches"

[power]
mode = "func"
workload = "$workload"
from_ns = "$from"
to_ns = "$to"

# the main bench again, with a probe on the resampler's clock gate and a check of its bursts
[[extra_bench]]
top = "zelkova_rae_tb"
files = ["$src/tb/zelkova_rae_tb.sv", "$src/tb/zelkova_rae_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +period_ns=8.0"]

# the status run of the locked bench, which release 3.1's bench gives up
# to the lock run because a bench holds at most 12 runs; the two races runs
# repeat its meetings of a STATUS read with a waiting last beat
[[extra_bench]]
top = "zelkova_rae_tb"
files = ["$src/tb/zelkova_rae_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=status +ctl_delay_ns=0.6 +seed=19 +period_ns=8.0"]

# the main bench again, with probes on the store macros and the clock gates:
# reads per bank and pass against the model's word changes, writes per plane
# of a clean frame, and no gated edge of the correlator, gather or
# interpolator outside their phases
[[extra_bench]]
top = "zelkova_rae_tb"
files = ["$src/tb/zelkova_rae_tb.sv", "tests/power/activity_probe.sv", "tests/power/activity_bind.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +period_ns=8.0", "+test=poses +period_ns=8.0"]

# the hazards of the skipped reads, the collected writes and the idle gates
[[extra_bench]]
top = "rae_power_tb"
files = ["tests/power/activity_probe.sv", "tests/power/rae_power_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=words +period_ns=8.0", "+test=clears +period_ns=8.0", "+test=errors +period_ns=8.0", "+test=beats +period_ns=8.0", "+test=references +period_ns=8.0"]

# release 3.1 against the signed-off layout of release 3.0: a change in the
# signal wiring alone, with spare cells. base_layers holds every cell, fill
# included, with its own layers up to the contacts. The check compares the
# layers that it lists, so these are the ones that must stay as they were,
# the top metals and their vias, which hold the grid and the supply
# landings. Metal1 to Metal5 and Via1 to Via4, which the change rewires,
# are the layers left out.
[frozen]
start = "build/zelkova_rae_sq/7_final/zelkova_rae.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO with the spare cells of release 3.0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
