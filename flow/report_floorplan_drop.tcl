# ----------------------------------------------------------------------------
# report_floorplan_drop.tcl : static IR drop estimate on the floorplan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_file {path} {
    if {![file readable $path]} {
        error "floorplan_drop: cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Floorplan with its power grid
# ----------------------------------------------------------------------------

# Stage, bumps and limits
set stage_db    [setting DROP_DB     [file join $build_dir 2_4_scan_swap.odb]]
set bumps_file  [setting DROP_BUMPS  [file join $build_dir $design_top$mode_suffix.bumps.toml]]
set limits_file [setting DROP_LIMITS [file join signoff $design_top$mode_suffix.limits.toml]]
foreach path [list $stage_db $bumps_file $limits_file] {
    if {![file readable $path]} {
        error "floorplan_drop: cannot read $path"
    }
}

# A DEF stage is read on the physical views, for OpenROAD builds that
# cannot read the stage database.
read_timing_views slow
if {[file extension $stage_db] eq ".def"} {
    read_physical_views
    read_def $stage_db
} else {
    read_db $stage_db
}
set_wire_parasitics
read_sdc [mode_constraints func]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Power basis
# ----------------------------------------------------------------------------

# Workload figures of the base
# Power of the released base on the bench's workload at the typical corner
# and 900 MHz, from its sign-off power report. Every configuration has the
# same netlist and workload, so the figures are scaled by the clock alone.
set workload_period               1111.0
set workload_mw(fakeram_256x128)  2.56
set workload_mw(fakeram7_64x256)  2.55
set workload_mw(cells)            [setting DROP_CELL_MW 9.72]
set supply                        0.70

set period      [get_property [get_clocks clk] period]
set clock_scale [expr {$workload_period / $period}]

# IR model of the configuration
set limits_text [read_file $limits_file]
set ir_model_mw [dict create]
foreach {line master mw} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $limits_text] {
    dict set ir_model_mw $master $mw
}
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text line limit_pct]} {
    error "floorplan_drop: no ir_drop_pct in $limits_file"
}
if {[dict size $ir_model_mw] == 0} {
    error "floorplan_drop: no macro_mw in $limits_file"
}

# Macros
# The sign-off's drop check adds the IR model's power to each macro's own
# power on the workload, so the estimate counts both.
set macro_mw 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $ir_model_mw $master] || ![info exists workload_mw($master)]} {
        error "floorplan_drop: no IR power for macro [$inst getName] ($master)"
    }
    set mw [expr {[dict get $ir_model_mw $master] + $workload_mw($master) * $clock_scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set powered([$inst getName]) $mw
    set macro_mw [expr {$macro_mw + $mw}]
}

# Standard cells
# The cells take their measured power on the workload rather than the
# specification's planning allowance of 21 mW, which is twice as high,
# because the netlist and the workload are those of the base. The cells are
# not placed yet, so the power is spread over the tap cells, each tap taking
# the share of its row piece's length that it stands for. This is a uniform
# density over the rows, and puts 73.5% of the cell power of the base in
# the band above the macro row, where its routed layout has 71%. Every other
# cell counts 0 mW.
set cell_mw [expr {$workload_mw(cells) * $clock_scale}]

foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax]]
}

set taps {}
set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] ne $tap_cell} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        if {[$inst isPlaced]} {
            incr placed_cells
        }
        continue
    }
    set box    [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set piece  {}
    if {[info exists row_pieces([$box yMin])]} {
        foreach span $row_pieces([$box yMin]) {
            lassign $span left right
            if {$middle >= $left && $middle <= $right} {
                set piece [list [$box yMin] $left $right]
            }
        }
    }
    if {$piece eq ""} {
        error "floorplan_drop: tap [$inst getName] lies on no row"
    }
    lappend taps [list [$inst getName] $piece]
    incr piece_taps($piece)
}
if {[llength $taps] == 0} {
    error "floorplan_drop: no $tap_cell in $stage_db"
}

set row_length 0.0
foreach piece [array names piece_taps] {
    lassign $piece y left right
    set row_length [expr {$row_length + ($right - $left)}]
}
foreach entry $taps {
    lassign $entry name piece
    lassign $piece y left right
    set mw [expr {$cell_mw * ($right - $left) / $piece_taps($piece) / $row_length}]
    set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
    set powered($name) $mw
}

set total_mw [expr {$macro_mw + $cell_mw}]
set basis [format "%.1f mW (macros %.1f, cells %.2f over %d taps), %.1f mA at %.2f V, clk %.0f ps" \
    $total_mw $macro_mw $cell_mw [llength $taps] [expr {$total_mw / $supply}] $supply $period]
