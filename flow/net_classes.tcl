# CLOCK AND RESET NETS
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_tree_cell {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc is_clock_gate {inst} { regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName] }

# Every net of the clk_core and clk_ring trees with its kind: root (the port net and the repeater
# after it), tap (into a memory clock pin), gate (into a clock gate), upper (drives a buffer that
# drives more than registers), leaf_driver (drives leaf buffers only) and leaf. Each entry is
# {clock level kind}.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set loads {}
    foreach clock {clk_core clk_ring} {
        set queue [list [[$block findBTerm $clock] getNet] 0]
        while {[llength $queue]} {
            set queue [lassign $queue net level]
            set buffers {}
            set gates 0
            set memories 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    incr memories
                } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr gates
                    if {[output_net $inst] ne "NULL"} { lappend queue [output_net $inst] [expr {$level + 1}] }
                } elseif {[is_tree_cell $inst]} {
                    lappend buffers $inst
                    if {[output_net $inst] ne "NULL"} { lappend queue [output_net $inst] [expr {$level + 1}] }
                }
            }
            dict set loads [$net getName] [list $clock $level $buffers $gates $memories]
        }
    }
    set nets {}
    dict for {name entry} $loads {
        lassign $entry clock level buffers gates memories
        set upper 0
        foreach buffer $buffers {
            lassign [dict get $loads [[output_net $buffer] getName]] - - next_buffers next_gates next_memories
            if {[llength $next_buffers] || $next_gates || $next_memories} { set upper 1 }
        }
        if {$level <= 1} {
            set kind root
        } elseif {$memories} {
            set kind tap
        } elseif {$gates} {
            set kind gate
        } elseif {$upper} {
            set kind upper
        } elseif {[llength $buffers]} {
            set kind leaf_driver
        } else {
            set kind leaf
        }
        dict set nets $name [list $clock $level $kind]
    }
    return $nets
}

# Every net between a register's reset or set pin and the first cell that is not a buffer, tie cells
# excluded. Each entry is {depth driver}, depth counted from the register.
proc reset_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach inst [$block getInsts] {
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] 0 }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {[dict exists $nets [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        dict set nets [$net getName] [list $depth [[$driver getMaster] getName]]
        if {[is_tree_cell $driver]} {
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL"} { lappend queue $input [expr {$depth + 1}] }
        }
    }
    return $nets
}

# Shared tie nets into a register's reset or set pin or into a memory, where a glitch from coupling
# could clear registers or upset a memory. Each entry is {loads kind}, kind being register, memory or
# both. The spare groups' own ties stay within their group and are left out.
proc tie_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set kinds {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict set kinds memory 1
            } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                dict set kinds register 1
            }
        }
        if {[dict size $kinds]} { dict set nets [$net getName] [list $loads [join [lsort [dict keys $kinds]] +]] }
    }
    return $nets
}

# ROUTING RULES
# Clock nets of the named levels route at double spacing, and at double width on Metal4 and Metal5.
# Reset tree nets above the leaves, the root's included, route at double spacing.
proc ruled_clock_nets {} {
    set names {}
    dict for {name entry} [clock_tree_nets] {
        if {[lindex $entry 2] in {root tap gate upper}} { lappend names $name }
    }
    lsort $names
}

proc ruled_reset_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[regexp {_reset_tree_root$} $name] || ([regexp {_reset_tree_L(\d+)_\d+$} $name -> level] && $level >= 2)} {
            lappend names $name
        }
    }
    lsort $names
}

proc routing_rule {name args} {
    if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} { create_ndr -name $name {*}$args }
}

proc assign_rules {} {
    routing_rule clock_rule -spacing *2 -width {Metal2:Metal3 *1 Metal4:Metal5 *2}
    routing_rule reset_rule -spacing *2
    set block [ord::get_db_block]
    foreach {rule names} [list clock_rule [ruled_clock_nets] reset_rule [ruled_reset_nets]] {
        foreach name $names { assign_ndr -ndr $rule -net $name }
        puts "RULE $rule on [llength $names] nets"
    }
}

# Nets that carry a rule, as {net rule} lines
proc write_rules {file} {
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} { lappend lines "[$net getName] [$rule getName]" }
    }
    set output [open $file w]
    puts -nonewline $output [join [lsort $lines] \n]\n
    close $output
    return [llength $lines]
}

# Rules come off clock nets only around a repair that may size or buffer them, because repairs on
# ruled clock nets were seen to stop the router. Returns what restore_rules puts back.
proc lift_rules {} {
    set lifted {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_rule"} continue
        lappend lifted [$net getName] [$rule getName]
        $net setNonDefaultRule NULL
    }
    return $lifted
}

proc restore_rules {lifted} {
    set block [ord::get_db_block]
    foreach {name rule} $lifted {
        if {[$block findNet $name] eq "NULL"} { error "ruled net $name is gone after the repair" }
        assign_ndr -ndr $rule -net $name
    }
}

# Clock, reset and tie nets, a name a line, which a metal-only change must leave as they are
proc write_held_nets {file} {
    set names [lsort [concat [dict keys [clock_tree_nets]] [dict keys [reset_nets]] [dict keys [tie_nets]]]]
    set output [open $file w]
    puts -nonewline $output [join $names \n]\n
    close $output
    return [llength $names]
}

# Clock wire by tree level and kind, with the ruled share
proc report_clock_wires {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows {}
    dict for {name entry} [clock_tree_nets] {
        lassign $entry clock level kind
        set net [$block findNet $name]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
        set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
        foreach key [list "$clock $kind" "$clock L$level"] {
            dict incr rows "$key nets"
            dict set rows "$key length" [expr {([dict exists $rows "$key length"] ? [dict get $rows "$key length"] : 0.0) + $length}]
            if {$ruled} {
                dict incr rows "$key ruled"
                dict set rows "$key ruled_length" [expr {([dict exists $rows "$key ruled_length"] ? [dict get $rows "$key ruled_length"] : 0.0) + $length}]
            }
        }
    }
    set keys [lsort -unique [lmap {key value} $rows { lrange $key 0 1 }]]
    foreach key [lsort -dictionary $keys] {
        puts [format "REPORT clock wire %-8s %-12s nets %5d length %8.0f um, ruled %4d nets %8.0f um" {*}$key \
            [dict get $rows "$key nets"] [dict get $rows "$key length"] \
            [expr {[dict exists $rows "$key ruled"] ? [dict get $rows "$key ruled"] : 0}] \
            [expr {[dict exists $rows "$key ruled_length"] ? [dict get $rows "$key ruled_length"] : 0.0}]]
    }
}
