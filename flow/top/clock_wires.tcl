# ============================================================================
# clock_wires.tcl : the top's clock wire estimate
# ============================================================================
# The platform's clock estimate (M5: 19.3 ohm and 0.172 fF a micron) put the
# routed top of run R08 out of balance: sign-off's extraction clocked the east
# column's registers about 100 ps before the mean at SS, where the branch
# balance had them 24 ps before it. Over the 32 clock nets longer than 50 um
# (2,897 um in all) that extraction gave 28.0 ohm and 0.104 fF a micron; the
# tree's wires run with double spacing and mostly over sparse rows. With those
# values the placement estimate of R08's tree came within 24 ps of sign-off's
# at every region root and partition clock pin at SS, against up to 112 ps
# with M5's. The top's stages from the tree on take them.
#
# The trunk reaches the east column by one wire of about 260 um through the
# channel between partitions 1 and 2, which has no rows for a repeater. It
# routes on M4 with no neighbours: 4.78 kohm and 18.0 fF over 259 um in the
# same extraction (18.4 ohm and 0.070 fF a micron). After each estimate the
# channel's driver gets a pi model and Elmore delay at those values.
proc top_clock_wires {} {
    set_wire_rc -clock -resistance 0.028 -capacitance 0.104
}

set channel_ohm_per_um 18.4
set channel_ff_per_um  0.070

proc channel_parasitics {} {
    set block [ord::get_db_block]
    set net [$block findNet clknet_trunk_channel]
    if {$net eq "NULL"} {
        return
    }
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $loads] != 1} {
        error "the channel net has [llength $loads] loads, not one, or no driver"
    }
    set load [lindex $loads 0]
    set micron [$block getDbUnitsPerMicron]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    set ohms [expr {$::channel_ohm_per_um * $length}]
    set farads [expr {$::channel_ff_per_um * $length}]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set load_cap [get_property [lindex [get_lib_pins */[[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]] 0] capacitance]
    # O'Brien and Savarino's reduction of a uniform line: 5/6 of the wire's
    # capacitance at the driver, 12/25 of its resistance, 1/6 at the far end.
    # User units: kohm, fF and ps.
    set kohm [expr {$ohms / 1000.0}]
    # The models are kept per scene, so each corner's scene gets them.
    set current [sta::cmd_scene]
    foreach scene [sta::scenes] {
        sta::set_cmd_scene $scene
        sta::set_pi_model $driver_pin [expr {5.0 * $farads / 6.0}] [expr {12.0 * $kohm / 25.0}] \
            [expr {$farads / 6.0}]
        sta::set_elmore $driver_pin $load_pin [expr {$kohm * ($farads / 2.0 + $load_cap)}]
    }
    sta::set_cmd_scene $current
    return [format "channel %.0f um: %.2f kohm, %.1f fF, Elmore %.1f ps" $length $kohm $farads \
        [expr {$kohm * ($farads / 2.0 + $load_cap)}]]
}

# The trunk's other nets run on the upper layers too. Over those seven nets
# of run R15 (825 um without the channel) the routed top's extraction gave 18.9
# ohm and 0.106 fF a micron, against the 28.0 ohm of the estimate above. The
# estimate thereby put each branch later by about 6 ps for each 100 um of
# trunk ahead of it: from placement to routing, at SS, the west column's
# south third (87 um of trunk) came 4 ps earlier, its north third (396 um)
# 29 ps, the north strip 22 ps and the east column 25 ps, and the south
# third ended 49 ps after the registers' mean, past the 50 ps port-skew
# limit with its spread. After a placement estimate each trunk net gets a
# star of wires at those values, one from the driver to each load: a pi
# model at the driver (O'Brien and Savarino, the wires' resistance weighted
# by their capacitance) and an Elmore delay to each load.
set trunk_ohm_per_um 18.9
set trunk_ff_per_um  0.106

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_capacitance {iterm} {
    set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    return [get_property $lib_pin capacitance]
}

proc trunk_parasitics {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set count 0
    set longest 0.0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match clknet_trunk_* $name] || $name eq "clknet_trunk_channel"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x0 y0
        set loads {}
        set total_ff 0.0
        set weighted 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x1 y1
            set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
            set kohm [expr {$::trunk_ohm_per_um * $length / 1000.0}]
            set farads [expr {$::trunk_ff_per_um * $length}]
            set total_ff [expr {$total_ff + $farads}]
            set weighted [expr {$weighted + $kohm * $farads}]
            lappend loads [list $iterm $kohm $farads]
        }
        if {![llength $loads] || $total_ff <= 0.0} continue
        set driver_pin [pin_of $driver]
        set current [sta::cmd_scene]
        foreach scene [sta::scenes] {
            sta::set_cmd_scene $scene
            sta::set_pi_model $driver_pin [expr {5.0 * $total_ff / 6.0}] \
                [expr {12.0 * $weighted / $total_ff / 25.0}] [expr {$total_ff / 6.0}]
            foreach load $loads {
                lassign $load iterm kohm farads
                set elmore [expr {$kohm * ($farads / 2.0 + [pin_capacitance $iterm])}]
                set longest [expr {max($longest, $elmore)}]
                sta::set_elmore $driver_pin [pin_of $iterm] $elmore
            }
        }
        sta::set_cmd_scene $current
        incr count
    }
    return [format "%d trunk nets at %.1f ohm and %.3f fF a micron, longest Elmore %.1f ps" $count \
        $::trunk_ohm_per_um $::trunk_ff_per_um $longest]
}

# estimate_parasitics, then the channel's model, and after a placement
# estimate the trunk's
proc estimate_with_channel {args} {
    estimate_parasitics {*}$args
    if {"-placement" in $args} {
        set trunk [trunk_parasitics]
        if {![info exists ::trunk_reported]} {
            puts "clock tree: $trunk"
            set ::trunk_reported 1
        }
    }
    set line [channel_parasitics]
    if {$line ne "" && ![info exists ::channel_reported]} {
        puts "clock tree: $line"
        set ::channel_reported 1
    }
}
