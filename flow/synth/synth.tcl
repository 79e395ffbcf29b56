# ============================================================================
# synth.tcl : Yosys synthesis of one level at the slow corner
# ============================================================================
yosys -import

set design      $::env(DESIGN)
set output      $::env(OUTPUT)
set reports     $::env(REPORTS)
set period_ps   $::env(CLOCK_PERIOD_PS)
set liberty     $::env(LIB_SS)
set mapping     $::env(SYNTH_LIBERTY)
set macro_lib   $::env(MACRO_LIB)
set dont_use    $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Cells and sources
# ----------------------------------------------------------------------------
foreach lib [concat $liberty $macro_lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $design --keep-hierarchy --ignore-assertions --compat=vcs]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init

hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Coarse synthesis and hierarchy
# ----------------------------------------------------------------------------
synth -run :fine

# The lane and bank units keep their module names for reports. Every other
# module is flattened into its parent so that timing can cross it.
foreach pattern $::env(KEEP_MODULES) {
    select -assert-any $pattern
    setattr -mod -set keep_hierarchy 1 $pattern
}
setattr -mod -set keep_hierarchy 1 $design
synth -flatten -run coarse:fine

# Clock gates from the RTL wrappers stay as instantiated.
setattr -set keep 1 t:ICG*

synth -top $design -run fine: -noabc

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
chformal -remove
delete t:\$print
renames -wire
opt -purge

set lib_args {}
foreach lib $mapping {
    lappend lib_args -liberty $lib
}
set stat_args {}
foreach lib [concat $liberty $macro_lib] {
    lappend stat_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3), so every other flop is barred.
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints $reports/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream
abc -script $::env(FLOW_DIR)/synth/abc_delay.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $period_ps

# Parameters on the instances of a box below (some from its local parameters)
# would reach the netlist, which OpenSTA cannot read. The box takes none.
foreach module $::env(BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
        if {[string match "parameter*" [string trim $name]]} continue
        setparam -unset $name t:$module
    }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $output
