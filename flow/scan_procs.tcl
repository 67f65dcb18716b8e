# bse scan chain procedures, shared by the placement's stitching and the tree stage's

# Trace a clock pin back to its port
# The path may pass buffers, inverters and clock gates; anything else is an error.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
    error "clock path of [$net getName] is too deep"
}

# Sort the scan flops by clock domain
# Returns a dictionary from the clock port to the domain's flops, each as {inst x y} at the cell's centre.
proc scan_flops_by_domain {block} {
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        set box [$inst getBBox]
        dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach root [dict keys $domains] {
        if {$root ni {clk ring_clk}} {
            error "scan flops clocked from port $root"
        }
    }
    return $domains
}

# Keep synchronizer flops off the chain ends
# The last flop of a chain drives a scan output; a synchronizer flop there is swapped with the nearest
# earlier flop that belongs to no synchronizer.
proc keep_synchronizer_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp {_sync\.stage[12]} [[lindex $chain $index 0] getName]]} break
    }
    if {$index < 0} {
        error "chain of synchronizer flops only"
    }
    if {$index != $last} {
        set flop [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $flop
    }
    return $chain
}

# Give a flop output a net
proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}
