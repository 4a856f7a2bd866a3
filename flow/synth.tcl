# ----------------------------------------------------------------------
# synth.tcl : stock synthesis with clock gating before flop mapping
# ----------------------------------------------------------------------

# Clock gating
# Every register group with a common enable gets one ICG, so storage
# entries cost a flop and no hold mux (the kit has no enable flop). SE is
# tied low here and joined to scan_en by scan_swap.tcl after floorplan.
yosys -import
rename dfflibmap stock_dfflibmap

proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
