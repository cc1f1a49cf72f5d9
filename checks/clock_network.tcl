# ----------------------------------------------------------------------------
# clock_network.tcl : routed layout loading and clock tree tracing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow kit.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Layout, views and parasitics
# ----------------------------------------------------------------------------

# The routed DEF is extracted with the kit's rules, which have one set for
# every corner. The timer takes extracted parasitics only from a SPEF, so
# they are written out and read back. A later session on the same layout
# may read that SPEF instead of extracting again.
proc load_routed_layout {corner def_path spef_path extract} {
    foreach lib $::libs($corner) {
        read_liberty $lib
    }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $def_path
    source [file join $::platform_dir setRC.tcl]
    if {$extract} {
        extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
        file mkdir [file dirname $spef_path]
        write_spef $spef_path
    }
    read_spef $spef_path
}

# Mode constraints with the tree built, then any extra file
proc read_mode_constraints {sdc_path extra_paths} {
    set ::clock_tree_built 1
    read_sdc $sdc_path
    foreach path $extra_paths {
        read_sdc $path
    }
}

# ----------------------------------------------------------------------------
# Tree tracing
# ----------------------------------------------------------------------------

# The tree is followed from the clock port through buffers, inverters and
# the clock pins of clock gates. Every other load is a sink. The result
# holds the tree's pins (drivers and loads, the sinks included) and the
# sinks alone.
proc trace_clock_tree {port_name} {
    set tree_pins {}
    set sinks     {}
    set port_net  [[[ord::get_db_block] findBTerm $port_name] getNet]
    set frontier  [list [get_nets [$port_net getName]]]
    lappend tree_pins [get_ports $port_name]
    set depth 0
    while {[llength $frontier] > 0 && $depth < 64} {
        set next {}
        foreach net $frontier {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    lappend tree_pins $pin
                    continue
                }
                lappend tree_pins $pin
                set inst [get_cells -of_objects $pin]
                set cell [get_property $inst ref_name]
                set pin_name [get_property $pin lib_pin_name]
                set through [expr {[regexp {^(BUF|INV|CKINV|HB)} $cell] \
                                   || ([string match ICG* $cell] && $pin_name eq "CLK")}]
                if {!$through} {
                    lappend sinks $pin
                    continue
                }
                foreach out [get_pins -of_objects $inst -filter "direction==output"] {
                    set out_net [get_nets -quiet -of_objects $out]
                    if {$out_net ne ""} {
                        lappend next $out_net
                    }
                }
            }
        }
        set frontier $next
        incr depth
    }
    return [dict create tree $tree_pins sinks $sinks]
}
