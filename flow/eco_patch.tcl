# bse ECO patch commands

# A patch names the spares that it uses and the pins that it moves. Each edit is checked against the base
# and logged; every net that gains or loses a pin is touched, and only touched nets are routed again.

set ::eco_used {}
set ::eco_touched {}
set ::eco_edits 0
set ::eco_spare_roles {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi22_0 aoi22_1 xor2_0 buf_0 flop_0 tiehi tielo}

proc eco_fail {message} {
    error "eco: $message"
}

proc eco_log {message} {
    puts "eco: $message"
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
        lappend ::eco_touched [$net getName]
    }
}

# Split a spare's name into its group and role
proc eco_spare_parts {name} {
    if {![regexp {^(spare_g[0-9]{3})_([a-z0-9_]+)$} $name -> group role]} {
        return {}
    }
    if {[lsearch -exact $::eco_spare_roles $role] < 0} {
        return {}
    }
    return [list $group $role]
}

proc eco_find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        eco_fail "$inst_name/$pin is a supply pin"
    }
    # Refuse a spare's pin unless the patch declared the spare used
    if {[string match spare_* $inst_name] && [lsearch -exact $::eco_used $inst_name] < 0} {
        eco_fail "$inst_name/$pin belongs to a spare that no eco_use declared"
    }
    return $iterm
}

# Run an edit with dont_touch lifted from the pin's instance and nets, then set it again
# Spares and their tie nets are dont_touch, which refuses any change of their connections.
proc eco_unlocked {iterm nets body} {
    set locked {}
    foreach object [concat [list [$iterm getInst]] $nets] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend locked $object
        }
    }
    uplevel 1 $body
    foreach object $locked {
        $object setDoNotTouch 1
    }
}

# Declare a spare used; it must be unused in the base
proc eco_use {name} {
    set parts [eco_spare_parts $name]
    if {$parts eq {}} {
        eco_fail "$name is not a spare name (spare_gNNN_ROLE)"
    }
    lassign $parts group role
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no spare $name in the base"
    }
    if {[lsearch -exact $::eco_used $name] >= 0} {
        eco_fail "spare $name declared twice"
    }
    set ties [list ${group}_hi ${group}_lo]

    # Check that the spare is as the floorplan left it
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$role eq "flop_0"} {
            if {$pin eq "D" && [$net getName] ni $ties} {
                eco_fail "spare $name is in use: D is on [$net getName]"
            }
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[$net getName] ni $ties} {
                eco_fail "spare $name is in use: $pin is on [$net getName]"
            }
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name ne $name && ![string match ${group}_* $other_name]} {
                eco_fail "spare $name is in use: $pin drives $other_name on [$net getName]"
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            eco_fail "spare $name is in use: $pin drives a port on [$net getName]"
        }
    }
    lappend ::eco_used $name
    eco_log "use $name ([[$inst getMaster] getName])"
}

# Create a net
proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        eco_fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    eco_touch $net
    incr ::eco_edits
    eco_log "net $name created"
}

# Move a pin onto a net, off the net that it was on
proc eco_connect {inst_name pin net_name} {
    set iterm [eco_find_iterm $inst_name $pin]
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        eco_fail "no net $net_name (declare a new one with eco_net)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        eco_fail "net $net_name is a supply net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        eco_log "connect $inst_name/$pin: already on $net_name, nothing to do"
        return
    }
    set old_name [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    eco_unlocked $iterm [list $old $net] {
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    eco_touch $old
    eco_touch $net
    incr ::eco_edits
    eco_log "connect $inst_name/$pin from $old_name to $net_name"
}

# Leave a pin open
proc eco_disconnect {inst_name pin} {
    set iterm [eco_find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        eco_log "disconnect $inst_name/$pin: open already, nothing to do"
        return
    }
    eco_unlocked $iterm [list $old] {
        $iterm disconnect
    }
    eco_touch $old
    incr ::eco_edits
    eco_log "disconnect $inst_name/$pin from [$old getName]"
}

# Queries: a patch finds its targets from the RTL's names of registers and wrapper instances and from the pins
# and nets that join them, never from the numbers that synthesis gives to other cells and nets. Each query
# fails unless it finds exactly what it asks for, and logs what it found.

# The instance of the register named REG in the RTL (hierarchical name, as u_thresh.product[17])
# Synthesis keeps the name and adds a suffix that names the register's kind, $_DFF_P_ or $_DFFE_PP_.
# The layout keeps the brackets of a bus bit escaped (u_thresh.product\[17\]), so the query escapes them too.
proc eco_register {reg} {
    set key [string map {[ \\[ ] \\]} $reg]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$name eq $key || [string first "${key}\$_" $name] == 0} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        eco_fail "register $reg: [llength $found] instances match ([join $found {, }])"
    }
    set name [lindex $found 0]
    eco_log "query: register $reg is $name ([[[[ord::get_db_block] findInst $name] getMaster] getName])"
    return $name
}

# The name of the net on INST/PIN
proc eco_net_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "$inst_name/$pin is on no net"
    }
    set name [[$iterm getNet] getName]
    eco_log "query: $inst_name/$pin is on net $name"
    return $name
}

# The loads of a net as a sorted list of {INST PIN MASTER} (input pins of instances; ports are left out)
proc eco_loads {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        eco_fail "no net $net_name"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lappend loads [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
        }
    }
    return [lsort -index 0 [lsort -index 1 $loads]]
}

# The loads of a net whose cell's master matches PATTERN (glob) and whose pin is not a scan input
proc eco_logic_loads {net_name {pattern *}} {
    set loads {}
    foreach load [eco_loads $net_name] {
        lassign $load inst pin master
        if {$pin in {SI SE} || ![string match $pattern $master]} {
            continue
        }
        lappend loads $load
    }
    return $loads
}

# The distance in um between the centres of two instances' boxes
proc eco_distance {inst_a inst_b} {
    set block [ord::get_db_block]
    set units [[$block getTech] getDbUnitsPerMicron]
    set centres {}
    foreach name [list $inst_a $inst_b] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            eco_fail "no instance $name"
        }
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign $centres xa ya xb yb
    return [expr {(abs($xa - $xb) + abs($ya - $yb)) / $units}]
}

# Check the touched nets once the patch has run
# A net may be left without loads (the old output of a replaced gate), never with loads and no driver or
# with two drivers. A clock net is never touched: its wires would be routed again, which moves arrivals.
proc eco_check_nets {} {
    set block [ord::get_db_block]
    set faults 0
    foreach name $::eco_touched {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            puts "eco: net $name is a clock net, whose wires a metal-only ECO keeps"
            incr faults
            continue
        }
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1} {
            puts "eco: net $name has $drivers drivers"
            incr faults
        } elseif {$drivers == 0 && $loads > 0} {
            puts "eco: net $name has $loads loads and no driver"
            incr faults
        } elseif {$loads == 0} {
            eco_log "warning: net $name has no load"
        }
    }
    if {$faults > 0} {
        eco_fail "$faults faults in the touched nets"
    }
}
