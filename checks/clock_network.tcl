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

# Kind of a cell on a clock net, by its master
proc clock_cell_kind {inst register_insts} {
    set cell [get_property $inst ref_name]
    if {$cell in $::macro_names} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    if {[dict exists $register_insts [get_full_name $inst]]} {
        return register
    }
    if {![info exists ::buffer_cells($cell)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
        set ::buffer_cells($cell) [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] \
                                                             || [get_property $lib_cell is_inverter])}]
    }
    if {$::buffer_cells($cell)} {
        return buffer
    }
    return logic
}

# The tree is followed from the clock port through buffers, inverters, the
# clock pins of clock gates and any other combinational cell, such as a
# clock mux. Register and macro clock pins end it, and so does any other
# pin of a register or macro (a clock used as data). The result holds the
# tree's pins (drivers and loads, the sinks included) with the kind of each
# (port, buffer, gate, logic, register, macro or other), and the sinks alone.
proc trace_clock_tree {port_name} {
    set clock_pins [dict create]
    set register_insts [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
        dict set register_insts [get_full_name [get_cells -of_objects $pin]] 1
    }

    set tree_pins [list [get_ports $port_name]]
    set kinds     {port}
    set sinks     {}
    set visited   [dict create]
    set port_net  [[[ord::get_db_block] findBTerm $port_name] getNet]
    set frontier  [list [get_nets [$port_net getName]]]
    set depth 0
    while {[llength $frontier] > 0 && $depth < 64} {
        set next {}
        foreach net $frontier {
            set net_name [get_full_name $net]
            if {[dict exists $visited $net_name]} {
                continue
            }
            dict set visited $net_name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                set inst [get_cells -of_objects $pin]
                set kind [clock_cell_kind $inst $register_insts]
                lappend tree_pins $pin
                if {[get_property $pin direction] ne "input"} {
                    lappend kinds $kind
                    continue
                }
                set pin_name [get_property $pin lib_pin_name]
                if {$kind in {register macro}} {
                    if {![dict exists $clock_pins [get_full_name $pin]]} {
                        set kind other
                    }
                    lappend kinds $kind
                    lappend sinks $pin
                    continue
                }
                if {$kind eq "gate" && $pin_name ne "CLK"} {
                    lappend kinds other
                    lappend sinks $pin
                    continue
                }
                lappend kinds $kind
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
    return [dict create tree $tree_pins kinds $kinds sinks $sinks]
}
