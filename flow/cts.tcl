# ----------------------------------------------------------------------------
# cts.tcl : register clock trees with the macros hung on their leaves
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_place slow
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, balanced
# against the registers only coarsely. Their clock pins leave the net for
# the build and join the nearest register leaf afterwards, so that each
# macro is clocked with the registers of its channel.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks [list $inst [[$pin getNet] getName]]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# LVT buffers, the base flavour of the clock network. Skew is bounded well inside
# the 80 ps target, so that the builder does not spend it on timing. The
# clock pin slew limit of 60 ps holds at the typical corner; the tree is
# built for 45 ps at the slow one, with leaf clusters of at most 24 sinks
# within 30 um, since routed leaves of 50 sinks reached 77 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -buf_list                     $clock_buffers \
    -root_buf                     BUFx16f_ASAP7_75t_L \
    -max_skew                     40 \
    -max_slew                     45 \
    -sink_clustering_size         24 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr                    none

# Wide trunk
# The farthest sinks lie about 300 um from the clk pin. The first two levels
# of each tree take twice the width and spacing on M6 and M7 and twice the
# spacing below, which keeps the trunk's delay and its coupling low.
create_ndr -name clock_trunk \
    -width   {M1:M5 *1 M6:M7 *2 M8:Pad *1} \
    -spacing {M1 *1 M2:M7 *2 M8:Pad *1}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set level_nets {}
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set frontier [list $net]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $frontier {
            if {$level > 0} {
                lappend level_nets $net
            }
            foreach load [clock_loads $net] {
                set cell [[[$load getInst] getMaster] getName]
                if {[string match BUF* $cell]} {
                    set out [[$load getInst] findITerm Y]
                    if {[$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
}
foreach net $level_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Macros on the register leaves
# ----------------------------------------------------------------------------

# Leaf nets: driven by a tree buffer and loaded by register clock pins
set leaves {}
foreach net [$block getNets] {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach load [clock_loads $net] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [$load getMTerm] ne "NULL" \
            && [[$load getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves [list $net [$driver getInst]]
    }
}

# Each leaf's root port through tree buffers alone, so that a macro joins
# an ungated leaf of its own clock
proc root_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Each macro joins the net one level above its nearest leaf, so that it is
# clocked one tree buffer (about 20 ps) ahead of the registers around it.
# Its inputs need 50 ps of hold, while its address, data and read paths
# have over 200 ps of setup slack, so the earlier edge trades slack that
# is spare for hold buffers. A macro's clock pin (25 fF) loads a net as much
# as about 52 register clock pins, so each macro takes a net of its own.
#
# Where the clock-path transition limit is carried, the macro's pin gets a
# buffer of its own beside it instead, fed from that net, so that the pin
# meets the limit at the slow corner and the net keeps the builder's slew.
set macro_driver [grade_setting macro_clock_driver {}]

proc drive_macro_clock {inst parent master_name} {
    set block  [$inst getBlock]
    set master [[ord::get_db] findMaster $master_name]
    set name   [string map {. _ / _} [$inst getName]]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$name]
    set net    [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net

    # Beside the clock pin, outside the pin face
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + 200}]
    } else {
        set x [expr {[$box xMin] - [$master getWidth] - 200}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
}

set used_leaves {}
foreach entry $macro_clocks {
    lassign $entry inst old_net_name
    set want [root_port [$block findNet $old_net_name]]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net driver
        set parent [[[$driver findITerm A] getNet] getName]
        if {[root_port $net] ne $want || [$net getName] in $used_leaves || $parent in $used_leaves} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no $want leaf for [$inst getName]"
    }
    set parent [[[[clock_driver $best] getInst] findITerm A] getNet]
    if {$macro_driver eq ""} {
        [$inst findITerm clk] connect $parent
    } else {
        drive_macro_clock $inst $parent $macro_driver
    }
    lappend used_leaves [$best getName] [$parent getName]
    puts [format "cts: %s on %s, above %s, %.1f um from the leaf driver" [$inst getName] [$parent getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Long leaf wires, as to the line buffer in its corner, get a buffer
repair_clock_nets

# Legal places for the tree's cells
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
save_stage 4_1_cts
