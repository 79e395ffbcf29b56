# ============================================================================
# pdn.tcl : top power grid, M8 and M9 over the whole die
# ============================================================================
source flow/common.tcl
read_db $results/2_floorplan.odb
apply_settings

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partition supply straps
# ----------------------------------------------------------------------------
# The top's M6 and M8 straps repeat the partitions' M6 supply pins, so the
# pattern is read from the partition's abstract: the first strap of each net,
# and the pitch, which must divide the 84.48 um partition spacing.
set partition [$block findInst u_partition0]
if {$partition eq "NULL"} {
    error "no instance u_partition0"
}
set origin_y [lindex [$partition getLocation] 1]
foreach net {VDD VSS} {
    set edges {}
    foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend edges [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
            }
        }
    }
    set edges [lsort -unique -integer -index 0 $edges]
    if {[llength $edges] < 2} {
        error "the partition has [llength $edges] M6 straps of $net"
    }
    set strap($net) [lindex $edges 0]
    set pitch [expr {[lindex $edges 1 0] - [lindex $edges 0 0]}]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        if {[lindex $high 0] - [lindex $low 0] != $pitch} {
            error "the partition's $net straps on M6 are not evenly spaced"
        }
    }
    set strap_pitch($net) $pitch
}
if {$strap_pitch(VDD) != $strap_pitch(VSS) || round(84.48 * $dbu) % $strap_pitch(VDD) != 0} {
    error "the partition's M6 strap pitch does not divide the 84.48 um partition spacing"
}
set pitch $strap_pitch(VDD)

# The lower strap of the pair sets the offsets, which pdngen takes from the
# core's lower edge to a strap's centre line.
set core_y   [[$block getCoreArea] yMin]
set first    [expr {[lindex $strap(VDD) 0] < [lindex $strap(VSS) 0] ? "VDD" : "VSS"}]
set second   [expr {$first eq "VDD" ? "VSS" : "VDD"}]
set low      $strap($first)
set high     $strap($second)
if {[lindex $high 0] - [lindex $low 0] > $pitch / 2} {
    error "the partition's M6 straps do not come in pairs"
}
set m6_width  [expr {[lindex $low 1] - [lindex $low 0]}]
set m6_gap    [expr {[lindex $high 0] - [lindex $low 1]}]
set m6_offset [expr {([lindex $low 0] + $m6_width / 2 - $core_y) % $pitch}]

# The M8 pair widens each M6 strap away from its partner, so the two M8 straps
# keep the gap of the M6 pair and each covers its own M6 strap.
set m8_width  [expr {round(1.6 * $dbu)}]
set m8_offset [expr {([lindex $low 1] - $m8_width / 2 - $core_y) % $pitch}]
set m6_starts [expr {$first eq "VDD" ? "POWER" : "GROUND"}]

# The sign-off's grid analysis feeds each partition copy's current in on its
# M6 straps at the copy's centre line. With the M7 pairs at an offset of 3.84
# um, that line lay 2.4 um of 0.288 um wide M6 from the nearest VSS strap,
# and at full input rate the top's VSS drop read 2.24% there against 2.25%.
# One M7 pair straddles the centre line instead: on R16's layout that read
# 1.64% for VSS and 1.48% for VDD.
set m7_pitch  [expr {round(15.36 * $dbu)}]
set m7_width  [expr {round(0.544 * $dbu)}]
set centre_x  [expr {([[$partition getBBox] xMin] + [[$partition getBBox] xMax]) / 2}]
set m7_offset [expr {($centre_x - $m7_width) % $m7_pitch}]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
puts "M6 and M8 pattern: pitch [um $pitch], first $first at [um [lindex $low 0]], M6 width [um $m6_width], gap [um $m6_gap]"

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# M1 rails (doubled on M2 as in the platform's grid) follow the rows, which
# exist only in the top's regions. The M5 and M6 straps stop at the
# partitions, whose abstracts block M1 to M6. M7 to M9 cover the whole die.
#
# M6 and M8 run in the same direction, so they are joined through narrow M7
# straps at a wide pitch: a direct M6 to M8 stack would lay an M7 bar along
# every strap and close M7 to the top's vertical signal routes over the
# partitions. The M7 pairs take about 8% of its tracks. The via pitches keep
# V6 and V7 cuts 45 nm apart and V8 cuts as the deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 3.84 -offset 0.960
add_pdn_stripe -grid top -layer M6 -width [um $m6_width] -spacing [um $m6_gap] -pitch [um $pitch] \
    -offset [um $m6_offset] -starts_with $m6_starts
add_pdn_stripe -grid top -layer M7 -width [um $m7_width] -spacing [um $m7_width] -pitch [um $m7_pitch] \
    -offset [um $m7_offset] -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width [um $m8_width] -spacing [um $m6_gap] -pitch [um $pitch] \
    -offset [um $m8_offset] -starts_with $m6_starts -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.240 -pitch 7.68 -offset 1.920 \
    -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Vias from each partition's M6 supply pins up to the M7 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ref_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Histogram macros
# ----------------------------------------------------------------------------
# M5 straps cross each macro's horizontal M4 supply pins and meet the M6
# straps above.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {0.96 0.96 0.96 0.96}
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 3.84 -offset 0.960
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# They take the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
