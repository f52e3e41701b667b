# Reset and scan-enable trees

# Every net on a reset or scan-enable pin that fans out beyond the Liberty limit of 8 gets a balanced tree:
# each level groups the pins below it by location into groups of 8, with one buffer at each group's centre,
# so that every pin sees the same number of buffers. Leaves take sg13g2_buf_4, inner levels sg13g2_buf_8,
# and a sg13g2_buf_16 at the centre drives the top level.
# The trees' nets are set dont_touch for global placement, whose timing-driven repair would remove every
# buffer and rebuffer the nets with chains of sg13g2_buf_1. The placement stage frees them after it, so that
# repair_design puts repeaters on the upper levels' long nets.
set tree_fanout 8
set tree_pins {RESET_B SCE}
set tree_leaf_buffer sg13g2_buf_4
set tree_inner_buffer sg13g2_buf_8
set tree_root_buffer sg13g2_buf_16

proc term_location {term} {
    if {[catch {$term getAvgXY} xy] || ![lindex $xy 0]} {
        return [[$term getInst] getLocation]
    }
    return [lrange $xy 1 2]
}


# One buffer driving a group, at the group's centre; returns its input as a node of the level above
proc group_buffer {block master name group} {
    set buffer [odb::dbInst_create $block $master $name]
    # The net takes its own name: Verilog allows no instance and net of one name
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach node $group {
        lassign $node term node_x node_y
        $term disconnect
        $term connect $net
        incr x $node_x
        incr y $node_y
    }
    [$buffer findITerm X] connect $net
    lappend ::fanout_tree_nets $net
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

proc build_fanout_tree {net prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set nodes {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend nodes [concat $term [term_location $term]]
        }
    }
    set pin_count [llength $nodes]
    set level 0
    set buffers 0
    set master [$db findMaster $::tree_leaf_buffer]
    while {[llength $nodes] > $::tree_fanout} {
        incr level
        set next {}
        set index 0
        foreach group [location_groups $nodes $::tree_fanout] {
            lappend next [group_buffer $block $master "${prefix}_${level}_$index" $group]
            incr index
        }
        incr buffers $index
        set nodes $next
        set master [$db findMaster $::tree_inner_buffer]
    }

    # Root buffer at the centre of the top level
    set root [group_buffer $block [$db findMaster $::tree_root_buffer] "${prefix}_root" $nodes]
    [lindex $root 0] connect $net
    incr buffers
    puts [format "fanout tree %s: %d pins, %d levels, %d buffers" [$net getName] $pin_count [expr {$level + 1}] $buffers]
}

proc set_tree_dont_touch {value} {
    foreach net $::fanout_tree_nets {
        $net setDoNotTouch $value
    }
}

# Check a tree: every buffer within the fanout limit, and every pin as many buffers below the driver
proc check_fanout_tree {net prefix} {
    set depths {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets tree_net depth]
        set loads {}
        foreach term [$tree_net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] > $::tree_fanout} {
            error "fanout tree: [$tree_net getName] has [llength $loads] loads, over the limit of $::tree_fanout"
        }
        foreach term $loads {
            set inst [$term getInst]
            if {[string match ${prefix}_* [$inst getName]]} {
                lappend nets [[$inst findITerm X] getNet] [expr {$depth + 1}]
            } else {
                dict incr depths $depth
            }
        }
    }
    if {[dict size $depths] != 1} {
        error "fanout tree: pins of [$net getName] lie at unequal depths (depth: pins): $depths"
    }
}

# Nets to buffer: those on reset and scan-enable pins beyond the fanout limit, ties aside
set tree_nets {}
set seen_nets {}
foreach inst [$block getInsts] {
    foreach pin $tree_pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [set net [$term getNet]] eq "NULL" || [dict exists $seen_nets $net]} continue
        dict set seen_nets $net 1
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $tree_fanout + 1} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict set tree_nets [$net getName] $net
    }
}
set tree_index 0
set fanout_tree_nets {}
dict for {name net} $tree_nets {
    build_fanout_tree $net "fanout_tree_$tree_index"
    check_fanout_tree $net "fanout_tree_$tree_index"
    incr tree_index
}
set_tree_dont_touch 1
