# ============================================================================
# edit.tcl : ECO 1 gates on the routed top
# ============================================================================
source flow/common.tcl
source flow/top/views.tcl
source eco/route.tcl
read_db $::env(ECO_START)
apply_settings

set block  [ord::get_db_block]
set output $::env(ECO_OUTPUT)
set cells  $reports/${output}_cells.txt

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# A register is found by its RTL name, to which synthesis appends the flop's
# kind after a dollar sign. The database escapes a bus index's brackets.
# Anything but exactly one match stops the stage.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set full [string map {\\ ""} [$inst getName]]
        if {$full eq $name || [string first "$name\$" $full] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc inverted_output {name} {
    return [pin_net [register $name] QN]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every new cell is named eco1_*, and every new net eco1_*_net, since cells
# and nets share one name space in the netlist. A cell is placed at the mean
# of the pins that it connects, and legalized later with every start cell
# locked.
set added {}

proc new_net {name} {
    set name ${name}_net
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

proc add_cell {master name connections} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

# Moves the D pin of a register onto a new net, and returns the old one.
proc cut_d {inst name} {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "eco: [$inst getName]/D has no net"
    }
    $iterm disconnect
    set net [new_net $name]
    $iterm connect $net
    return [list $old $net]
}

# The global router follows every change from here on, new nets among them.
remove_fillers
set start_count [llength [$block getInsts]]
global_route -start_incremental

# Region 15: d_valid <= c_valid & (c_index[9:6] != 15)
# The flops give only QN, so region 15 is a zero on all four, and their OR
# is the counted condition.
set d_valid [register u_histogram/d_valid]
lassign [cut_d $d_valid eco1_d_valid_next] valid_old valid_next
set counted [new_net eco1_counted]
set region_pins {}
foreach bit {6 7 8 9} pin {A B C D} {
    dict set region_pins $pin [inverted_output "u_histogram/c_index\[$bit\]"]
}
add_cell OR4x1_ASAP7_75t_R eco1_region_counted [dict merge $region_pins [dict create Y $counted]]
add_cell AND2x2_ASAP7_75t_R eco1_valid_counted [dict create A $valid_old B $counted Y $valid_next]

# ID revision 0x02: the local ID read loads s_axi_rdata with bit 8 cleared
# and bit 9 set. The platform bars the xp cells, so every gate is x1 or
# larger. The inverter on forward_write adds 0.8 fF to the net that starts
# the top's worst path at SS (6 ps in run R21), and no other source of that
# register's value is free of that path. That read is read_pending & (read_address == 0), with
# read_pending = read_address_held & ~s_axi_rvalid & ~(forward_busy & ~forward_write).
set address_zero {}
foreach group {{0 1 2 3} {4 5 6 7} {8 9 10}} master {AND4x1 AND4x1 AND3x1} index {0 1 2} {
    set net [new_net eco1_address_zero_$index]
    set connections [dict create Y $net]
    foreach bit $group pin [lrange {A B C D} 0 [llength $group]-1] {
        dict set connections $pin [inverted_output "u_axi/read_address\[$bit\]"]
    }
    add_cell ${master}_ASAP7_75t_R eco1_address_zero_$index $connections
    lappend address_zero $net
}
set identity [new_net eco1_identity]
add_cell AND3x1_ASAP7_75t_R eco1_identity [dict create A [lindex $address_zero 0] B [lindex $address_zero 1] \
    C [lindex $address_zero 2] Y $identity]

set held [new_net eco1_held]
add_cell INVx1_ASAP7_75t_R eco1_held [dict create A [inverted_output u_axi/read_address_held] Y $held]
set forward_write [new_net eco1_forward_write]
add_cell INVx1_ASAP7_75t_R eco1_forward_write [dict create A [inverted_output u_axi/forward_write] Y $forward_write]
set port_free [new_net eco1_port_free]
add_cell OR2x2_ASAP7_75t_R eco1_port_free [dict create A [inverted_output u_axi/forward_busy] B $forward_write Y $port_free]

set id_read [new_net eco1_id_read]
add_cell AND4x1_ASAP7_75t_R eco1_id_read [dict create A $identity B [inverted_output u_axi/s_axi_rvalid] \
    C $held D $port_free Y $id_read]
set id_read_n [new_net eco1_id_read_n]
add_cell INVx1_ASAP7_75t_R eco1_id_read_n [dict create A $id_read Y $id_read_n]

set rdata8 [register "u_axi/s_axi_rdata\[8\]"]
lassign [cut_d $rdata8 eco1_rdata8_next] rdata8_old rdata8_next
add_cell AND2x2_ASAP7_75t_R eco1_rdata8 [dict create A $rdata8_old B $id_read_n Y $rdata8_next]
set rdata9 [register "u_axi/s_axi_rdata\[9\]"]
lassign [cut_d $rdata9 eco1_rdata9_next] rdata9_old rdata9_next
add_cell OR2x2_ASAP7_75t_R eco1_rdata9 [dict create A $rdata9_old B $id_read Y $rdata9_next]

global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Cells go in the order of creation, so that each sees its inputs placed.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set point [pin_point $other]
            if {$point eq {}} continue
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    if {![llength $xs]} {
        error "eco: [$inst getName] connects no placed pin"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set stream [open $cells w]
set dbu [$block getDbUnitsPerMicron]
puts $stream [format "%-24s %-22s %9s %9s" cell master x_um y_um]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $stream [format "%-24s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $stream
puts "eco: [llength $added] cells added, [expr {[llength [$block getInsts]] - $start_count - [llength $added]}] others"

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
destroy_wires [dict values $touched]
set stream [open $reports/${output}_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "eco: wires of [dict size $touched] nets taken up"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
route_session $block $output 1
