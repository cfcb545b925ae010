# jijiga_fbc release 1.3: release 1.2's routed block with the ECO of eco/1.3
include = "signoff/jijiga_fbc.limits.toml"
design = "eco/1.3/design.json"
# About 90,000 cells and ten SRAMs: every tool gets three times its time.
patience = 3

[files]
synth = "build/eco-1.3/synth/jijiga_fbc.v"
def = "build/eco-1.3/route/jijiga_fbc.def"
gds = "build/eco-1.3/route/jijiga_fbc.gds"

[frozen]
start = "build/eco-1.2/route/jijiga_fbc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO's report (build/eco-1.3/patch/patch.changes) lists the same cells:
# the gates of the stop sequence's old next-state logic that the new netlist
# left dead, the gate_closed register that gate_open replaces with its
# inverter, and the nine new flops.
except = [
    "_062775_", "_062805_", "_062807_", "_062808_", "_062809_", "_062810_", "_062812_",
    "_062813_", "_062815_", "_062817_", "_062820_", "_062822_", "_062823_", "_063256_",
    "_069033_", "_069034_", "_069197_", "_081151_", "_081152_", "_081153_", "_081154_",
    "_081157_", "_081304_", "_088378_", "_094798_", "u_clkrst.gate_closed$_DFFE_PN0P_",
    "rebuffer2861", "rebuffer2862", "rebuffer5188", "u_clkrst.gate_open$_SDFF_PP1_",
    "u_clkrst.u_rxf_peer_down_sync.stage[0]$_DFF_P_",
    "u_clkrst.u_rxf_peer_down_sync.stage[1]$_DFF_P_",
    "u_clkrst.u_sched_parked_sync.stage[0]$_DFF_P_",
    "u_clkrst.u_sched_parked_sync.stage[1]$_DFF_P_",
    "u_clkrst.u_stop_clear_sync.stage[0]$_DFF_P_",
    "u_clkrst.u_stop_clear_sync.stage[1]$_DFF_P_",
    "u_clkrst.u_txf_peer_down_sync.stage[0]$_DFF_P_",
    "u_clkrst.u_txf_peer_down_sync.stage[1]$_DFF_P_",
]
reason = "release 1.3 patches the stop handshake into release 1.2's routed block: its sequence is cleared on core_clk edges through a new two-stage synchronizer, its core-side inputs pass new two-stage synchronizers, and the root gate's enable comes from a new register, so the old next-state gates and gate_closed are removed and the nine new flops are new sinks of the core tree"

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

# Reset crossing into the stop handshake, scheme "synchroniser": the
# scheduler's parked level and the core halves' run flags (peer down),
# u_sched.sched_parked, u_rx_fifo.u_read.u_link.run and
# u_tx_fifo.u_write.u_link.run, which the core reset clears asynchronously,
# pass the two-stage synchronizers u_clkrst.u_sched_parked_sync,
# u_rxf_peer_down_sync and u_txf_peer_down_sync of the stop handshake, which
# only the cfg reset clears. Both sides run on core_clk, so the sign-off's
# crossing search finds no crossing there, and an entry naming them fails as
# matching none (signoff/pending, stop_reset_crossing). The unit bench's
# "core reset in HOLD" case tests it.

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
