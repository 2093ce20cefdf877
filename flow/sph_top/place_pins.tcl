# =====================================================================
# place_pins.tcl
# Places the top's pins from the committed pin order
# =====================================================================

set pin_file $::env(TOP_PINS)
set pin_layer ""
set pin_width ""
set placed {}

set stream [open $pin_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^#\s+layer\s+(\S+)} $line -> layer]} {
        set pin_layer $layer
        continue
    }
    if {[regexp {^#\s+die_width\s+(\S+)} $line -> width]} {
        set pin_width $width
        continue
    }
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {$pin_width eq "" || abs($pin_width - $die_width) > 1e-3} {
        error "place_pins: $pin_file was written for a die $pin_width um wide, not $die_width, so write it again"
    }
    if {[scan $line "%d %s %s %f" order name side offset] != 4 || $side ne "S" || $pin_layer eq ""} {
        error "place_pins: line not understood in $pin_file: $line"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "place_pins: $name of $pin_file is no port of the design"
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $offset 0] -force_to_die_boundary
    dict set placed $name $order
}
close $stream

# Every port must have its place in the file.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed $name]} {
        error "place_pins: port $name is missing from $pin_file"
    }
}

puts "place_pins: [dict size $placed] pins on the south edge on $pin_layer"
