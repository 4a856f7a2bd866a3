# ----------------------------------------------------------------------
# a1_map.tcl : A1 gate map for flow/a1_eco.tcl
# ----------------------------------------------------------------------

# Every A0 net is found here by query on the database that the ECO has
# read: the D, QN or true output of a register by its RTL name, or a net
# by its function of named registers. Nets that synthesis numbers are
# never named, so the map runs unchanged on a new A0 database, and a query
# that finds nothing stops the ECO.

namespace eval a1_map {
    variable block [ord::get_db_block]
    variable registers {}
}

# ---- register index --------------------------------------------------

# Synthesis appends the flop type to the register name
# (u_cmd_pipe.wb_valid$_SDFF_PP0_), and the type changes with the RTL.
# The database keeps the brackets of a bit escaped.
foreach inst [$a1_map::block getInsts] {
    if {[regexp {^([^$]+)\$} [$inst getName] -> register]} {
        dict set a1_map::registers [string map {\\\[ \[ \\\] \]} $register] $inst
    }
}

proc a1_map::register {name} {
    variable registers
    if {![dict exists $registers $name]} {
        error "a1_map: register $name not found"
    }
    return [dict get $registers $name]
}

proc a1_map::pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "a1_map: $name/$pin is not connected"
    }
    return [$net getName]
}

proc a1_map::pin {name pin} {
    return "[[register $name] getName]/$pin"
}

proc a1_map::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc a1_map::is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

proc a1_map::is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc a1_map::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads of a register output, through any buffers and inverters, each
# with the number of inversions in front of it (0: QN, 1: Q).
proc a1_map::output_loads {name} {
    set loads {}
    set front [list [list [[[register $name] findITerm QN] getNet] 0]]
    while {$front ne {}} {
        set next {}
        foreach item $front {
            lassign $item net parity
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend next [list [output_net $inst] $parity]
                } elseif {[is_inverter $inst]} {
                    lappend next [list [output_net $inst] [expr {1 - $parity}]]
                } else {
                    lappend loads [list $iterm $parity $net]
                }
            }
        }
        set front $next
    }
    return $loads
}

# The register's true output, the nearest inverter on its QN tree.
proc a1_map::true_output {name} {
    set front [list [[[register $name] findITerm QN] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_inverter $inst]} {
                    return [[output_net $inst] getName]
                }
                if {[is_buffer $inst]} {
                    lappend next [output_net $inst]
                }
            }
        }
        set front $next
    }
    error "a1_map: no inverter on the output of $name"
}

# ---- nets by function ------------------------------------------------

# Truth tables are integers over the 2^n values of n support nets. Cells
# are read from their ASAP7 names, and a cell of any other kind ends the
# search on its branch.
proc a1_map::cell_table {master inputs full} {
    set kind [regsub {x[0-9p]+(_ASAP7_75t_\w+)?$} $master ""]
    set value {}
    switch -regexp -matchvar match -- $kind {
        {^INV$}            { return [expr {$full ^ [dict get $inputs A]}] }
        {^(BUF|HB\d)$}     { return [dict get $inputs A] }
        {^XOR2$}           { return [expr {[dict get $inputs A] ^ [dict get $inputs B]}] }
        {^XNOR2$}          { return [expr {$full ^ [dict get $inputs A] ^ [dict get $inputs B]}] }
        {^(N?)(AND|OR)(\d)$} {
            lassign $match - invert operation count
            set value [expr {$operation eq "AND" ? $full : 0}]
            foreach pin [lrange {A B C D E} 0 [expr {$count - 1}]] {
                set value [expr {$operation eq "AND" ? $value & [dict get $inputs $pin] : $value | [dict get $inputs $pin]}]
            }
        }
        {^(AO|OA)(\d+)(I?)$} {
            lassign $match - operation sizes invert
            set value [expr {$operation eq "AO" ? 0 : $full}]
            foreach size [split $sizes ""] letter {A B C D} {
                if {$size eq ""} break
                set term [expr {$operation eq "AO" ? $full : 0}]
                set pins [expr {$size == 1 ? [list $letter] : [lmap n [lrange {1 2 3 4} 0 [expr {$size - 1}]] {string cat $letter $n}]}]
                foreach pin $pins {
                    if {![dict exists $inputs $pin]} {
                        set pin ${pin}1
                    }
                    if {![dict exists $inputs $pin]} {
                        return {}
                    }
                    set term [expr {$operation eq "AO" ? $term & [dict get $inputs $pin] : $term | [dict get $inputs $pin]}]
                }
                set value [expr {$operation eq "AO" ? $value | $term : $value & $term}]
            }
        }
        default { return {} }
    }
    return [expr {$invert eq "" ? $value : $full ^ $value}]
}

