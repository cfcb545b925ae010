# jijiga_fbc release 1.2: release 1.1's routed block with the ECO of eco/1.2
include = "signoff/jijiga_fbc.limits.toml"
design = "eco/1.2/design.json"
# About 90,000 cells and ten SRAMs: every tool gets three times its time.
patience = 3

[files]
synth = "build/eco-1.2/synth/jijiga_fbc.v"
def = "build/eco-1.2/route/jijiga_fbc.def"
gds = "build/eco-1.2/route/jijiga_fbc.gds"

[frozen]
start = "build/base/final/jijiga_fbc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO's report (build/eco-1.2/patch/patch.changes) lists the same cells: the
# old cones' gates that the new netlist left dead, and the four new flops.
except = [
    "_059221_", "_059365_", "_060673_", "_060697_", "_067215_", "_067231_", "_067248_",
    "_069775_", "_069827_", "_078634_", "_078662_", "_081486_", "_081508_", "_081538_",
    "_081604_", "_081706_", "_081831_", "_082396_", "_086108_", "_086394_", "_086395_",
    "_088864_", "_093188_", "_094363_", "_094711_", "_094714_", "_094716_", "_100414_",
    "_100415_", "_100418_", "_100419_", "_100420_", "_103094_", "_103142_", "_110455_",
    "_110464_", "_110467_", "_110468_", "_112591_", "_112594_", "_112595_", "_112596_",
    "_112597_", "_112598_", "_112599_", "_112601_", "_112602_", "_112603_", "_115242_",
    "rebuffer5634", "rebuffer14339", "rebuffer22380", "remap23597",
    "u_lanes.g_lane[0].sum0_im[35]$_DFF_PP0_", "u_lanes.g_lane[0].sum0_re[35]$_DFF_PP0_",
    "u_lanes.g_lane[1].sum0_im[35]$_DFF_PP0_", "u_lanes.g_lane[1].sum0_re[35]$_DFF_PP0_",
]
reason = "release 1.2 patches the datapath's arithmetic corners and the clock gates' test enable into release 1.1's routed block: the gates of the replaced cones are removed, and the four new accumulator flops are new sinks of the core tree"

[[mode]]
name = "func"
sdc = ["constraints/jijiga_fbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jijiga_fbc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Lockup latches that scan stitching puts between domains on a chain.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, reset tied high) hold a bit for half a cycle where a chain crosses from one clock domain into another"

# The RTL declares the scan ports with the outputs tied low; layout swaps the
# flops and stitches the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; in the application test_mode and scan_en are held low"

# Crossings between the four clock domains, as "Clocks, resets and
# crossings" in the specification describes them.
[[crossing]]
scheme = "synchroniser"
from = ["sup_stop_req"]
to = ["u_clkrst.u_request_sync.stage"]
reason = "supervisor stop request, a level held until the acknowledge answers it, into a two-stage synchronizer of the always-on part"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_read.ptr_gray", "u_rx_fifo.u_write.ptr_gray", "u_tx_fifo.u_read.ptr_gray", "u_tx_fifo.u_write.ptr_gray"]
reason = "4-bit Gray pointers of the eight-entry stream FIFOs; one bit changes per entry"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_read.u_link.up", "u_rx_fifo.u_write.u_link.up", "u_tx_fifo.u_read.u_link.up", "u_tx_fifo.u_write.u_link.up", "u_cfg_cdc.u_cfg_link.up", "u_cfg_cdc.u_core_link.up"]
reason = "link-up levels by which each half of a crossing sees that its peer is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.answer"]
reason = "request and answer toggles of the packet port's register crossing; the fields they announce are held until the toggle returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.u_rx_monitor.toggle", "u_clkrst.u_tx_monitor.toggle"]
reason = "activity toggles of the rx and tx clock monitors, sampled on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.park_req", "u_clkrst.stop_ack", "u_rx_port.parked"]
reason = "levels of the stop handshake (park request, acknowledge, rx parked), each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_port.idle"]
reason = "tx idle, a free-running status that falls whenever a vector reaches the tx port; the stop handshake believes it only after its 32-cycle drain wait, and it rises only after four quiet cycles of the tx port"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "rx reset pin, asserted asynchronously and released through the rx reset synchronizer and the rx monitor's toggle reset"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
modes = ["func"]
reason = "tx reset pin, asserted asynchronously and released through the tx reset synchronizer and the tx monitor's toggle reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg reset pin, asserted asynchronously and released through the cfg reset synchronizer and the stop handshake's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.rx_release", "u_clkrst.tx_release"]
modes = ["func"]
reason = "domain holds of the always-on part assert the rx and tx resets asynchronously and are released through the domain's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.u_write.entry", "u_tx_fifo.u_write.entry"]
to = ["u_rx_fifo.u_read.data", "u_tx_fifo.u_read.data"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_addr", "u_cfg_cdc.held_wdata", "u_cfg_cdc.held_write"]
to = ["u_cfg_cdc.reg_addr", "u_cfg_cdc.reg_wdata", "u_cfg_cdc.reg_write"]
reason = "request fields held by the cfg half, copied by the core half after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.answer_rdata", "u_cfg_cdc.answer_status"]
to = ["u_cfg_cdc.taken_rdata", "u_cfg_cdc.taken_status"]
reason = "answer fields held by the core half, copied by the cfg half after the synchronized answer toggle"
