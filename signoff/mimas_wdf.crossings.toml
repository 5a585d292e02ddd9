# Mimas-WDF clock-domain crossings

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.first_stage_reg", "u_reset_sync_core.second_stage_reg"]
modes = ["func", "tap", "mbist"]
reason = "Core reset, asserted asynchronously and released on clk through the two-flop reset synchronizer u_reset_sync_core."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.first_stage_reg", "u_reset_sync_ring.second_stage_reg"]
modes = ["func", "tap", "mbist"]
reason = "Ring reset, asserted asynchronously and released on ring_clk through the two-flop reset synchronizer u_reset_sync_ring."

# trst_n is held low in func, and crosses only in tap and mbist
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_sync_tap.first_stage_reg", "u_reset_sync_tap.second_stage_reg"]
modes = ["tap", "mbist"]
reason = "TAP reset, asserted asynchronously and released on tck through the two-flop reset synchronizer u_reset_sync_tap."

# Reset bypass in capture
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["capture"]
reason = "In capture mode test_mode makes each reset synchronizer pass its pin straight through, so the tester drives every reset directly. The tester holds the resets steady around each capture pulse on tck."

# Scan outputs
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "tap", "mbist"]
reason = "The last flop of each scan chain drives scan_out directly. The tester samples scan_out only in shift mode, when every chain is on tck, so its value in the other modes is never used."

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_raised_reg"]
reason = "Request of the four-phase register handshake from the ring_clk domain, two-stage synchronizer u_request_sync in u_registers."

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack_reg"]
reason = "Acknowledge of the four-phase register handshake from the clk domain, two-stage synchronizer u_ack_sync in u_ring. It resets to 1 with the ring, so the node waits for a cut-short acknowledge to drop."

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_reg", "u_ring.request_address[*]_reg", "u_ring.request_data[*]_reg"]
reason = "Access type, address and write data of a ring request, held by u_ring while the request is raised. u_registers uses them only in the cycle that it executes a request seen through u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata[*]_reg", "u_registers.lost_reg"]
reason = "Read data and lost flag of the register handshake, written in the clk cycle that raises the acknowledge and held until the next request. u_ring loads them only when its synchronized acknowledge from u_ack_sync is high."

# MBIST control and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request_reg", "u_tap.group_reg"]
reason = "MBIST request and group from the TAP on tck, a two-stage synchronizer each in u_registers. The TAP changes the group only while the request is low, and the group is sampled three clk cycles after the request edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.status_request_reg"]
reason = "Request of the four-phase MBIST status handshake from the clk domain, two-stage synchronizer u_status_request_sync in u_tap."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_ack_reg"]
reason = "Acknowledge of the four-phase MBIST status handshake from the tck domain, two-stage synchronizer u_status_ack_sync in u_registers. It is set by the TAP reset, so after that reset the TAP takes a word only from a request raised after the core has seen the acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_registers.status_word[*]_reg"]
reason = "MBIST status word, loaded by u_registers on the clk edge that raises the status request and held until the acknowledge has dropped. u_tap loads it only when its synchronized request from u_status_request_sync is high and its acknowledge is low, so every capture shows one value that the clk side held."
