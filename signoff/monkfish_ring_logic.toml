# CLOCKS
# The tester drives fab_clk with ring_clk in shift, and the shift constraints time them as one synchronous
# pair. Elsewhere the constraints bound their crossings as asynchronous, so those are still searched.
related_clocks = [["fab_clk", "ring_clk"]]

# SCAN
# The flops become scan flops, and the chains and their lockup latches are put in during layout, so the
# netlists are compared with the enable held off. The chains rewire the block's scan ports, which are
# left out, and the tiles' scan inputs, which are held at 0 in both netlists.
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow, after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch where a chain enters a tile and where it changes clock, and the latches sit on the chains alone"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave serves SEQ and NONSEQ alike and answers IDLE and BUSY with a zero-wait OKAY, so it reads only bit 1 of HTRANS, and no register has a field above bit 7, so HWDATA bits 31 to 8 are never stored"

# TOGGLE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_toggle", "u_registers.read_toggle"]
to = ["u_ring_registers.u_request_sync.meta_q"]
reason = "configuration and counter-read request toggles from the register block into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_registers.config_seen_q", "u_ring_registers.read_ack_q"]
to = ["u_registers.u_ack_sync.meta_q"]
reason = "acknowledge toggles of the configuration and counter-read requests, back into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle", "u_tap.status_request"]
to = ["u_mbist.u_start_sync.meta_q", "u_mbist.u_request_sync.meta_q"]
reason = "MBIST start and status request toggles from the TAP into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack_q"]
to = ["u_tap.u_ack_sync.meta_q"]
reason = "acknowledge toggle of the MBIST status request, back into the tck domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy_q"]
to = ["u_registers.u_busy_sync.meta_q"]
reason = "MBIST busy level from its ring-domain register into the STATUS register"

# HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_registers.config_payload"]
to = ["u_ring_registers.cfg_age_limit", "u_ring_registers.cfg_class2_fill", "u_ring_registers.count_enable_q", "u_ring_registers.count_clear_q"]
reason = "the payload is loaded with its request toggle and held until the acknowledge returns, and the ring side loads it on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_address"]
to = ["u_ring_registers.read_data"]
reason = "the counter address is loaded with its request toggle and held until the acknowledge returns, and the ring side reads it on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.read_data"]
to = ["u_registers.ring_data_q"]
reason = "the counter value is loaded a cycle before the acknowledge toggle and held, and the fabric side takes it once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_snapshot"]
to = ["u_tap.status_copy_q"]
reason = "the snapshot is loaded with the acknowledge toggle and held until the next request, and the TAP copies it once the synchronized acknowledge matches the request"

# RESET SYNCHRONIZERS
# The reset pins are asynchronous in func and mbist. Capture holds them released, and shift times them
# against the shift clock.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.*", "u_ring_fab_reset_sync.*", "u_ring_tap_reset_sync.*", "u_fab_ring_reset_sync.*", "u_tck_ring_reset_sync.*", "u_registers.u_link_reset_sync.meta_q"]
modes = ["func", "mbist"]
reason = "the ring reset pin clears its own domain's synchronizer and both halves of the ring's crossings into the fabric and tck domains. The fabric half's link reset, which the pin clears without a clock, is taken by the register block through a two-flop synchronizer of fab_clk before any use"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.*", "u_ring_fab_reset_sync.*", "u_registers.u_reset_sync.meta_q", "u_ring_registers.u_link_reset_sync.meta_q"]
modes = ["func", "mbist"]
reason = "the fabric reset pin clears its own domain's synchronizer and both halves of the configuration crossing. The resets that the pin clears without a clock are taken by each half of the crossing through a two-flop synchronizer of that side's clock before any use"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tck_ring_reset_sync.*", "u_ring_tap_reset_sync.*", "u_mbist.u_link_reset_sync.meta_q"]
modes = ["func", "mbist"]
reason = "TRST clears both halves of the MBIST crossing. The ring half's link reset, which TRST clears without a clock, is taken by the MBIST sequencer through a two-flop synchronizer of ring_clk before any use"

# RESET ASSERTION
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_registers.phase_q", "u_registers.write_q", "u_registers.ring_q", "u_registers.index_q", "u_registers.ready_q", "u_registers.resp_q", "u_registers.count_enable_q", "u_registers.clear_pending_q", "u_registers.age_limit_q", "u_registers.class2_fill_q", "u_registers.u_busy_sync.*"]
modes = ["func", "mbist"]
reason = "the path runs through the synchronizer's test_mode bypass, which at test_mode 0 passes only the synchronizer's output, so the pin acts by clearing the synchronizer without a clock. The fabric reset only clears the data phase and the configuration registers, all together and for at least 4 cycles, so a flop that misses the first edge is cleared at the next. The crossing takes the fabric reset only through its own two-flop synchronizer, and the data phase leaves the reset on the same edge as that synchronizer. The release comes from the synchronizers on fab_clk"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_registers.*", "u_mbist.*"]
modes = ["func", "mbist"]
reason = "the path runs through the ring reset synchronizer's test_mode bypass, which at test_mode 0 passes only the synchronizer's output, so the pin acts by clearing the synchronizer without a clock. The ring reset only clears the configuration copy, the counters and the session state, each group together and for at least 4 cycles. The link resets of the crossings reach both units only through their own two-flop synchronizers. The release comes from the synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "trst_n"]
to = ["u_tap.start_toggle", "u_tap.status_request", "u_tap.waiting_q", "u_tap.status_copy_q", "u_tap.u_ack_sync.*"]
modes = ["func", "mbist"]
reason = "the path runs through the tck reset synchronizer's test_mode bypass, which at test_mode 0 passes only the synchronizer's output. The TAP's crossing registers are cleared by it without a clock, so that they clear while tck is stopped, and are released by it on tck"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["reset_hold_q", "reset_early_q", "reset_final_q", "eng_reset_hold_q", "eng_reset_early_q"]
modes = ["func", "mbist"]
reason = "the ring reset's distribution stages, and the engine ports' stages beside them, are set by the pin without a clock, so that no tile runs from its power-up state. Their set is released while the ring reset synchronizer still holds their inputs at 1, so they cannot go metastable, and they then release one cycle apart on ring_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state_q", "u_tap.instruction_q", "u_tap.ir_shift_q", "u_tap.dr_shift_q", "u_tap.tdo", "u_tap.tdo_en"]
modes = ["func", "mbist"]
reason = "IEEE 1149.1 resets the TAP asynchronously with TRST and holds TMS at 1 while TRST is released, so the controller stays in Test-Logic-Reset, where each of these registers loads its reset value again"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_tile*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "a chain that ends its top segment on fab_clk flops enters its tile through a fab_clk lockup latch. The tile's flops take their scan input only while scan_en is 1, which is held at 0 in these modes, and in shift fab_clk and ring_clk are one synchronous pair, where the latch holds the bit for half a period"
