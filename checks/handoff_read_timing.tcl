# ----------------------------------------------------------------------------
# handoff_read_timing.tcl : hand-off netlist timed against sign-off
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow kit.tcl]
package require json

set design_top        djembe_ptw
set handoff_dir       $::env(HANDOFF_OUT)
set liberty_dir       $::env(HANDOFF_LIBERTY)
set signoff_dir       $::env(HANDOFF_SIGNOFF)
set read_corner       $::env(HANDOFF_CORNER)
set read_mode         $::env(HANDOFF_MODE)
set tolerance(port)   $::env(HANDOFF_PORT_TOLERANCE_PS)
set tolerance(inside) $::env(HANDOFF_INSIDE_TOLERANCE_PS)
set result_path       $::env(HANDOFF_RESULT)
set signoff_corner    $corner_code($read_corner)
set failures          {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc file_digest {path} {
    lindex [exec sha256sum $path] 0
}

# ----------------------------------------------------------------------------
# Sign-off report of the same layout
# ----------------------------------------------------------------------------

# The comparison holds only where the sign-off read this very layout, so the
# GDS and the DEF written for extraction must match its recorded inputs.
set report_file [open [file join $signoff_dir report.json]]
set report [json::json2dict [read $report_file]]
close $report_file
puts "sign-off verdict [dict get $report verdict] ([file join $signoff_dir report.json])"

set inputs [dict get $report inputs]
set stem $::env(HANDOFF_STEM)
foreach {suffix path} [list $stem.gds [file join $handoff_dir $design_top.gds] \
                            $stem.def [file join $handoff_dir work $design_top.def]] {
    set recorded [dict filter $inputs key */$suffix]
    if {[dict size $recorded] != 1} {
        fail "the sign-off report records no single $suffix"
        continue
    }
    if {[lindex $recorded 1] ne [file_digest $path]} {
        fail "[file tail $path] is not the [lindex $recorded 0] that was signed off"
    }
}

# Signed-off slack of each endpoint: {side endpoint} {slack_ps startpoint}
set table [file join $signoff_dir timing $read_mode $signoff_corner sta.tsv]
set table_file [open $table]
set signed {}
foreach line [split [read $table_file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields record side role is_port slack endpoint startpoint
    dict set signed [list $side [string map {\\ {}} $endpoint]] \
        [list [expr {$slack * 1000.0}] [string map {\\ {}} $startpoint]]
}
close $table_file
puts "sign-off endpoints [dict size $signed] ($table)"
if {[dict size $signed] == 0} {
    fail "no endpoint slacks in $table"
}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The flop libraries are the run-time copies that time clock gates with a
# held enable, as the sign-off does.
foreach lib $libs($read_corner) {
    set copy [file join $liberty_dir [file tail $lib]]
    if {[file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog [file join $handoff_dir $design_top.v]
link_design $design_top
read_sdc [file join $handoff_dir ${design_top}_${read_mode}_$read_corner.sdc]
read_spef [file join $handoff_dir ${design_top}_$read_corner.spef]

# Every net with a load takes its parasitics from the SPEF. Drivers of
# unread nets (reserved inputs, unused macro outputs, spare tie cells) have
# none, since they have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report could not be read"
}
set loaded_bare 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not found"
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr loaded_bare
        puts "no parasitics on the loaded net of $name"
    }
}
puts "drivers without parasitics $unannotated, partly without $partial, of loaded nets [expr {$loaded_bare + $partial}]"
if {$loaded_bare + $partial > 0} {
    fail "[expr {$loaded_bare + $partial}] loaded nets lack parasitics"
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

set timed {}
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set endpoint [plain_name [get_property $path_end endpoint]]
        dict set timed [list $side $endpoint] \
            [list [get_property $path_end slack] [plain_name [get_property $path_end startpoint]]]
    }
}
puts "read-back endpoints [dict size $timed]"

# Port paths are those that start or end at a port, by the worst path to
# each endpoint here or at sign-off. Every other endpoint is compared too.
set result [open $result_path w]
puts $result [format "%-4s %-5s %11s %11s %9s  %s" side kind signoff_ps readback_ps diff_ps \
    "endpoint (sign-off startpoint, read-back startpoint)"]
foreach kind {port inside} {
    set count($kind) 0
    set worst_diff($kind) 0.0
}
foreach side {max min} {
    set worst_port($side,signoff)  Inf
    set worst_port($side,readback) Inf
}
dict for {key entry} $signed {
    lassign $key side endpoint
    lassign $entry signoff_slack startpoint
    set kind [expr {[string first / $endpoint] < 0 || [string first / $startpoint] < 0 ? "port" : "inside"}]
    if {![dict exists $timed $key]} {
        fail "$side endpoint $endpoint of the sign-off is not timed here"
        continue
    }
    lassign [dict get $timed $key] readback_slack readback_start
    if {[string first / $readback_start] < 0} {
        set kind port
    }
    set diff [expr {$readback_slack - $signoff_slack}]
    incr count($kind)
    if {abs($diff) > abs($worst_diff($kind))} {
        set worst_diff($kind) $diff
        set worst_where($kind) "$side $endpoint"
    }
    if {$kind eq "port"} {
        set worst_port($side,signoff)  [expr {min($worst_port($side,signoff), $signoff_slack)}]
        set worst_port($side,readback) [expr {min($worst_port($side,readback), $readback_slack)}]
        puts $result [format "%-4s %-5s %11.3f %11.3f %9.3f  %s (%s, %s)" \
            $side $kind $signoff_slack $readback_slack $diff $endpoint $startpoint $readback_start]
    }
}
close $result

puts ""
puts "mode $read_mode, corner $read_corner ($signoff_corner)"
foreach side {max min} {
    puts [format "worst port slack %s: sign-off %.3f ps, read-back %.3f ps" \
        $side $worst_port($side,signoff) $worst_port($side,readback)]
}
foreach kind {port inside} {
    set where [expr {[info exists worst_where($kind)] ? $worst_where($kind) : "-"}]
    set status [expr {abs($worst_diff($kind)) <= $tolerance($kind) ? "pass" : "FAIL"}]
    puts [format "%s endpoints %d, largest difference %.3f ps (at most %.3f) at %s %s" \
        $kind $count($kind) $worst_diff($kind) $tolerance($kind) $where $status]
    if {$status ne "pass"} {
        fail "$kind slack differs from sign-off by [format %.3f $worst_diff($kind)] ps"
    }
}
if {$count(port) == 0} {
    fail "no port path was compared"
}

if {[llength $failures]} {
    puts "handoff_read_timing $read_mode $read_corner: FAIL ([llength $failures])"
    exit 1
}
puts "handoff_read_timing $read_mode $read_corner: pass"