# The net nearest to the support whose table is the target, where target
# is a command that takes the support's tables and the full mask.
proc a1_map::function_net {support target} {
    set count [llength $support]
    set size  [expr {1 << $count}]
    set full  [expr {(1 << $size) - 1}]
    set tables {}
    set known {}
    for {set i 0} {$i < $count} {incr i} {
        set table 0
        for {set row 0} {$row < $size} {incr row} {
            if {($row >> $i) & 1} {
                set table [expr {$table | (1 << $row)}]
            }
        }
        lappend tables $table
        dict set known [lindex $support $i] $table
    }
    set wanted [{*}$target $tables $full]
    set front $support
    for {set level 0} {$level < 6 && $front ne {}} {incr level} {
        set next {}
        set found {}
        foreach name $front {
            set net [[ord::get_db_block] findNet $name]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_sequential $inst]} continue
                set out [output_net $inst]
                if {$out eq "NULL" || [dict exists $known [$out getName]]} continue
                set inputs {}
                foreach input [$inst getITerms] {
                    if {[$input getSigType] ne "SIGNAL" || [$input getIoType] ne "INPUT"} continue
                    set input_net [$input getNet]
                    if {$input_net eq "NULL" || ![dict exists $known [$input_net getName]]} {
                        set inputs {}
                        break
                    }
                    dict set inputs [[$input getMTerm] getName] [dict get $known [$input_net getName]]
                }
                if {$inputs eq {}} continue
                set table [cell_table [[$inst getMaster] getName] $inputs $full]
                if {$table eq {}} continue
                dict set known [$out getName] $table
                lappend next [$out getName]
                if {$table == $wanted} {
                    lappend found [$out getName]
                }
            }
        }
        if {$found ne {}} {
            return [lindex [lsort $found] 0]
        }
        set front $next
    }
    error "a1_map: no net with the function $target of $support"
}

proc a1_map::all_low {tables full} {
    set value $full
    foreach table $tables {
        set value [expr {$value & ($full ^ $table)}]
    }
    return $value
}

proc a1_map::all_high {tables full} {
    set value $full
    foreach table $tables {
        set value [expr {$value & $table}]
    }
    return $value
}

# write_request & ctrl_rise & ~slave_rst, from their QN nets
proc a1_map::write_take {tables full} {
    lassign $tables write_request ctrl_rise slave_rst
    return [expr {($full ^ $write_request) & ($full ^ $ctrl_rise) & $slave_rst}]
}

# ---- health clear loads ----------------------------------------------

# A0 merges health_clear_valid into handoff_valid. Each load of that
# register is sorted by the registers that it reaches: only the path
# health register, or none of it.
proc a1_map::reaches {iterm} {
    set reached {}
    set seen {}
    set front [list [$iterm getInst]]
    for {set level 0} {$level < 12 && $front ne {}} {incr level} {
        set next {}
        foreach inst $front {
            if {[is_sequential $inst]} {
                dict set reached [string map {\\\[ \[ \\\] \]} [$inst getName]] 1
                continue
            }
            set net [output_net $inst]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lappend next [$load getInst]
                }
            }
        }
        set front $next
    }
    if {$front ne {}} {
        error "a1_map: fan-out of [[$iterm getInst] getName] not closed in 12 levels"
    }
    return [dict keys $reached]
}

