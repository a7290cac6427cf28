# ==========================================================================
# scan_swap.tcl : scan flip-flops in place of the plain ones
# ==========================================================================
# The kit's scan flop has a QN output only, like the flop it replaces, so D,
# CLK and QN keep their nets. SE and SI stay open until the chains are
# stitched after global placement. The two masters differ in pins, so each
# flop is rebuilt under its own name rather than swapped in place.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
    if {[string match ICG* $master_name] || [string match SDF* $master_name]} continue

    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
        error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: no SDFHx${drive}_$flavour for [$inst getName]"
    }

    set name       [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    $scan setDoNotTouch $dont_touch
    dict incr swapped [$scan_master getName]
}

set total 0
foreach {master count} $swapped {
    puts "scan: $count flip-flops now $master"
    incr total $count
}
puts "scan: $total flip-flops swapped"
