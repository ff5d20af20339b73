# usage: openroad -exit scripts/view_sdc.tcl, with NETLIST, SPEF, SDC (a mode's source constraints), OUT, CORNER,
# VIEW_LIBERTY and THREADS in the environment
set_thread_count $::env(THREADS)

# one corner a session, as sign-off reads the constraints, so that at_mean_arrival names the register that sign-off
# names at that corner
set corners [list $::env(CORNER)]
source [file dirname [info script]]/view_libraries.tcl

# netlist and extraction of the database
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
read_verilog $::env(NETLIST)
link_design sre
read_spef $::env(SPEF)

# the source constraints behind the built tree
set ::clock_tree_built 1
source $::env(SDC)

# the clock words that each budget variable received
set file [open $::env(SDC)]
set text [read $file]
close $file
set budget_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set references {}
foreach {line variable clock} [regexp -all -inline -line $budget_line $text] {
    set words [set ::$variable]
    if {![dict exists $words -reference_pin]} {
        error "$clock reaches no register through a built tree, so its budgets have no reference"
    }
    set pin [get_full_name [dict get $words -reference_pin]]
    set mean [format "%.1f ps at %s" [mean_clock_arrival $clock] $::env(CORNER)]
    dict set references $variable [list $clock $pin $mean]
    puts "view sdc: $clock budgets count from $pin, mean arrival $mean"
}
if {![dict size $references]} {
    error "$::env(SDC) has no budget from at_mean_arrival"
}

# the source text with each budget's clock and reference register written out
set sources [string map [list [pwd]/ {}] "$::env(SDC) on $::env(NETLIST) and $::env(SPEF)"]
set written [list "# written by scripts/view_sdc.tcl for the $::env(CORNER) corner, from $sources"]
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend written "# the trees are built, and every budget counts from its reference register's arrival"
        lappend written "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp $budget_line $line -> variable]} {
        lassign [dict get $references $variable] clock pin mean
        lappend written "# $clock: the register nearest its mean arrival, $mean"
        lappend written "set ${variable}_reference \[get_pins {$pin}\]"
        continue
    }
    dict for {variable reference} $references {
        set clock [lindex $reference 0]
        set line [string map [list "{*}\$$variable " "-clock $clock -reference_pin \$${variable}_reference "] $line]
    }
    lappend written $line
}
set output [join $written \n]\n
if {[regexp -line {^[^#]*(at_mean_arrival|mean_clock_arrival|sdc\.tcl|\{\*\})} $output -> left]} {
    error "the written constraints still hold $left"
}

set file [open $::env(OUT) w]
puts -nonewline $file $output
close $file
puts "view sdc: wrote $::env(OUT)"
