# ----------------------------------------------------------------------
# handoff_read.tcl : LEF and Liberty views read into a one-instance top
# ----------------------------------------------------------------------

set dir     $::env(MPCE_HANDOFF_DIR)
set corners {ss tt ff}

# ---- views -----------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $dir/mpce.lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $dir/mpce_$corner.lib
}
read_verilog $::env(MPCE_ROOT)/tests/cases/handoff_top.v
link_design handoff_top

# ---- abstract --------------------------------------------------------

set master [[ord::get_db] findMaster mpce]
if {$master eq "NULL"} {
    error "handoff_read: mpce.lef holds no macro mpce"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "handoff_read: LEF mpce [format %.3f $width] x [format %.3f $height] um"

# Each signal pin is counted by the edge that it touches and its layer.
set supplies {}
array set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    set box [$mterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == [$master getWidth]} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } else {
        set edge north
    }
    incr pins($edge,$layer)
}
foreach key [lsort [array names pins]] {
    puts "handoff_read: LEF pins $key $pins($key)"
}
puts "handoff_read: LEF supply pins [lsort $supplies]"

# Every port of the top must meet a LEF pin and a Liberty pin of each corner.
set ports [get_ports *]
set signal_count [expr {[llength [$master getMTerms]] - [llength $supplies]}]
if {$signal_count != [llength $ports]} {
    error "handoff_read: mpce.lef has $signal_count signal pins for [llength $ports] ports"
}
foreach corner $corners {
    set cell [get_lib_cells -quiet mpce_$corner/mpce]
    if {[llength $cell] != 1} {
        error "handoff_read: mpce_$corner.lib holds no cell mpce"
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {[$master findMTerm $name] eq "NULL"} {
            error "handoff_read: mpce.lef has no pin $name"
        }
        if {[$cell find_liberty_port $name] eq "NULL"} {
            error "handoff_read: mpce_$corner.lib has no pin $name"
        }
    }
}
puts "handoff_read: [llength $ports] ports found in mpce.lef and in the Liberty of [join $corners {, }]"

# ---- timing through the models ---------------------------------------

# Zero external delay at every port, so that each check shows the model's
# own arcs, with the block's clock tree delay propagated.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports core_clk]]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_propagated_clock [all_clocks]
foreach corner $corners {
    puts "handoff_read: corner $corner"
    report_checks -corner $corner -path_delay max -format end -group_path_count 3
    report_checks -corner $corner -path_delay min -format end -group_path_count 3
    report_checks -corner $corner -to [get_ports hq_ret_valid] -format end
    report_checks -corner $corner -to [get_ports axi_rvalid] -format end
}
