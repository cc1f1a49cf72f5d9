# ----------------------------------------------------------------------------
# scan_swap.tcl : every flop replaced by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_grid slow
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the netlist has no scan_en net"
}

# DFFHQNxN becomes SDFHxN of the same flavour. Both have only QN, so the
# functional path keeps its polarity; SE joins scan_en, and SI stays open
# until the chains are stitched. The new instance takes the old name, so
# that registers still pair with the RTL.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    set name      [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# No plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a [[$inst getMaster] getName]"
    }
}
puts "scan_swap: $swapped flops replaced by scan flops"

# Supplies of the new instances
global_connect

save_stage 2_4_scan_swap
