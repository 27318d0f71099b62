# THE SHARED PART
# Two layouts of one netlist are signed off at two grades each: release 4.0's under signoff/maltonic_wfs.toml and signoff/maltonic_wfs_130.toml, the compact one under signoff/maltonic_wfs_compact.toml and signoff/maltonic_wfs_compact_130.toml. Each of those includes its grade's limits, this file, its layout's file and its own modes.
[vars]
build = "build"

[files]
synth = "$build/synth/maltonic_wfs.v"
def = "$build/$layout/final.def"
gds = "$build/$layout/final.gds"

# EXTRA BENCHES
# The main testbench never enters the TAP's pause and exit-2 states, so this one walks them against a TAP model of its own.
[[extra_bench]]
top = "wfs_tap_pause_tb"
files = ["tests/cases/wfs_tap_pause_tb.sv"]
plusargs = ["+seed=1"]

# MACROS
# Template banks take a model that injects a stuck bit in the bank that +stuck_bank names, and equals the kit's model without it. The bench's scan_status and scan_request runs use it.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/cases/stuck_bit_sram_512x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
         "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
         "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned, so the two lowest address bits are unused, and no register is wider than 12 bits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_request", "u_apb.apb_running", "u_apb.status_ack", "u_apb.cfg_ack", "u_apb.cfg_asking", "u_apb.status_request", "u_mbist.bist_done", "u_mbist.bist_refused", "u_tap.bist_req"]
reason = "four-phase handshakes between pclk and clk_core, the BIST request from tck, and BIST done and the core's refusal of a request held across its reset to tck, each a level from a register through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer"]
to = ["u_apb.cfg_staged"]
reason = "the configuration word is held while cfg_request is high and taken only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
to = ["u_apb.status"]
reason = "the status snapshot is held while status_request is high and taken only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_band_buffer[*].collar.fail", "u_mbist.g_band_buffer[*].collar.fail_addr", "u_mbist.g_template_bank[*].collar.fail", "u_mbist.g_template_bank[*].collar.fail_addr", "u_mbist.noise_state_collar.fail", "u_mbist.noise_state_collar.fail_addr"]
to = ["u_tap.data_shift"]
reason = "BIST results are stable once BIST is done, and the TAP selects them only after its synchronised done flag is set"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through each domain's two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift", "capture"]
reason = "with scan_mode set the resets bypass their synchronisers and are driven by the tester on test_clk"
