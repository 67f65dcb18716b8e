# bse scan chains stitched again on the clock tree
#
# The placement stitches the chains by position strips before any tree exists (flow/scan_stitch.tcl), so
# neighbours in a chain hang from different leaf buffers and clock gates, and each such link needs hold
# cells in shift. The tree stage sources this file after clock_tree_synthesis and before any repair: the
# flops are grouped by the cell that drives their clock pin (a leaf buffer or a clock gate), the groups are
# ordered along the same strips, and each chain is cut from that order, so that consecutive flops share a
# leaf, or failing that come from the nearest leaf of the order.
#
# What stays as at placement: 18 core chains of equal length within one flop and the ring chain, each from
# its scan input to its scan output on the south edge; one clock domain per chain; synchronizer flops off the
# chain ends; the spare flops chained as every other flop; SE from scan_en. Each flop's SI is connected to the
# previous flop's QN net, as at placement (SDFHx1 has QN only, so every link inverts).

source flow/scan_procs.tcl

set block [ord::get_db_block]

# The net that feeds a chain's first flop: from the scan input port through its port buffers
# Placement's repair may have put buffers or inverter pairs there; the walk passes both, so the chain keeps
# its polarity.
proc chain_head_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|INV)} $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan input $port reaches no scan flop"
        }
        set net $next
    }
    error "scan input $port passes too many buffers"
}

# The input pin that takes a chain's last flop to the scan output port
# The walk goes back from the port through the buffers and inverters that serve the port alone. Placement's
# repair may have put the last flop's output behind a buffer or inverter that also drives logic; that cell
# stays where it is, and the pin moved is the input of the first cell on the way that serves the port alone,
# so that no functional net changes.
proc chain_tail_pin {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set tail ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan output $port has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            break
        }
        if {![regexp {^(BUF|INV)} $master]} {
            error "scan output $port is driven by $master [$inst getName]"
        }
        # This cell serves the port alone if its output net has no other load
        if {[llength [$net getITerms]] != ($tail eq "" ? 1 : 2) || [llength [$net getBTerms]] != ($tail eq "" ? 1 : 0)} {
            break
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    if {$tail eq ""} {
        error "scan output $port is driven by a cell that also drives logic"
    }
    return $tail
}

# Group the flops of one domain by the cell that drives their clock pin
# Returns a list of groups {x y flops}, each flop as {inst x y}, x and y the group's centre.
proc leaf_groups {flops} {
    set members [dict create]
    foreach flop $flops {
        set inst [lindex $flop 0]
        set driver ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {$driver eq ""} {
            error "clock pin of [$inst getName] has no driver"
        }
        dict lappend members $driver $flop
    }
    set groups {}
    dict for {driver group} $members {
        set sum_x 0
        set sum_y 0
        foreach flop $group {
            incr sum_x [lindex $flop 1]
            incr sum_y [lindex $flop 2]
        }
        lappend groups [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
    }
    return $groups
}

# Order the groups in strips
# The groups are cut by the x of their centres into strips of about equal flop count; strip 0 is climbed
# from the south edge, strip 1 descended, and so on. Inside a group the flops follow the strip's direction.
proc strip_order {groups strips} {
    set total 0
    foreach group $groups {
        incr total [llength [lindex $group 2]]
    }
    set by_strip [dict create]
    set seen 0
    foreach group [lsort -integer -index 0 $groups] {
        set count [llength [lindex $group 2]]
        set strip [expr {min($strips - 1, (2 * $seen + $count) * $strips / (2 * $total))}]
        dict lappend by_strip $strip $group
        incr seen $count
    }
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        if {![dict exists $by_strip $strip]} continue
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach group [lsort -integer -index 1 $direction [dict get $by_strip $strip]] {
            set order [concat $order [lsort -integer -index 2 $direction [lindex $group 2]]]
        }
    }
    return $order
}

# Count the links whose two flops hang from different clock drivers
proc cross_links {order} {
    set cross 0
    set previous ""
    foreach flop $order {
        set driver ""
        foreach iterm [[[[lindex $flop 0] findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$previous ne "" && $driver ne $previous} {
            incr cross
        }
        set previous $driver
    }
    return $cross
}

# Sort the scan flops by clock domain
set domains [scan_flops_by_domain $block]

# The core chains: one order over all groups, cut into chains of equal length
set core_order [strip_order [leaf_groups [dict get $domains clk]] [expr {2 * $core_chains}]]
set count [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" [keep_synchronizer_off_end [lrange $core_order $first $last]]]
}

# The ring chain: its groups in one strip pair
set ring_order [strip_order [leaf_groups [dict get $domains ring_clk]] 2]
lappend chains [list scan_ring_in scan_ring_out [keep_synchronizer_off_end $ring_order]]

# Find each chain's head net and tail pin before any link changes
set ends {}
foreach chain $chains {
    lassign $chain input output flops
    lappend ends [list [chain_head_net $input] [chain_tail_pin $output]]
}

# Stitch each chain again
set before_cross 0
set after_cross 0
foreach chain $chains end $ends {
    lassign $chain input output flops
    lassign $end head tail
    if {[llength $flops] > $max_chain_length} {
        error "chain $input has [llength $flops] flops, more than $max_chain_length"
    }
    set previous $head
    foreach entry $flops {
        set si [[lindex $entry 0] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net [lindex $entry 0]]
    }
    $tail disconnect
    $tail connect $previous
    incr after_cross [cross_links $flops]
    puts "scan_restitch: $input -> $output, [llength $flops] flops, [cross_links $flops] links across clock drivers, ends on [[lindex $flops end 0] getName]"
}

# Remove the cells that fed scan inputs alone and now drive nothing
# Placement's repair may have buffered a flop's output for its scan link; with the link moved, such a buffer
# drives no pin. Spare cells, whose outputs stand open on purpose, are left alone.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master] || [string match spare_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
puts "scan_restitch: $count core flops and [llength $ring_order] ring flops stitched again, $after_cross links across clock drivers, $removed cells left without load removed"
