# ----------------------------------------------------------------------
# cts_trial.tcl : clock tree alone on a saved placement
# ----------------------------------------------------------------------
#
# Run through the flow's make with RUN_SCRIPT, a WORK_HOME holding a
# 3_place.odb and TRIAL_ARGS, the clock_tree_synthesis arguments as a
# Tcl list. The ctrl_clk gate's delay chain is left as built, so the
# latest register is a ctrl_clk one.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(SET_RC_TCL)
source $::env(FLOW_DIR)/cts_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
puts "TRIAL args: $::env(TRIAL_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match "SDFH*" [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
  set a [get_property $pin arrival_max_rise]
  if {$a ne ""} { lappend arrivals $a }
}
set arrivals [lsort -real $arrivals]
set n [llength $arrivals]
puts [format "TRIAL core_clk flops %d mean %.1f min %.1f p5 %.1f p95 %.1f max %.1f ps" $n \
    [expr {[tcl::mathop::+ {*}$arrivals] / $n}] [lindex $arrivals 0] \
    [lindex $arrivals [expr {$n / 20}]] [lindex $arrivals [expr {$n * 19 / 20}]] [lindex $arrivals end]]
set gaps {}
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set a [get_property [get_pins [get_full_name $icg]/CLK] arrival_max_rise]
  set g [get_pins [get_full_name $icg]/GCLK]
  set fo [get_fanout -from $g -endpoints_only -flat]
  set s 0.0; set k 0
  foreach p $fo { set b [get_property $p arrival_max_rise]; if {$b ne ""} { set s [expr {$s+$b}]; incr k } }
  if {$k > 0 && $a ne ""} { lappend gaps [expr {$s/$k - $a}] }
}
set gaps [lsort -real $gaps]
puts [format "TRIAL icg %d: register minus gate arrival median %.1f max %.1f ps" [llength $gaps] [lindex $gaps [expr {[llength $gaps]/2}]] [lindex $gaps end]]
set nb 0; foreach inst [[ord::get_db_block] getInsts] { if {[string match "clkbuf*" [$inst getName]]} {incr nb} }
puts "TRIAL clock buffers $nb"
report_clock_min_period
exit
