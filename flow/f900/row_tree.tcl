# ==========================================================================
# row_tree.tcl : release 1.2's row clock tree in the grade
# ==========================================================================
# The row bus between abutted engines has no budget of its own, so the
# grade's row_clk must reach its registers when release 1.2's does. With
# the registers at release 1.2's sites (flow/f900/row_sinks.tcl) the tree
# builder still chose another tree: four branches under the root where
# release 1.2 has six, and a mean insertion delay 7.8 ps later at SS in the
# models (f900-01, attempt 4). So, once the trees are built, the tree that
# the builder gave row_clk is taken out and release 1.2's is put in its
# place: the same 46 buffers (cells, sites, orientations, names), the same
# nets and the root net's non-default rule, each register on the same leaf,
# as listed in flow/f900/row_tree.txt. The buffers are fixed, so that later
# legalization moves other cells around them. core_clk and apb_clk keep
# the builder's trees. Sourced by flow/f900/cts_repair.tcl before repair.
# The flow sources hooks inside a procedure, so the block is a global for
# the procedure below.

set ::tree_block [ord::get_db_block]
set tree_block $::tree_block
set tree_db    [ord::get_db]
set tree_path  [file join [file dirname [info script]] row_tree.txt]

# ==========================================================================
# Release 1.2's tree
# ==========================================================================
set tree_buffers {}
set tree_sinks {}
set file [open $tree_path]
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        buffer {
            if {[llength $fields] != 9} { error "row_tree: unread line in $tree_path: $line" }
            lappend tree_buffers [lrange $fields 1 end]
        }
        sink {
            if {[llength $fields] != 7} { error "row_tree: unread line in $tree_path: $line" }
            lappend tree_sinks [lrange $fields 1 end]
        }
        default {
            error "row_tree: unread line in $tree_path: $line"
        }
    }
}
close $file
if {[llength $tree_buffers] == 0 || [llength $tree_sinks] == 0} {
    error "row_tree: no tree in $tree_path"
}

# ==========================================================================
# The builder's tree, taken out
# ==========================================================================
set root [$tree_block findNet row_clk]
if {$root eq "NULL"} {
    error "row_tree: no net row_clk"
}
set old_buffers {}
set old_nets {}
set old_sinks {}
set front [list $root]
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "clkbuf_*" [$inst getName]] && [string match "BUF*" [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            set out [[$inst findITerm Y] getNet]
            lappend old_nets $out
            lappend front $out
        } else {
            lappend old_sinks $iterm
        }
    }
}
if {[llength $old_sinks] != [llength $tree_sinks]} {
    error "row_tree: the builder's row_clk tree has [llength $old_sinks] register pins, release 1.2's [llength $tree_sinks]"
}
foreach iterm $old_sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# ==========================================================================
# Release 1.2's tree, put in
# ==========================================================================
proc tree_net {name} {
    set net [$::tree_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::tree_block $name]
        $net setSigType CLOCK
    }
    return $net
}

foreach buffer $tree_buffers {
    lassign $buffer name cell x y orient input output rule
    set master [$tree_db findMaster $cell]
    if {$master eq "NULL"} {
        error "row_tree: no cell $cell"
    }
    if {[$tree_block findInst $name] ne "NULL"} {
        error "row_tree: an instance $name is already in the design"
    }
    set inst [odb::dbInst_create $tree_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect [tree_net $input]
    set out [tree_net $output]
    [$inst findITerm Y] connect $out
    if {$rule ne "-"} {
        set ndr [$tree_block findNonDefaultRule $rule]
        if {$ndr eq "NULL"} {
            error "row_tree: no non-default rule $rule for $output"
        }
        $out setNonDefaultRule $ndr
    }
}

set connected 0
foreach sink $tree_sinks {
    lassign $sink name pin net x y orient
    set inst [$tree_block findInst $name]
    if {$inst eq "NULL"} {
        error "row_tree: no register $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "row_tree: no pin $pin on $name"
    }
    $iterm connect [tree_net $net]
    incr connected
}
puts "row_tree: the builder's row_clk tree ([llength $old_buffers] buffers) replaced by release 1.2's\
      ([llength $tree_buffers] buffers, $connected register pins)"
