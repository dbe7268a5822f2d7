include = ["signoff/sestri_bf.limits.toml", "signoff/sestri_bf.sources.toml"]
design = "design.json"

# A block of 160,000 placed cells runs each tool several times longer than the defaults allow
patience = 3

[files]
synth = "build/synth/sestri_bf.v"
def = "build/layout/7_eco.def"
gds = "build/layout/sestri_bf.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Line buffer memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Pointers and flags between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.wr_gray", "u_ingest.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.accept_enable", "u_ingest.overflow_toggle", "u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle"]
reason = "single-bit level or toggle, held for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second", "u_adc_reset.second", "u_apb_reset.second"]
reason = "each side of the FIFO and the bridge sees the other domain's reset through a synchronizer on its own clock"

# Held words sampled after a synchronized pointer or toggle
[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.g_entry[*].word"]
reason = "a FIFO word is read only after the write pointer that covers it has passed the core synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
reason = "the held access is sampled in the core only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata", "u_apb_bridge.held_error"]
reason = "the held read data is sampled on pclk only after the acknowledge toggle has passed its synchronizer"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and reaches only the reset synchronizer of its own domain"


# Scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan cells and stitched into eight chains after the floorplan"

# Activity of the sustained workload run
[power]
mode = "func"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"


# Design rule decks
# The kit's extra rules run on one core and take over an hour on a 6 mm2 die;
# a release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so the byte-address bits and the upper half of the write data are ignored, as the interface document states"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the bridge starts an access when psel is seen in the setup phase and holds pready low until it completes, so the access phase needs no separate strobe"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch, open on the low clock phase, where a scan chain passes from one clock domain to the next"
