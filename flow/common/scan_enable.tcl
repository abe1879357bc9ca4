# Planned buffer tree for scan_en, shared by the slice and the top

# Cells and cluster limits. A leaf drives at most 28 SE pins of about 1 fF within 25 um, so
# about 50 fF with its wire, where BUFx6f gives about 130 ps of transition at SS, well under
# the 320 ps limit. A trunk drives at most 8 buffer inputs, and its span doubles at each level.
namespace eval scan_enable {
    variable leaf_cell BUFx6f_ASAP7_75t_R
    variable leaf_fanout 28
    variable leaf_span 25.0
    variable trunk_cell BUFx12f_ASAP7_75t_R
    variable trunk_fanout 8
}

# Groups of points {x y object} with at most fanout points and neither side of their box over
# span, made by cutting the longer side of the box where the share of the groups on each side
# puts it
proc scan_enable::clusters {points fanout span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count <= $fanout && $width <= $span && $height <= $span} {
        return [list $points]
    }

    set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    set first [expr {min(max($first, 1), $count - 1)}]
    return [concat \
        [clusters [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
        [clusters [lrange $sorted $first end] $fanout $span]]
}

proc scan_enable::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The fence of an instance, as the group or region that holds it, or NULL
proc scan_enable::fence {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return $group
    }
    return [$inst getRegion]
}

proc scan_enable::move {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# One buffer at the centroid of its loads, which move from the input net to the buffer's own
# net. Detailed placement legalizes it later. A buffer whose loads all lie in one fence joins
# that fence, because an exclusive fence would push it out.
proc scan_enable::buffer {block master name loads input} {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "scan_en tree: an instance named $name already exists"
    }
    set output [odb::dbNet_create $block ${name}_output]
    if {$output eq "NULL"} {
        error "scan_en tree: a net named ${name}_output already exists"
    }

    set x 0
    set y 0
    set fences {}
    foreach load $loads {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
        set iterm [lindex $load 2]
        lappend fences [fence [$iterm getInst]]
        $iterm disconnect
        $iterm connect $output
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    move $inst $x $y
    set fences [lsort -unique $fences]
    if {[llength $fences] == 1 && $fences ne "NULL"} {
        $fences addInst $inst
    }

    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return [list $x $y [$inst findITerm A]]
}

# The scan enable net is the first net behind the scan_en port that has more than one load,
# past the port buffers in series before it. Its sinks are clustered into leaves, the leaves
# into trunks level by level up to one root, and the last port buffer then drives the root alone.
proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Port buffers and the net behind them
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_en tree: no scan_en port with a net"
    }
    set scan_enable [$port getNet]
    set port_buffers {}
    while {1} {
        set loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set output [$inst findITerm Y]
        if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            break
        }
        lappend port_buffers $inst
        set scan_enable [$output getNet]
    }
    if {[llength $port_buffers] == 0} {
        error "scan_en tree: the scan_en port drives [llength $loads] pins with no port buffer between"
    }
    if {[llength $loads] == 0} {
        error "scan_en tree: [$scan_enable getName] behind the port buffers has no loads"
    }

    set sinks {}
    foreach iterm $loads {
        lappend sinks [concat [scan_enable::centre [$iterm getBBox]] $iterm]
    }

    # The port buffers go beside their pin. Global placement pulls them to the middle of the
    # flat net, which leaves the port itself driving a long wire.
    lassign [scan_enable::centre [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
    set core [$block getCoreArea]
    foreach inst $port_buffers {
        set master [$inst getMaster]
        set x [expr {min(max($pin_x, [$core xMin] + [$master getWidth]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin] + [$master getHeight]), [$core yMax] - [$master getHeight])}]
        scan_enable::move $inst $x $y
    }

    set leaf_master [$db findMaster $scan_enable::leaf_cell]
    set trunk_master [$db findMaster $scan_enable::trunk_cell]
    if {$leaf_master eq "NULL" || $trunk_master eq "NULL"} {
        error "scan_en tree: $scan_enable::leaf_cell or $scan_enable::trunk_cell is not in the libraries read"
    }

    # Leaves
    set span [ord::microns_to_dbu $scan_enable::leaf_span]
    set nodes {}
    set index 0
    foreach group [scan_enable::clusters $sinks $scan_enable::leaf_fanout $span] {
        lappend nodes [scan_enable::buffer $block $leaf_master scan_en_leaf_$index $group $scan_enable]
        incr index
    }
    set summary "[llength $sinks] sinks, [llength $nodes] leaves"

    # Trunks. A group of one node moves up a level as it is, with no buffer of its own.
    set index 0
    while {[llength $nodes] > 1} {
        set span [expr {2 * $span}]
        set parents {}
        set added 0
        foreach group [scan_enable::clusters $nodes $scan_enable::trunk_fanout $span] {
            if {[llength $group] == 1} {
                lappend parents [lindex $group 0]
                continue
            }
            lappend parents [scan_enable::buffer $block $trunk_master scan_en_trunk_$index $group $scan_enable]
            incr index
            incr added
        }
        set nodes $parents
        append summary ", $added trunks"
    }
    puts "scan_en tree: $summary"

    # Nets made through odb have no placement estimate until it is redone
    estimate_parasitics -placement
}
