# bse scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

source flow/scan_procs.tcl

# Sort the scan flops by clock domain
set domains [scan_flops_by_domain $block]
foreach root [dict keys $domains] {
    puts "scan_stitch: [llength [dict get $domains $root]] scan flops on $root"
}

# Order the core flops in strips
# The core flops are cut by x into twice as many strips of equal count as there are chains. Chain i climbs
# strip 2i from the south edge and comes down strip 2i + 1, so both of its ports sit on the south edge.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set strips [expr {2 * $core_chains}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set order {}
    foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        set order [concat $order [lsort -integer -index 2 $direction [lrange $core_flops $first $last]]]
    }
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" [keep_synchronizer_off_end $order]]
}

# Order the ring flops in one strip pair
set ring_flops [lsort -integer -index 1 [dict get $domains ring_clk]]
set half [expr {[llength $ring_flops] / 2}]
set ring_order [concat [lsort -integer -index 2 -increasing [lrange $ring_flops 0 [expr {$half - 1}]]] \
    [lsort -integer -index 2 -decreasing [lrange $ring_flops $half end]]]
lappend chains [list scan_ring_in scan_ring_out [keep_synchronizer_off_end $ring_order]]

# Stitch each chain
# SDFHx1 has QN only, so every link inverts. Synthesis drives each scan output from a constant through a
# tie or buffer, which is removed. The scan output gets a buffer of its own, which keeps the port's load
# off the last flop's functional net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach chain $chains {
    lassign $chain input output flops
    if {[llength $flops] > $max_chain_length} {
        error "chain $input has [llength $flops] flops, more than $max_chain_length"
    }
    set previous [[$block findBTerm $input] getNet]
    foreach entry $flops {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set port_net [[$block findBTerm $output] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
            error "$output is driven by [[$driver getMaster] getName] [$driver getName]"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {\W} $output _]"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    puts "scan_stitch: $input -> $output, [llength $flops] flops, ends on [[lindex $flops end 0] getName]"
}
