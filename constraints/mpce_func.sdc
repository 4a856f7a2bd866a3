# ----------------------------------------------------------------------
# mpce_func.sdc : functional mode constraints (ps, fF)
# ----------------------------------------------------------------------

# ---- core_clk --------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]

# ---- ctrl_clk --------------------------------------------------------

# ctrl_clk is core_clk passed by the divider's clock gate in every second
# cycle, so it is a generated clock on the gate's output with edges 1, 2, 5.
set ctrl_gate [get_cells -hierarchical -filter "ref_name =~ ICGx1*" u_clk_rst*]
if {[llength $ctrl_gate] != 1} {
    error "expected one clock gate in u_clk_rst, found [llength $ctrl_gate]"
}
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -edges {1 2 5} \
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

# ---- next-state reserve (implementation flow only) --------------------

# The decision's next-state path keeps 200 ps of setup slack in revision A0
# for the revision A1 detour through a spare island (doc/plan.rst, 7.5).
# The implementation flow sets MPCE_NEXT_STATE_RESERVE (in ps) and adds it
# to the setup uncertainty of the write-back registers, so that placement
# and repair build that path for the reserve. Sign-off reads this file
# without it, and the reserve is measured there as plain slack.
# An uncertainty set on pins takes the place of the clock's at those
# pins, for hold too, so the hold uncertainty is set there again: without
# it the flow timed hold into the write-back registers 8 ps easier than
# sign-off, and its repairs left u_cmd_pipe.wb_data_1 and wb_data_2 short
# at FF on the layouts of runs q11 to q13.
if {[info exists ::env(MPCE_NEXT_STATE_RESERVE)]} {
    set next_state_clock_pins [get_pins {u_cmd_pipe.wb_data*/CLK}]
    set_clock_uncertainty -setup [expr {30 + $::env(MPCE_NEXT_STATE_RESERVE)}] $next_state_clock_pins
    set_clock_uncertainty -hold 8 $next_state_clock_pins
}

# ---- scan enable -----------------------------------------------------

# Functional mode holds scan_en low. The implementation flow reads this file
# with MPCE_SCAN_EN_FREE set and leaves scan_en free, so that shift paths
# get their hold repair together with the functional paths.
if {![info exists ::env(MPCE_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only in shift, whose 10 ns setup mpce_shift.sdc
    # times, so the flow keeps only its hold check here.
    set_false_path -setup -from [get_ports scan_en]
}

# ---- port electrical -------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# ---- port budgets ----------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# west, transport
set west_inputs  [get_ports {xp_cpl_valid xp_cpl_data[*] xp_req_ready}]
set west_outputs [get_ports {xp_cpl_ready xp_req_valid xp_req_data[*]}]
set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# east, host queue manager
set east_inputs  [get_ports {hq_cmd_valid hq_cmd_data[*] hq_ret_ready}]
set east_outputs [get_ports {hq_cmd_ready hq_ret_valid hq_ret_data[*]}]
set_input_delay  {*}$core_outside -max 500 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# south, AXI4-Lite on ctrl_clk
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$ctrl_outside -max 900 $axi_inputs
set_input_delay  {*}$ctrl_outside -min 0   $axi_inputs
set_output_delay {*}$ctrl_outside -max 900 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0   $axi_outputs

# south, phase and scan
set south_inputs  [get_ports {scan_en scan_in[*]}]
set south_outputs [get_ports {ctrl_clk_phase scan_out[*]}]
set_input_delay  {*}$core_outside -max 500 $south_inputs
set_input_delay  {*}$core_outside -min 0   $south_inputs
set_output_delay {*}$core_outside -max 500 $south_outputs
set_output_delay {*}$core_outside -min 0   $south_outputs

# ---- resets ----------------------------------------------------------

# Both resets are asynchronous at the port and enter two-flop synchronizers,
# so they keep only a bound on wire and buffer delay, and no hold check.
set reset_ports [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
