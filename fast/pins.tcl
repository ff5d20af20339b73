# released pins
# the grade takes the released block's place in the controller's floorplan, so every signal pin gets the layer,
# shape and place that it has in the released base's floorplan, in place of the pin placer's own choice
set reference [open $::env(PIN_DEF)]
set text [read $reference]
close $reference
regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set count 0
foreach entry [regexp -all -inline {\n    - [^;]*;} $pins] {
    if {![regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
            $entry -> name layer x0 y0 x1 y1 x y]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr count
}

# placed, not fixed, as the pin placer leaves them in the released layouts
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus PLACED
    }
}

set signals [llength [get_ports *]]
if {$count != $signals} {
    error "pins: $count pins of $::env(PIN_DEF) placed, the design has $signals ports"
}
puts "pins: $count pins placed as in $::env(PIN_DEF)"
