# Settings that every revision and speed grade shares

# The macros' views with their own power set to zero, so that macro_mw below is each one's whole power
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# The kit's model of this memory does not compile, so the project's own stands in
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]
lib = { slow = "build/views/fakeregfile_32x46.lib", typical = "build/views/fakeregfile_32x46.lib", fast = "build/views/fakeregfile_32x46.lib" }

# Scan flops replace the plain ones after the floorplan and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"

# Reserved and ignored fields of the interface
[[allow]]
what = "unread_input"
names = ["enq_data[0]", "enq_data[1]", "enq_data[2]", "enq_data[3]", "enq_data[4]", "enq_data[5]", "enq_data[6]", "enq_data[7]", "enq_data[8]", "enq_data[9]", "enq_data[10]", "enq_data[11]", "enq_data[12]", "enq_data[13]", "enq_data[14]", "enq_data[15]", "enq_data[16]", "enq_data[17]", "enq_data[18]", "enq_data[19]", "enq_data[20]", "enq_data[21]", "enq_data[22]", "enq_data[23]", "enq_data[40]", "enq_data[41]", "enq_data[42]", "enq_data[43]", "rel_data[0]", "rel_data[1]", "rel_data[2]", "rel_data[3]", "rel_data[4]", "crd_in_data[16]", "crd_in_data[17]", "crd_in_data[18]", "crd_in_data[19]", "crd_in_data[20]", "crd_in_data[21]", "crd_in_data[22]", "crd_in_data[23]", "crd_in_data[24]"]
reason = "fields that the interface specification reserves or ignores: enq_data bits 23:0 and 43:40, rel_data bits 4:0, crd_in_data bits 24:16"

[[allow]]
what = "constant_output"
names = ["crd_out_data[16]", "crd_out_data[17]", "crd_out_data[18]", "crd_out_data[19]", "crd_out_data[20]", "crd_out_data[21]", "crd_out_data[22]", "crd_out_data[23]", "crd_out_data[24]"]
reason = "crd_out_data bits 24:16 are reserved and sent as 0 by the interface specification"

# Crossings between core_clk and mac_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_credit.core_run", "u_credit.u_in_read.read_gray", "u_credit.u_mac.mac_state", "u_credit.u_mac.u_in_write.write_gray", "u_credit.u_mac.u_out_read.read_gray", "u_credit.u_out_write.write_gray"]
reason = "Gray-coded FIFO pointers and the reset handshake states, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_credit.u_out_write.gen_word[*].word"]
to = ["u_credit.u_mac.u_out_read.out_data"]
reason = "FIFO words from core_clk, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_credit.u_mac.u_in_write.gen_word[*].word"]
to = ["u_credit.u_in_read.out_data"]
reason = "FIFO words from mac_clk, read only behind the synchronized write pointer"

# Resets: asserted at any time, released through a synchronizer in their own domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_credit.u_mac.u_core_reset_sync.stage1_q", "u_credit.u_mac.u_core_reset_sync.stage2_q"]
reason = "the core reset pin reaches only reset synchronizers, in the core domain and, to cut crd_out_valid, in the MAC domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["mac_rst_n"]
to = ["u_mac_reset_sync.stage1_q", "u_mac_reset_sync.stage2_q"]
reason = "the MAC reset pin reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["u_mac_reset_sync.stage2_q"]
reason = "the synchronized MAC reset enters the core domain only through the credit manager's own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n"]
to = ["u_credit.u_mac.u_core_reset_sync.stage1_q", "u_credit.u_mac.u_core_reset_sync.stage2_q"]
reason = "in shift both clocks run at 10 ns and the core reset still reaches the MAC domain only through its reset synchronizer"
