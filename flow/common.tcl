# ============================================================================
# common.tcl : libraries, corners and settings for every OpenROAD stage
# ============================================================================
set level        $::env(LEVEL)
set platform     $::env(PLATFORM_DIR)
set results      $::env(RESULTS)
set reports      $::env(REPORTS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
foreach lef [concat $::env(MACRO_LEF) $::env(EXTRA_LEF)] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The macros have a typical view only. The same file is read at every corner,
# and the SDC derates it.
# The kit's FF and SS views of a few XOR, XNOR and half-adder cells differ in
# their arcs (STA-1111), and some SIMPLE views time output pins (STA-1212).
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env(LIB_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
    foreach lib [concat $::env(MACRO_LIB) $::env(EXTRA_LIB)] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Cells, wires and layers
# ----------------------------------------------------------------------------
proc apply_settings {} {
    set_dont_use $::env(DONT_USE_PLACE)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform's clock estimate is 51 ohm/um. The tree is routed on M5 and
    # above, which has 19.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
}

proc read_constraints {mode} {
    set sdc $::env(SDC_[string toupper $mode])
    if {![file exists $sdc]} {
        error "constraints $sdc are missing"
    }
    read_sdc $sdc
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
}
