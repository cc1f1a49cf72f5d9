# ----------------------------------------------------------------------------
# eco_edit.tcl : odb commands of a generated netlist edit
# ----------------------------------------------------------------------------

# The generated edit names instances and nets as the netlist writes them,
# without the escapes that odb keeps in its names.
proc eco_index {} {
    global eco
    set block [ord::get_db_block]
    set eco(block)  $block
    set eco(db)     [ord::get_db]
    set eco(dbu)    [$block getDbUnitsPerMicron]
    set eco(added)  {}
    set eco(spares) {}
    set eco(flops)  {}
    set eco(removed) 0
    set eco(touched) [dict create]
    array unset ::eco_insts
    array unset ::eco_nets
    foreach inst [$block getInsts] {
        set ::eco_insts([string map {\\ {}} [$inst getName]]) $inst
    }
    foreach net [$block getNets] {
        set ::eco_nets([string map {\\ {}} [$net getName]]) $net
    }
}

proc eco_find_inst {name} {
    if {![info exists ::eco_insts($name)]} {
        error "eco_edit: no instance $name"
    }
    return $::eco_insts($name)
}

proc eco_find_net {name} {
    if {![info exists ::eco_nets($name)]} {
        error "eco_edit: no net $name"
    }
    return $::eco_nets($name)
}

proc eco_touch {net} {
    global eco
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco(touched) [$net getName] 1
    }
}

# ----------------------------------------------------------------------------
# Commands of the edit
# ----------------------------------------------------------------------------

proc eco_net {name} {
    global eco
    set net [odb::dbNet_create $eco(block) $name]
    if {$net eq "NULL"} {
        error "eco_edit: net $name exists already"
    }
    set ::eco_nets($name) $net
}

# A new cell starts at the place that the edit estimates from its
# neighbours; legalization moves it to a free site.
proc eco_cell {name master_name x y} {
    global eco
    set master [$eco(db) findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_edit: no master $master_name"
    }
    set inst [odb::dbInst_create $eco(block) $master $name]
    $inst setLocation [expr {round($x * $eco(dbu))}] [expr {round($y * $eco(dbu))}]
    $inst setPlacementStatus PLACED
    set ::eco_insts($name) $inst
    lappend eco(added) $inst
}

# A spare keeps its place; its tied inputs are let go
proc eco_spare {name master_name} {
    global eco
    set inst [eco_find_inst $name]
    if {[[$inst getMaster] getName] ne $master_name} {
        error "eco_edit: spare $name is a [[$inst getMaster] getName], not a $master_name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        # The tie nets of the spares are dont_touch as well
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        eco_touch $net
        $iterm disconnect
        $net setDoNotTouch $held
    }
    lappend eco(spares) $inst
}

# A register of the revision alone, clocked later from a leaf of its root.
# Its brackets are escaped as in the names that the netlist reader gives.
proc eco_flop {name master_name x y root} {
    global eco
    set master [$eco(db) findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_edit: no master $master_name"
    }
    set inst [odb::dbInst_create $eco(block) $master [string map {[ \\[ ] \\]} $name]]
    $inst setLocation [expr {round($x * $eco(dbu))}] [expr {round($y * $eco(dbu))}]
    $inst setPlacementStatus PLACED
    set ::eco_insts($name) $inst
    lappend eco(flops) [list $inst $root]
}

proc eco_pin {inst_name pin net_name} {
    set inst  [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_edit: $inst_name has no pin $pin"
    }
    set net [eco_find_net $net_name]
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

proc eco_port {port_name net_name} {
    global eco
    set bterm [$eco(block) findBTerm $port_name]
    set net   [eco_find_net $net_name]
    set old   [$bterm getNet]
    eco_touch $old
    $bterm disconnect
    $bterm connect $net
    eco_touch $net
}

proc eco_remove {name} {
    global eco
    set inst [eco_find_inst $name]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    unset ::eco_insts($name)
    incr eco(removed)
}
