# ----------------------------------------------------------------------
# mpce_a1.toml : sign-off configuration of revision A1
# ----------------------------------------------------------------------

include = "signoff/mpce.limits.toml"
design  = "eco/mpce_a1.json"

# The A1 bench, model and specification are those of the patched copy:
# the A1 behaviour is specified in doc/interface.rst, section 9, where
# signoff/mpce.toml names doc/plan.rst. The bench runs are A0's, each with
# +a1, and one more for the A1 rules.
#
# The A1 database comes from the metal-only ECO on the routed A0
# database. The synthesized netlist is that of the patched RTL, which the
# equivalence check compares with the changed layout.
[files]
synth = "build/flow/results/asap7/mpce/a1/1_2_yosys_a0_names.v"
odb   = "build/flow/results/asap7/mpce/a1/6_final.odb"
gds   = "build/flow/results/asap7/mpce/a1/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ---- metal-only change -----------------------------------------------

[frozen]
start  = "build/flow/results/asap7/mpce/eco/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "A1 is a metal-only respin on the A0 masks: no cell is added or moved, so placement, the base layers and M1 stay as in A0; the spare flops are already clock-tree sinks; ports, pin shapes, pin order and the outline are fixed for integration"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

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

# The runs of the A1 bench with tb/mpce_checks.sv bound into cmd_pipe and
# timer_wheel, as in signoff/mpce.toml.
[[extra_bench]]
top      = "mpce_tb"
files    = ["build/a1/tb/mpce_ref.sv", "build/a1/tb/mpce_tb.sv", "build/a1/tb/mpce_checks.sv"]
plusargs = [
  "+test=workload +seed=1 +a1",
  "+test=races +seed=2 +a1",
  "+test=failover +seed=3 +a1",
  "+test=onebank +seed=4 +a1",
  "+test=wheel +seed=5 +a1",
  "+test=backpressure +seed=6 +a1",
  "+test=regs +seed=7 +a1",
  "+test=resets +seed=8 +a1",
  "+test=pressure +seed=9 +a1",
  "+test=jointreset +seed=10 +a1",
  "+test=cplcrowd +seed=11 +a1",
  "+test=a1 +seed=10 +a1",
]
