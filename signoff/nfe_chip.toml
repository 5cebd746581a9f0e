# ============================================================================
# nfe_chip.toml  Sign-off configuration of the NFE-1 chip
# ============================================================================

include = "signoff/nfe_chip.limits.toml"
design  = "design.json"

# The decks run in tiles on this 6.8 mm2 die, and a whole run takes close to
# an hour, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/synth/nfe_chip.v"
def   = "build/pnr/7_eco.def"
gds   = "build/pnr/7_eco.gds"

# ============================================================================
# Core power
# ============================================================================
# Release 1.3 drew 25.470 mW in the core at the peak workload (46.938 mW
# less 21.468 mW in the pads, mode func, typical corner); release 2.0 draws
# at most 85 % of that
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 21.649

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ============================================================================
# Corners, with the pad Liberty of each
# ============================================================================
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Macros
# ============================================================================
# the bench's models of the kit macros can hold a stuck bit for the BIST run
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

# ============================================================================
# Port timing
# ============================================================================
# The host_in_stop flop takes host_clk from the pad net ahead of the tree, so
# that its launch meets the 4.5 ns output budget through the 3.5 ns pad
[[timing.offset]]
name   = ["u_stop_out.*"]
reason = "the host_in_stop flop is clocked from the host clock pad ahead of the tree, about 1.8 ns before the tree's mean, so that its launch meets the 4.5 ns output budget through the 3.5 ns output pad"

# The board's 5 pF load lies above every pad's own limits of 1.2 pF and
# 1.2 ns, while the pads' delay tables reach 10 to 30 pF
[[timing.macro_pin]]
name   = ["u_pad_*/pad"]
reason = "the board loads every pad with 5 pF, above the pads' own capacitance and slew limits of 1.2 pF and 1.2 ns, which no pad meets; the delay tables reach 10 to 30 pF"

# ============================================================================
# Scan
# ============================================================================
# The layout swaps every flop for a scan flop and stitches eight chains from
# host_in_data[7:0] to the scan-out muxes of host_out_data[7:0]
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops and chains are added by the layout after synthesis; in functional mode scan_en and test_mode are low"

# ============================================================================
# Pad ring
# ============================================================================
# The kit's I/O cells and the platform's bond pad, from the views that the
# layout was made with
[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler200"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler400"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler1000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler2000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler4000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_IOPadIn"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib  = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadInOut16mA"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib  = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib  = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadTriOut16mA"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib  = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadVss"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
model = ["tb/pad_models.sv"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
model = ["tb/pad_models.sv"]

[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = "flow/views/bondpad_70x70.lib"
model = ["flow/views/bondpad_70x70.v"]

# ============================================================================
# Decks
# ============================================================================
# The rules that a release runs, as allowed over 10,000 cells
[decks]
extra_rules = false

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["onfi_wp_n", "spi_sclk", "spi_mosi", "spi_cs_n"]
reason = "asynchronous pins, each taken through a two-stage synchronizer into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link.u_inbound_fifo.read_gray", "u_core.u_link.u_inbound_fifo.write_gray", "u_core.u_link.u_token_fifo.read_gray", "u_core.u_link.u_token_fifo.write_gray", "u_core.u_link.u_word_fifo.read_gray", "u_core.u_link.u_word_fifo.write_gray", "u_core.u_onfi_cdc.g_stage[*].u_fifo.read_gray", "u_core.u_onfi_cdc.g_stage[*].u_fifo.write_gray", "u_core.u_onfi_cdc.u_cmd_fifo.read_gray", "u_core.u_onfi_cdc.u_cmd_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_onfi_cdc.g_underrun[*].u_pulse.source_toggle"]
reason = "toggle events, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_onfi_cdc.u_status_mirror.published", "u_core.u_onfi_cdc.u_id_mirror.published"]
reason = "sampled copies, republished at most once in three core cycles, each bit through a two-stage synchronizer on every ONFI edge and taken only where a sample equals the one before it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_lun[*].u_lun.status"]
reason = "the ready bit of each LUN's status, a level through a two-stage synchronizer into the front end; the other bits reach the ONFI domain only through the status copy"

[[crossing]]
scheme = "reset"
from   = ["u_core.g_lun[*].u_lun.head_hold"]
reason = "the head hold of a column change, a level from one register, clears both stages of its synchronizer at once, so that it reaches the front end while CLK is stopped, and is released through the two stages on the ONFI clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_spi.link_soft_reset", "u_core.u_spi.onfi_soft_reset"]
reason = "the pin and the two soft reset pulses assert asynchronously and are released through the reset synchronizers of each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_onfi_cdc.g_stage[*].u_fifo.g_entry[*].g_gated.value", "u_core.u_onfi_cdc.u_cmd_fifo.g_entry[*].g_gated.value", "u_core.u_link.u_word_fifo.g_entry[*].g_gated.value", "u_core.u_link.u_inbound_fifo.g_entry[*].g_gated.value", "u_core.u_link.u_token_fifo.g_entry[*].g_plain.value"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "static"
from   = ["u_core.u_onfi_cdc.g_head[*].g_word[*].head_register", "u_core.g_lun[*].u_lun.start_word", "u_core.g_lun[*].u_lun.start_pair", "u_core.g_lun[*].u_lun.start_endless"]
reason = "head words and each stream's start are written only while the target's R/B# is low, within tCCS of a column change, or while the target's head hold is set; the hold reaches the front end without an ONFI clock edge, and the front end reads them only after R/B# rises, tCCS has passed or two ONFI clocks after the hold has fallen, which is at least one core cycle after the last head word is written"

# ============================================================================
# Clock-domain crossings in scan capture
# ============================================================================
# In test mode every reset synchronizer passes rst_n straight through. The
# tester moves rst_n only in the reset patterns, in cycles that pulse no clock
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_n"]
reason = "in test mode rst_n reaches every flop's reset pin past the synchronizers; the capture protocol moves it only in the reset patterns, in cycles that pulse no clock, at least 45 ns from any edge"

# The scan outputs show the last flop of each chain outside the host domain,
# as the layout's scan report (3_place_scan.rpt) names them. The tester
# strobes them in the capture's first cycle, which pulses no clock, and in
# the unload
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_core.u_onfi_cdc.u_id_mirror.g_sync[25].u_sync.stage2", "u_core.u_onfi_cdc.u_id_mirror.published[24]", "u_core.u_onfi_cdc.u_id_mirror.published[13]", "u_core.g_lun[1].u_lun.u_timer.count[14]", "u_core.u_link.u_protocol.g_entry[3].buffer[0]", "u_core.u_link.u_protocol.g_entry[0].row[2]", "u_core.u_link.u_word_fifo.g_entry[31].g_gated.value[5]"]
to     = ["host_out_data"]
reason = "the last flop of each chain drives its scan output in test mode; the tester strobes the outputs only in the capture's first cycle, which pulses no clock, and in the unload, where every clock pulses together as in shift"

# ============================================================================
# Power: the peak workload of the bench, between its window figures
# ============================================================================
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
