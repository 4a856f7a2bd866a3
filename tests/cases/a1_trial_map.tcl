# ----------------------------------------------------------------------
# a1_trial_map.tcl : trial gate map for flow/a1_eco.tcl, not the A1 change
# ----------------------------------------------------------------------

# This map only exercises the ECO script on an A0 database and is never
# signed off. It puts two inverters in series into the reset delay of
# axil_regs and an OR with one input tied low in front of the clock
# gate's read request, so that the logic stays as it was.
#
# Columns: gate name, spare cell, inputs (pin, net or 0 for the island's
# tie net), output net, loads that move onto the output (inst/PIN, or
# NET/* for every load of a net in A0).

set a1_gates {
    trial_delay_n  INVx1  {A u_axil_regs.file_rst_delay}            trial_delay_n  {}
    trial_delay    INVx1  {A trial_delay_n}                         trial_delay    {u_axil_regs.file_rst$_DFF_P_/D}
    trial_request  OR2x2  {A u_axil_regs.read_request B 0}          trial_request  {u_axil_regs.read_request/*}
}
