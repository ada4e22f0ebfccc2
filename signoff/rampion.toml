include = "signoff/rampion.limits.toml"
design = "design.json"

# the slice's views, which an early run may take from another build of the slice, and the top's
# layout, which a run may take from another layout of the top
[vars]
slice_dir = "build/rampion_slice"
top_dir = "build/rampion"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rampion_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rampion_shift.sdc"]

[[macro]]
name = "rampion_slice"
lef = "$slice_dir/rampion_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/rampion_slice_SS.lib", typical = "$slice_dir/rampion_slice_TT.lib", fast = "$slice_dir/rampion_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "macros/fakeregfile_64x64_tt.lib"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement, so the RTL ties the top's own scan_out bits low"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "no register is wider than eight bits, so APB write data above bit 7 is ignored (Registers)"

[[allow]]
what = "unread_input"
names = [
  "lreq_data[47]", "lreq_data[48]", "lreq_data[49]", "lreq_data[50]", "lreq_data[51]",
  "lreq_data[52]", "lreq_data[53]", "lreq_data[54]", "lreq_data[55]", "lreq_data[56]",
  "lreq_data[57]", "lreq_data[58]", "lreq_data[59]", "lreq_data[60]", "lreq_data[61]",
  "lreq_data[62]", "lreq_data[63]", "lreq_data[64]", "lreq_data[65]", "lreq_data[66]",
  "lreq_data[67]", "lreq_data[68]", "lreq_data[69]", "lreq_data[70]", "lreq_data[71]",
  "lreq_data[72]", "lreq_data[73]", "lreq_data[74]", "lreq_data[75]", "lreq_data[76]",
  "lreq_data[77]", "lreq_data[78]", "lreq_data[79]", "lreq_data[80]", "lreq_data[81]",
  "lreq_data[82]", "lreq_data[83]", "lreq_data[84]", "lreq_data[85]", "lreq_data[86]",
  "lreq_data[87]", "lreq_data[88]", "lreq_data[89]", "lreq_data[90]", "lreq_data[91]",
  "lreq_data[92]", "lreq_data[93]", "lreq_data[94]", "lreq_data[95]"
]
reason = "bits 95:47 of a local request are reserved and ignored (Local requests)"

# the outside world's delays are the same in shift mode
[[timing.port]]
name = ["hsnp_*", "hrsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["lreq_*", "lsnp_*", "lwb_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_apb_n"]
reason = "each reset port is taken as data by a two-stage synchronizer in its own clock, and rst_link_n by a second one in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write_sync.d", "u_ingress.read_gray", "u_ingress.read_bin[6]"]
reason = "Gray write and read pointers of the snoop ingress FIFO, whose top bit is the binary pointer's own"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.published_gray", "u_egress.published_bin[7]", "u_egress.read_gray_link", "u_egress.done_gray_link"]
reason = "Gray count of published messages, Gray read pointer and Gray count of messages taken by the host, of the egress FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_request", "u_control.core_ack"]
reason = "request and acknowledgment of the four-phase handshake between apb_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ctrl_gate_open", "u_control.free_min", "u_control.age_max"]
reason = "quasi-static configuration bits, each with its own synchronizer; the core copy is taken only when two samples in a row agree"

[[crossing]]
scheme = "qualified"
from = ["u_control.paddr"]
reason = "the APB address is held while the request is up, and the core side samples it only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_value"]
reason = "the core register value is held while the acknowledgment is up, and the APB side loads it into prdata only once the synchronized acknowledgment arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.flush_request", "u_egress.flush_done_link", "u_egress.sent_gray_link"]
reason = "core reset flush request into link_clk, its acknowledgment back, and the Gray count of messages begun on hrsp, each stepping one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_egress.published_write"]
reason = "the published write pointer is stable while the flush request is up, and the link side loads it only while the synchronized request is high"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_slice*.scan_in*"]
modes = ["func"]
reason = "scan_en holds every slice's scan muxes on their functional inputs in the functional mode, so the scan_in ports load no register there; the slice's timing view does not show the muxes"
