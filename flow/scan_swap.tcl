source [file dirname [info script]]/libraries.tcl
read_db $::env(OUT)/grid.odb
source [file dirname [info script]]/constraints.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops
# every plain flip-flop becomes the scan flip-flop of its size and threshold under its own name, and its scan
# input waits for the stitch after global placement. The scan twin has more pins, so the cell is made anew.
# The reset synchronizers' asynchronous flip-flops have no scan twin and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "scan swap: flip-flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flip-flops"

# supply pins of the new cells
global_connect

write_db $::env(OUT)/scan.odb
write_def $::env(OUT)/scan.def
