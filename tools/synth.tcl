# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for the flat block netlist
# ----------------------------------------------------------------------------

# Inputs from the make include
set top          $::env(DESIGN_TOP)
set rtl_files    $::env(RTL_FILES)
set sdc_file     $::env(SYNTH_SDC)
set out_dir      $::env(SYNTH_DIR)
set threads      $::env(SYNTH_THREADS)
set by_unit      [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]

source flow/kit.tcl
set_thread_count $threads

# Libraries, slow corner
foreach lib $libs(slow) {
    read_liberty $lib
}
set_dont_use $synthesis_dont_use_cells
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

# Registers as written
# Every register of the RTL keeps its name and polarity, so that sign-off's
# register-by-register proof pairs them, and constant or equal registers stay
# for the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register arrays
# Tables such as the slot table and the context table are built from flops
# by intent; the bound only catches an array grown by mistake.
set_memory_limit 32768

# Hierarchy kept only for the count by unit
if {$by_unit} {
    set_keep_hierarchy -all
}

# Design and constraints
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
if {$by_unit} {
    synthesize
} else {
    synthesize -stages [file join $out_dir stages]
}

# Results
report_results                           > [file join $out_dir results.txt]
report_cell_usage                        > [file join $out_dir cells.txt]
report_estimate -path_count 4            > [file join $out_dir estimate.txt]
report_checks -path_count 20 -format end > [file join $out_dir endpoints.txt]
write_netlist [file join $out_dir $top.v]
