include = "signoff/jabiru_gmp.limits.toml"
design = "design.json"

# about 170,000 placed instances: every tool gets four times its usual time
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/jabiru_gmp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/jabiru_gmp/$variant/6_final.odb"
gds = "build/flow/results/asap7/jabiru_gmp/$variant/6_final.gds"

# Modes

[[mode]]
name = "rate_a"
sdc = ["constraints/jabiru_gmp_rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/jabiru_gmp_rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/jabiru_gmp_scan_shift.sdc"]

# Register files

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Scan

# Scan shift domain clocks
# Each is TCLK below one test clock mux (constraints/jabiru_gmp_scan_shift.sdc),
# so each takes TCLK's period and uncertainty from the limits.
[[timing.clock]]
name = ["TCLK_LINE"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["TCLK_CLIENT"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["TCLK_AHB"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by flow/scan_insert.tcl after global placement"

# Ports that the AHB-Lite slave does not need

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with ERROR: other sizes and unmapped addresses read as 0 with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "HTRANS bit 1 alone tells a transfer (NONSEQ or SEQ) from IDLE and BUSY, and no register has a bit 29 or 30"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_ingress.wp_gray", "u_tx_pack.rp_gray", "u_rx_extract.rx_wp_gray", "u_rx_egress.rx_rp_gray"]
reason = "FIFO pointers cross as Gray codes."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.line_request", "u_ahb_regs.line_ack", "u_ahb_regs.client_request", "u_ahb_regs.client_ack"]
reason = "request and acknowledge levels of the apply handshake into the line and client domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_egress.cl_rx_empty", "u_rx_extract.rx_held", "u_cm_cn.tx_hold", "u_cm_cn.tx_drained"]
reason = "status levels that hold for many cycles of both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_ingress.wp"]
reason = "the top bit of a binary write pointer equals the top bit of its Gray code, so synthesis merges the two flops and the Gray pointer's top bit crosses from the binary register"

[[crossing]]
scheme = "synchroniser"
from = ["u_cm_cn.tx_cmcn_sweep", "u_cm_cn.rx_count_sweep", "u_tx_ingress.count_sweep"]
reason = "table sweep flags, raised a fixed lead longer than the synchroniser before any entry is written"

[[crossing]]
scheme = "synchroniser"
from = ["u_cm_cn.tx_period_toggle", "u_rx_extract.rx_final_toggle"]
reason = "one-cycle events cross as toggles, and the receiver detects each edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.line_batch_toggle", "u_ahb_regs.line_batch_taken", "u_ahb_regs.client_batch_toggle", "u_ahb_regs.client_batch_taken"]
reason = "request toggle and taken level of the status event batches"

[[crossing]]
scheme = "other"
from = ["u_rx_extract.rx_line_flush", "u_rx_egress.rx_client_flush"]
reason = "FIFO flush flags pass one synchroniser stage, one less than the pointers, so a pointer that jumps in a reset is never seen before its flush. The reader masks its fill count with the flag in the same cycle."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ln_rate_b", "u_line_clock_mux.sync_stage_a[1]", "u_line_clock_mux.sync_stage_b[1]"]
gated_by = ["u_ahb_regs.ln_rate_b"]
reason = "the applied rate selects the line clock switch, and each source's enable is taken into the other source's falling-edge synchroniser, so the old enable drops before the new one rises"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "srst_n", "hrst_n"]
reason = "asynchronous resets from outside, each released through its domain's three-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["u_line_reset.sync_stage[2]", "u_client_reset.sync_stage[2]"]
to = ["u_line_ready_sync.sync_stage", "u_client_ready_sync.sync_stage"]
reason = "the ready flags that flush the FIFOs pass one stage, like the flush flags, so that the other side stops before a reset pointer reaches it"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset.sync_stage[2]", "u_client_reset.sync_stage[2]", "u_ahb_reset.sync_stage[2]"]
gated_by = ["test_mode"]
reason = "a domain's synchronised reset tells the other domains, through their own synchronisers, that it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ctrl_rate_sel", "u_ahb_regs.ctrl_slot_blocks", "u_ahb_regs.drain", "u_ahb_regs.cal_used", "u_ahb_regs.cal_chan", "u_ahb_regs.ch_tx_en", "u_ahb_regs.ch_rx_en", "u_ahb_regs.ch_base", "u_ahb_regs.ch_size_log2", "u_ahb_regs.ch_nominal"]
reason = "AHB settings are held while the apply handshake copies them into the line and client registers, and an AHB reset clears them only 16 ns after it has dropped the apply requests"

[[crossing]]
scheme = "qualified"
from = ["tx_count_written", "tx_cmcn_written", "rx_cmcn_written", "rx_count_written"]
reason = "table written flags change only in a reset of the writer's side or in a sweep, and each reader takes its flag with the macro read, which waits out the sweep as it does for the macro data"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.line_batch", "u_ahb_regs.client_batch"]
reason = "an event batch is held by its source until the HCLK side has taken it and the taken level has come back"

[[crossing]]
scheme = "qualified"
from = ["u_rx_extract.rx_row_map", "u_rx_extract.rx_final_len", "u_rx_extract.rx_final_word"]
reason = "the row map and the final word of a channel are held by the line side until the Gray pointer or the final toggle releases them to the client side"

# scan_en is held at 0 with the inserted chains, so it crosses nothing in
# the modes that are searched and is not listed.
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test control, held low in functional use and changed only with the clocks stopped"

# Line clock switch alone, at random source phases

[[extra_bench]]
top = "line_clock_mux_tb"
files = ["tb/line_clock_mux_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]
