# ----------------------------------------------------------------------
# mpce_shift.sdc : scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------

# ---- core_clk --------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]

# ---- ctrl_clk --------------------------------------------------------

# In shift the clock gate's test enable is high, so the gate passes every
# core_clk pulse and ctrl_clk runs at the core_clk period.
set ctrl_gate [get_cells -hierarchical -filter "ref_name =~ ICGx1*" u_clk_rst*]
if {[llength $ctrl_gate] != 1} {
    error "expected one clock gate in u_clk_rst, found [llength $ctrl_gate]"
}
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins [get_full_name $ctrl_gate]/GCLK]

# ---- margins ---------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
# The derate is set on the library cell, which write_sdc keeps for the
# later flow stages.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---- scan enable -----------------------------------------------------

# Shift mode holds scan_en high, which selects the scan input of every
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ---- port electrical -------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# ---- port budgets ----------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

set reset_ports [get_ports {core_rst_n ctrl_rst_n}]

# AXI4-Lite on ctrl_clk
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$ctrl_outside -max 3000 $axi_inputs
set_input_delay  {*}$ctrl_outside -min 0    $axi_inputs
set_output_delay {*}$ctrl_outside -max 3000 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0    $axi_outputs

# every other port on core_clk
set core_inputs  [get_ports -filter "direction == input" {xp_* hq_* scan_*}]
set core_outputs [get_ports -filter "direction == output" {xp_* hq_* scan_* ctrl_clk_phase}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ---- resets ----------------------------------------------------------

# Both resets are asynchronous at the port and enter two-flop synchronizers,
# so they keep only a bound on wire and buffer delay, and no hold check.
set_max_delay 3000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