proc a1_map::health_loads {parity_wanted} {
    set loads {}
    foreach load [output_loads u_cmd_pipe.handoff_valid] {
        lassign $load iterm parity
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        set reached [reaches $iterm]
        set health [lsearch -all -regexp $reached {^u_failover_sel\.stat_health\[}]
        if {$health eq {}} continue
        if {[llength $health] != [llength $reached]} {
            error "a1_map: [[$iterm getInst] getName] serves both the hand-off and the health clear"
        }
        if {$parity == $parity_wanted} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# ---- A0 nets ---------------------------------------------------------

# Decision terms, as the registers behind the decision take them. The
# valid and type-3 terms include the core reset.
set type3     [a1_map::pin_net u_cmd_pipe.type3_seen D]
set timer     [a1_map::pin_net u_cmd_pipe.timer_op_valid D]
set request   [a1_map::pin_net u_cmd_pipe.req_valid D]
set handoff   [a1_map::pin_net u_cmd_pipe.handoff_valid D]
set write     [a1_map::pin_net u_cmd_pipe.wb_valid D]
set retire    [a1_map::pin_net u_cmd_pipe.ret_valid D]
set give_up   [a1_map::pin_net u_cmd_pipe.handoff_give_up D]
set discard   [a1_map::pin_net {u_cmd_pipe.ret_kind[0]} D]
set state_0   [a1_map::pin_net {u_cmd_pipe.wb_data[0]} D]
set state_1   [a1_map::pin_net {u_cmd_pipe.wb_data[1]} D]
foreach bit {0 1 2} {
    set deciding_path_$bit [a1_map::pin_net u_cmd_pipe.type3_path\[$bit\] D]
    set entry_path_$bit    [a1_map::pin_net u_cmd_pipe.handoff_path\[$bit\] D]
}

# register outputs of the health clear
set type3_seen     [a1_map::true_output u_cmd_pipe.type3_seen]
set timer_valid_n  [a1_map::pin_net u_cmd_pipe.timer_op_valid QN]
set handoff_seen   [a1_map::true_output u_cmd_pipe.handoff_valid]

# register file
set word_0_n       [a1_map::pin_net {u_axil_regs.access_word[0]} QN]
set word_1_n       [a1_map::pin_net {u_axil_regs.access_word[1]} QN]
set access_error   [a1_map::pin_net u_axil_regs.rresp_error D]
set file_rst_n     [a1_map::pin_net u_axil_regs.file_rst QN]
set read_data_1    [a1_map::pin_net {u_axil_regs.axi_rdata[1]} D]
set word_high_zero [a1_map::function_net \
    [lmap bit {2 3 4 5 6 7 8 9} {a1_map::pin_net u_axil_regs.access_word\[$bit\] QN}] a1_map::all_high]
set write_take     [a1_map::function_net \
    [list [a1_map::pin_net u_axil_regs.write_request QN] [a1_map::pin_net u_clk_rst.ctrl_rise QN] \
          [a1_map::pin_net u_axil_regs.slave_rst QN]] a1_map::write_take]
set byte_bit_1     [a1_map::function_net \
    [list [a1_map::pin_net {u_axil_regs.write_strobe[0]} QN] [a1_map::pin_net {u_axil_regs.write_data[1]} QN]] \
    a1_map::all_low]

# ---- gates -----------------------------------------------------------

# Columns: gate name, spare cell, inputs (pin, net or 0 for the island's
# tie net), output net, loads that move onto the output (inst/PIN, or
# NET/* for every load of a net in A0). A flop's output is its QN.
#
# The type-3 rule is built from the register inputs of the decision,
# which are all held low in a core reset:
#   a1_keep               type3 & timer & request (other copies remain)
#   a1_reissue            type3 & timer & !request & !give_up (last copy)
#   type3 & a1_retire_n   not retired (the patch's type3_divert)
# A type-3 decision always writes state done (3), because the decision
# register never holds two kinds of operation at once. Live (1) and
# expired (2) are then done with bit 1 or bit 0 flipped, so each state bit
# is one XOR. The registers without reset (state, ret_kind, handoff_path)
# keep the A0 value in a core reset cycle, when their valid registers
# load 0.
#
# health_clear_valid is no flop of its own. After a type-3 decision,
# timer_op_valid is set exactly for a live last copy, which is either
# reissued (handoff_valid) or retired without a health clear, so
# handoff_valid | (type3_seen & !timer_op_valid) holds the A1 value in
# every cycle. Its loads are split off the A0 handoff_valid by query.
#
# The flag flop sits in a loop of spare gates, whose pins cannot move
# once placed. It is therefore placed first on the inverted read data,
# which has no other load yet, and the next-state gate takes its D over.
set a1_gates [list \
    a1_type3_n       INVx1   [list A $type3]                                  a1_type3_n      {} \
    a1_keep_n        NAND2x1 [list A $type3 B $request]                       a1_keep_n       {} \
    a1_timer         AND2x2  [list A $timer B a1_keep_n]                      a1_timer        [list [a1_map::pin u_cmd_pipe.timer_op_valid D]] \
    a1_request       AND2x2  [list A $request B a1_type3_n]                   a1_request      [list [a1_map::pin u_cmd_pipe.req_valid D]] \
    a1_write         AO22x1  [list A1 $write A2 a1_type3_n B1 $write B2 $timer] a1_write       [list [a1_map::pin u_cmd_pipe.wb_valid D]] \
    a1_last          AND2x2  [list A $type3 B a1_timer]                       a1_last         {} \
    a1_retire_n      NAND2x1 [list A a1_last B $give_up]                      a1_retire_n     {} \
    a1_reissue       AND2x2  [list A a1_last B a1_retire_n]                   a1_reissue      {} \
    a1_handoff       OR2x2   [list A $handoff B a1_reissue]                   a1_handoff      [list [a1_map::pin u_cmd_pipe.handoff_valid D]] \
    a1_discard       AO22x1  [list A1 $type3 A2 a1_retire_n B1 $discard B2 $discard] a1_discard [list [a1_map::pin {u_cmd_pipe.ret_kind[0]} D]] \
    a1_keep          XOR2x1  [list A $timer B a1_timer]                       a1_keep         {} \
    a1_state_0       XOR2x1  [list A $state_0 B a1_reissue]                   a1_state_0      [list [a1_map::pin {u_cmd_pipe.wb_data[0]} D]] \
    a1_state_1       XOR2x1  [list A $state_1 B a1_keep]                      a1_state_1      [list [a1_map::pin {u_cmd_pipe.wb_data[1]} D]] \
    a1_path_0        AO22x1  [list A1 $type3 A2 $deciding_path_0 B1 a1_type3_n B2 $entry_path_0] a1_path_0 [list [a1_map::pin {u_cmd_pipe.handoff_path[0]} D]] \
    a1_path_1        AO22x1  [list A1 $type3 A2 $deciding_path_1 B1 a1_type3_n B2 $entry_path_1] a1_path_1 [list [a1_map::pin {u_cmd_pipe.handoff_path[1]} D]] \
    a1_path_2        AO22x1  [list A1 $type3 A2 $deciding_path_2 B1 a1_type3_n B2 $entry_path_2] a1_path_2 [list [a1_map::pin {u_cmd_pipe.handoff_path[2]} D]] \
    a1_health        AO22x1  [list A1 $type3_seen A2 $timer_valid_n B1 $handoff_seen B2 $handoff_seen] a1_health [a1_map::health_loads 1] \
    a1_health_n      AOI21x1 [list A1 $type3_seen A2 $timer_valid_n B $handoff_seen] a1_health_n [a1_map::health_loads 0] \
    a1_late          AND2x2  [list A $retire B $discard]                      a1_late         {} \
    a1_late_seen     SDFHx1  [list D a1_late]                                 a1_late_seen_n  {} \
    a1_read_data_n   INVx1   [list A $read_data_1]                            a1_read_data_n  {} \
    a1_flag          SDFHx1  [list D a1_read_data_n]                          a1_flag_n       {} \
    a1_word_low      NOR2x1  [list A $word_0_n B $access_error]               a1_word_low     {} \
    a1_word_high     AND2x2  [list A $word_high_zero B $word_1_n]             a1_word_high    {} \
    a1_status_n      NAND2x1 [list A a1_word_low B a1_word_high]              a1_status_n     {} \
    a1_clear_take_n  NAND2x1 [list A $write_take B $byte_bit_1]               a1_clear_take_n {} \
    a1_clear         NOR2x1  [list A a1_status_n B a1_clear_take_n]           a1_clear        {} \
    a1_flag_hold     OAI21x1 [list A1 a1_flag_n A2 a1_clear B a1_late_seen_n] a1_flag_hold    {} \
    a1_flag_next     AND2x2  [list A $file_rst_n B a1_flag_hold]              a1_flag_next    [list a1_read_data_n/*] \
    a1_read_data     OAI21x1 [list A1 a1_flag_n A2 a1_status_n B a1_read_data_n] a1_read_data [list [a1_map::pin {u_axil_regs.axi_rdata[1]} D]] \
]
