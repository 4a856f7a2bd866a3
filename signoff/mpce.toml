# ----------------------------------------------------------------------
# mpce.toml : sign-off configuration of the mpce block
# ----------------------------------------------------------------------

include = "signoff/mpce.limits.toml"
design  = "design.json"

# The flow variant whose layout is judged: base, or eco after the timing
# ECO on the routed database (make eco). Synthesis is the base's.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/mpce/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/mpce/$variant/6_final.odb"
gds   = "build/flow/results/asap7/mpce/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ---- modes -----------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mpce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpce_shift.sdc"]

# ---- scan ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after synthesis and chained after placement"

# ---- constant outputs and unread inputs ------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) alone, so bit 0 of each response is 0 (doc/interface.rst 2.2)"

[[allow]]
what   = "constant_output"
names  = [
  "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[21]",
  "axi_rdata[23]", "axi_rdata[25]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]",
]
reason = "ID (0x4D504345) is the only register with a field above bit 15, and these bits are 0 in it (doc/interface.rst 5)"

[[allow]]
what   = "constant_output"
names  = [
  "xp_req_data[48]", "xp_req_data[49]", "xp_req_data[50]", "xp_req_data[51]",
  "xp_req_data[52]", "xp_req_data[53]", "xp_req_data[54]", "xp_req_data[55]",
  "xp_req_data[56]", "xp_req_data[57]", "xp_req_data[58]", "xp_req_data[59]",
  "xp_req_data[60]", "xp_req_data[61]", "xp_req_data[62]", "xp_req_data[63]",
]
reason = "bits 63:48 of the request word are 0 (doc/interface.rst 3.5)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored (doc/interface.rst 5)"

[[allow]]
what   = "unread_input"
names  = [
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
  "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
  "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
  "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "no writable field reaches above bit 15 (TICK is the widest), so the upper two bytes and their strobes are dropped (doc/interface.rst 5)"

[[allow]]
what   = "unread_input"
names  = [
  "hq_cmd_data[43]", "hq_cmd_data[44]", "hq_cmd_data[45]", "hq_cmd_data[46]", "hq_cmd_data[47]",
  "hq_cmd_data[48]", "hq_cmd_data[49]", "hq_cmd_data[50]", "hq_cmd_data[51]", "hq_cmd_data[52]",
  "hq_cmd_data[53]", "hq_cmd_data[54]", "hq_cmd_data[55]", "hq_cmd_data[56]", "hq_cmd_data[57]",
  "hq_cmd_data[58]", "hq_cmd_data[59]", "hq_cmd_data[60]", "hq_cmd_data[61]", "hq_cmd_data[62]",
  "hq_cmd_data[63]",
]
reason = "bits 63:43 of the command word are reserved and ignored (doc/interface.rst 3.2)"

[[allow]]
what   = "unread_input"
names  = ["xp_cpl_data[131]", "xp_cpl_data[132]", "xp_cpl_data[133]", "xp_cpl_data[134]", "xp_cpl_data[135]"]
reason = "bits 135:131 of the completion word are reserved and ignored (doc/interface.rst 3.3)"

# ---- reset crossings -------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by two-flop synchronizers"

# ---- internal assertions ---------------------------------------------

# The bench itself stays at the ports. Its runs are repeated with
# tb/mpce_checks.sv bound into cmd_pipe and timer_wheel, which checks the
# arbitration waits, the completion latency against the credit state and
# the reservation table. These runs are part of the coverage and mutant
# checks.
[[extra_bench]]
top      = "mpce_tb"
files    = ["tb/mpce_ref.sv", "tb/mpce_tb.sv", "tb/mpce_checks.sv"]
plusargs = [
  "+test=workload +seed=1",
  "+test=races +seed=2",
  "+test=failover +seed=3",
  "+test=onebank +seed=4",
  "+test=wheel +seed=5",
  "+test=backpressure +seed=6",
  "+test=regs +seed=7",
  "+test=resets +seed=8",
  "+test=pressure +seed=9",
  "+test=jointreset +seed=10",
  "+test=cplcrowd +seed=11",
]
