include = ["signoff/sbf_top.limits.toml", "signoff/sbf_top.power.toml"]
design = "designs/sbf_top.json"
patience = 4

[files]
synth = "build/sbf_top/1_synth.v"
odb = "build/sbf_top/6_final.odb"
gds = "build/sbf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbf_top/func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/sbf_top/func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbf_top/shift.sdc"]

# the memories inside the partitions, black boxes with no layout: their LEF and Liberty let the
# checks take them as their LEF pins at this level too, as the partition's own run does
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[[macro]]
name = "sbf_antenna"
lef = "build/sbf_antenna/views/sbf_antenna.lef"
gds = "build/sbf_antenna/6_final.gds"
lib = { slow = "build/sbf_antenna/views/sbf_antenna_slow.lib", fast = "build/sbf_antenna/views/sbf_antenna_fast.lib", typical = "build/sbf_antenna/views/sbf_antenna_typical.lib" }
# the partition's own sign-off run, as make signoff writes it, gives each copy's power
report = "build/signoff/sbf_antenna/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flip-flops are swapped in and stitched after synthesis, and the RTL ties their scan outputs to 0"

# the power handshake keeps its 400 ps budget in shift too
[[timing.port]]
name = "pwr_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["shift"]

# scan ports, the shift mode of the other functional ports, and every port's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# crossings between dfe_clk and clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.read_gray[*]_reg", "u_crossing.u_write_gray_sync.async_in[*]_reg", "u_crossing.read_held_reg", "u_crossing.u_write_held_sync.async_in_reg"]
reason = "the crossing FIFO's Gray pointers and each side's held-in-reset flag, each through a two-stage synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.g_entry[*].entry[*]_reg"]
to = ["slot_tag[*]_reg", "slot_word[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.stage1_n_reg", "u_main_reset_sync.stage2_n_reg", "u_main_reset_sync_dfe.stage1_n_reg", "u_main_reset_sync_dfe.stage2_n_reg"]
reason = "the main reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["dfe_rst_n"]
to = ["u_dfe_reset_sync.stage1_n_reg", "u_dfe_reset_sync.stage2_n_reg", "u_dfe_reset_sync_clk.stage1_n_reg", "u_dfe_reset_sync_clk.stage2_n_reg"]
reason = "the DFE reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_ant*.scan_in"]
reason = "scan data, false-pathed in the functional modes, where scan_en holds every scan mux of the partitions on its functional input"
