# ----------------------------------------------------------------------
# mpce_model.sdc : functional constraints for the Liberty timing models
# ----------------------------------------------------------------------

# ---- core_clk --------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]

# ctrl_clk is not defined here. write_timing_model makes arcs only against
# clocks defined on ports, and drops every check captured by a clock that
# starts inside the block. Without the generated clock, core_clk reaches
# the ctrl_clk registers through the divider's clock gate, so the AXI4-Lite
# arcs relate to core_clk with the gate's latency included. The chip timing
# gives those arcs the two-cycle ctrl_clk period.

# ---- scan enable -----------------------------------------------------

set_case_analysis 0 [get_ports scan_en]

# ---- resets ----------------------------------------------------------

set reset_ports [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