puts "floorplan_drop: power $basis"
if {$placed_cells > 0} {
    puts "floorplan_drop: $placed_cells placed cells other than taps count 0 mW, since the taps carry their power"
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Feed points of each net from the bump file, each a square of its strap's
# width on the top supply layer. A point that lies on no strap of its net
# means a bump file of another floorplan, so it stops the run.
set net_name ""
foreach line [split [read_file $bumps_file] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line match net_name]} {
        set feeds($net_name) {}
    } elseif {$net_name ne "" && [regexp {^\s*\]\s*$} $line]} {
        set net_name ""
    } elseif {$net_name ne ""} {
        if {![regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?\s*$} $line match layer x y]} {
            error "floorplan_drop: unexpected line in $bumps_file: $line"
        }
        lappend feeds($net_name) [list $layer $x $y]
    }
}

set top_layer M9
foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        error "floorplan_drop: no $net_name net in $stage_db"
    }
    if {![info exists feeds($net_name)] || [llength $feeds($net_name)] == 0} {
        error "floorplan_drop: no $net_name feed points in $bumps_file"
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $top_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set out [open [file join $report_dir floorplan_drop_$net_name.vsrc] w]
    foreach point $feeds($net_name) {
        lassign $point layer x y
        if {$layer ne $top_layer} {
            error "floorplan_drop: $net_name feed point ($x, $y) is on $layer, not $top_layer"
        }
        set px   [expr {round($x * $dbu)}]
        set py   [expr {round($y * $dbu)}]
        set size 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
            }
        }
        if {$size == 0} {
            error "floorplan_drop: $net_name feed point ($x, $y) lies on no $top_layer strap of the net"
        }
        puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# The estimate leans high. On the floorplans of the released base and the
# 1000 MHz grade it reads 0.1 to 0.3 points above the sign-off figures of
# their routed layouts, with the worst VSS point at the same macro pins.
# Analyzers differ: the open OpenROAD release, given the base's DEF, reads
# VSS another 0.24 points higher.
set summary_file [file join $report_dir floorplan_drop.txt]
file delete -force $summary_file
set results {}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set volts        [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set voltage_file [file join $report_dir floorplan_drop_$net_name.csv]
    set error_file   [file join $report_dir floorplan_drop_$net_name.errors]
    file delete -force $voltage_file $error_file
    analyze_power_grid -net $net_name \
        -vsrc         [file join $report_dir floorplan_drop_$net_name.vsrc] \
        -voltage_file $voltage_file \
        -error_file   $error_file
    if {[file exists $error_file] && [file size $error_file] > 0} {
        error "floorplan_drop: $net_name grid has unconnected shapes, see $error_file"
    }

    # Worst pin
    # Every powered instance must appear in the voltage file, or its current
    # was not drawn from the grid.
    set lines [split [string trim [read_file $voltage_file]] "\n"]
    set header [split [lindex $lines 0] ","]
    set column_inst  [lsearch $header Instance]
    set column_x     [lsearch $header "X location"]
    set column_y     [lsearch $header "Y location"]
    set column_volts [lsearch $header Voltage]
    if {$column_inst < 0 || $column_x < 0 || $column_y < 0 || $column_volts < 0} {
        error "floorplan_drop: unexpected header in $voltage_file: [lindex $lines 0]"
    }
    set worst -1.0
    array unset seen
    foreach line [lrange $lines 1 end] {
        set fields [split $line ","]
        set drop [expr {abs([lindex $fields $column_volts] - $volts)}]
        set seen([lindex $fields $column_inst]) 1
        if {$drop > $worst} {
            set worst  $drop
            set where  [format "(%.3f, %.3f)" [lindex $fields $column_x] [lindex $fields $column_y]]
            set worst_inst [lindex $fields $column_inst]
        }
    }
    foreach name [array names powered] {
        if {![info exists seen($name)]} {
            error "floorplan_drop: $name draws no current from $net_name"
        }
    }

    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit_pct ? "within" : "over"}]
    set report [format "floorplan_drop %s %.2f%% %.2f mV at %s near %s, %s the %s%% limit, %.1f mA from %d feed points (estimate)" \
        $net_name $percent [expr {$worst * 1e3}] $where $worst_inst $verdict $limit_pct \
        [expr {$total_mw / $supply}] [llength $feeds($net_name)]]
    puts $report
    lappend results $report
}

set summary [open $summary_file w]
puts $summary "Static IR drop estimated on the floorplan before placement, not a sign-off figure."
puts $summary "Database $stage_db, bumps $bumps_file, limits $limits_file."
puts $summary "Power $basis."
puts $summary [join $results "\n"]
close $summary
