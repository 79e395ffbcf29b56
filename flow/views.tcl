# ============================================================================
# views.tcl : abstract, timing models and pin order of a routed level
# ============================================================================
# One corner is loaded in each session. With several loaded, every model
# gets the slow corner's clock-to-output, which hides hold misses at the top.
source flow/common.tcl
if {[info exists ::env(PARTITION_VIEWS)]} {
    source flow/top/views.tcl
}

if {[llength $::env(CORNERS)] != 1} {
    error "the views are written one corner a session, not for $::env(CORNERS)"
}
set corner $::env(CORNERS)
set views  $::env(VIEWS)

read_db $results/6_final.odb
apply_settings

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts the driving cell of every input into its arcs,
# the clock's too, so set_driving_cell is skipped while the SDC is read. The
# tree is built, so the model carries its insertion delay.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell

# The routed level's own extraction, written by the final stage. Extraction
# in this session alone stores the parasitics in the database without
# annotating the timer, and the models then carried pin loads only: the
# partition's clock insertion came out 105 to 162 ps at FF against 123 to
# 232 ps with the SPEF, and its input hold constraints up to 77 ps short.
read_spef $results/6_final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Inputs are modelled at a slew of 120 ps, which each input's model
# pin then takes as its max_transition, so that the level above repairs every
# input to the slew at which its constraints were made. The models are
# scalar: written from an ideal input slew, as they were before run R25, the
# partition's in_valid came out with a setup constraint 58 ps short of what
# flat timing of run R24's routed top read through its first cell, a hold
# buffer, at the 116 ps that the top delivered. Hold constraints are taken
# from a model at an ideal slew, where the first cell is fastest.
set input_slew 150
set model $views/${level}_$corner.lib
set hold_model $views/${level}_${corner}_ideal_slew.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $hold_model
set inputs [all_inputs -no_clocks]
set_input_transition $input_slew $inputs
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# A model's lines, split into pin headers and timing groups: returns a list
# of {pin type related lines}, one element a group or a line outside groups
# (type "").
proc model_items {file} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set items {}
    set pin ""
    set group {}
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set pin $name
        } elseif {[regexp {^    bus\(} $line]} {
            set pin ""
        }
        if {[llength $group]} {
            lappend group $line
            if {$line eq "      \}"} {
                set type ""
                set related ""
                foreach member $group {
                    regexp {^        timing_type : ([a-z_]+);} $member -> type
                    regexp {^        related_pin : "([^"]+)";} $member -> related
                }
                lappend items [list $pin $type $related $group]
                set group {}
            }
        } elseif {$pin ne "" && $line eq "      timing() \{"} {
            set group [list $line]
        } else {
            lappend items [list $pin "" "" [list $line]]
        }
    }
    if {[llength $group]} {
        error "views: a timing group in $file does not close"
    }
    return $items
}

set holds {}
foreach item [model_items $hold_model] {
    lassign $item pin type related group
    if {[string match hold_* $type]} {
        dict set holds "$pin $type $related" $group
    }
}
set limited {}
foreach port $inputs {
    dict set limited [get_full_name $port] 1
}
set merged {}
set taken 0
foreach item [model_items $model] {
    lassign $item pin type related group
    if {[string match hold_* $type]} {
        if {![dict exists $holds "$pin $type $related"]} {
            error "views: $pin has a $type constraint at $input_slew ps and none at an ideal slew"
        }
        set group [dict get $holds "$pin $type $related"]
        incr taken
    }
    foreach line $group {
        lappend merged $line
        if {$type eq "" && $line eq "      direction : input;" && [dict exists $limited $pin]} {
            lappend merged "      max_transition : $input_slew;"
        }
    }
}
if {$taken != [dict size $holds]} {
    error "views: [dict size $holds] hold constraints at an ideal slew, $taken taken into the model"
}
set stream [open $model w]
puts -nonewline $stream [join $merged \n]
close $stream
file delete $hold_model
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_sdc -no_timestamp $views/$level.sdc

    # Pin order: edge, layer and position of each port, edge by edge
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                    set position $y
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                    set position $y
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                    set position $x
                } else {
                    set edge north
                    set position $x
                }
                lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
    }
    set stream [open $views/$level.pins w]
    puts $stream [format "%-6s %-28s %-5s %s" edge port layer position_um]
    foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
        lassign $row edge position name layer
        puts $stream [format "%-6s %-28s %-5s %.3f" $edge $name $layer [expr {$position / $micron}]]
    }
    close $stream
}

set summary $reports/views_final_$corner.txt
set stream [open $summary w]
puts $stream [format "%s views at %s: setup WNS %.1f hold WNS %.1f clock latency %.1f" $level $corner \
    [sta::worst_slack -max] [sta::worst_slack -min] [mean_clock_arrival clk]]
close $stream
