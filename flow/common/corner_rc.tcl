# Wire parasitics at the sign-off's corners

# The kit's values are nominal. The sign-off extracts with the kit's rules and times the slow
# corner with the capacitance scaled by RC_CAP_SCALE_slow, the fast one by RC_CAP_SCALE_fast,
# so every estimate here takes the kit's values scaled alike. RC_WIRE_FIT and RC_LAYER_FIT are
# the factors that bring the placement and global-route estimates to the routed extraction
# (floorplan document, Wire parasitics).

namespace eval corner_rc {
    variable layers {}
    variable wires {}

    # Capacitance of the sign-off's extraction at each corner, against the kit's rules
    variable cap_scale {slow 1.12 typ 1.0 fast 0.88}

    # Factors that bring each level's estimates to its routed extraction on its worst paths:
    # placement wires and global-route layers (floorplan documents, Wire parasitics)
    variable wire_fit {swe_correlator 0.78 swe_mapper 1.0}
    variable layer_fit {swe_correlator 0.75 swe_mapper 1.0}
}

# Read the kit's nominal values without applying them
proc corner_rc::capture_layer {args} {
    variable layers
    lappend layers $args
}

proc corner_rc::capture_wire {args} {
    variable wires
    lappend wires $args
}

proc corner_rc::read_kit {} {
    variable layers
    variable wires
    set layers {}
    set wires {}
    rename ::set_layer_rc ::corner_rc::kit_set_layer_rc
    rename ::set_wire_rc ::corner_rc::kit_set_wire_rc
    interp alias {} ::set_layer_rc {} ::corner_rc::capture_layer
    interp alias {} ::set_wire_rc {} ::corner_rc::capture_wire
    set kit [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : $::env(KIT_DIR)}]
    set status [catch {source $kit/setRC.tcl} message]
    interp alias {} ::set_layer_rc {}
    interp alias {} ::set_wire_rc {}
    rename ::corner_rc::kit_set_layer_rc ::set_layer_rc
    rename ::corner_rc::kit_set_wire_rc ::set_wire_rc
    if {$status} {
        error "corner rc: cannot read the kit's values: $message"
    }
    if {[llength $layers] < 5 || [llength $wires] < 2} {
        error "corner rc: the kit's file gave [llength $layers] layer and [llength $wires] wire lines"
    }
}

# A cut's resistance in the technology LEF, in the session's unit
# The kit's values are a tenth of the LEF's, and the router's extraction takes them from the
# database. A routed session sets RC_VIAS to lef so that its extraction counts the vias as the
# sign-off's does.
proc corner_rc::lef_via_resistance {via} {
    variable lef_vias
    if {![info exists lef_vias]} {
        set kit [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : $::env(KIT_DIR)}]
        set lef_vias [dict create]
        set name ""
        set cut 0
        set file [open $kit/lef/sg13g2_tech.lef]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
                set cut 0
            } elseif {$name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
                set cut 1
            } elseif {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
                dict set lef_vias $name $ohms
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
                set name ""
            }
        }
        close $file
    }
    if {![dict exists $lef_vias $via]} {
        error "corner rc: no resistance for $via in the technology LEF"
    }
    return [expr {[dict get $lef_vias $via] / [sta::resistance_ui_sta 1.0]}]
}

# Option value of a captured line
proc corner_rc::option {line name} {
    set index [lsearch -exact $line $name]
    if {$index < 0} { return "" }
    return [lindex $line [expr {$index + 1}]]
}

proc corner_rc::cap_scale {corner} {
    variable cap_scale
    if {![dict exists $cap_scale $corner]} {
        error "corner rc: no capacitance scale for corner $corner"
    }
    return [factor RC_CAP_SCALE $corner [dict get $cap_scale $corner]]
}

proc corner_rc::factor {name corner default} {
    if {[info exists ::env(${name}_$corner)]} { return $::env(${name}_$corner) }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# Scaled values for one corner, or for the session's only corner
proc corner_rc::apply_corner {corner corner_args} {
    variable layers
    variable wires
    set cap_scale [cap_scale $corner]
    variable wire_fit
    variable layer_fit
    set design [[ord::get_db_block] getName]
    set layer_factor [factor RC_LAYER_FIT $corner [expr {[dict exists $layer_fit $design] ? [dict get $layer_fit $design] : 1.0}]]
    set wire_factor [factor RC_WIRE_FIT $corner [expr {[dict exists $wire_fit $design] ? [dict get $wire_fit $design] : 1.0}]]

    # Routing layers, and vias as the kit gives them
    foreach line $layers {
        set layer [option $line -layer]
        if {$layer eq ""} continue
        set resistance [option $line -resistance]
        set capacitance [expr {[option $line -capacitance] * $cap_scale * $layer_factor}]
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance {*}$corner_args
    }
    foreach line $layers {
        set via [option $line -via]
        if {$via eq ""} continue
        set resistance [option $line -resistance]
        if {[info exists ::env(RC_VIAS)] && $::env(RC_VIAS) eq "lef"} {
            set resistance [lef_via_resistance $via]
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * [sta::resistance_ui_sta 1.0]}]
        }
        set_layer_rc -via $via -resistance $resistance {*}$corner_args
    }

    # Wires before routing
    foreach line $wires {
        set kind [expr {[lsearch -exact $line -clock] >= 0 ? "-clock" : "-signal"}]
        set resistance [option $line -resistance]
        set capacitance [expr {[option $line -capacitance] * $cap_scale * $wire_factor}]
        set_wire_rc $kind -resistance $resistance -capacitance $capacitance {*}$corner_args
    }
}

# Corner of a session that loads one corner's libraries: RC_CORNER, else the slow corner
proc corner_rc::session_corner {} {
    if {[info exists ::env(RC_CORNER)]} { return $::env(RC_CORNER) }
    return slow
}

# Each named corner of the session, or the one that RC_CORNER names
proc corner_rc::apply {} {
    read_kit
    set names {}
    foreach corner [sta::corners] {
        lappend names [$corner name]
    }
    if {[llength $names] == 1 && [lsearch -exact {slow fast typ} [lindex $names 0]] < 0} {
        apply_corner [session_corner] {}
        puts "corner rc: [session_corner] values on the session's corner"
        return
    }
    foreach name $names {
        apply_corner $name [list -corner $name]
    }
    puts "corner rc: values for [join $names {, }]"
}

# Read an extraction made with the kit's nominal rules, scaled for each corner
proc corner_rc::read_spef {spef folder} {
    file mkdir $folder
    set names {}
    foreach corner [sta::corners] {
        lappend names [$corner name]
    }
    set single [expr {[llength $names] == 1 && [lsearch -exact {slow fast typ} [lindex $names 0]] < 0}]
    if {$single} {
        set names [list [session_corner]]
    }
    foreach name $names {
        set scale [cap_scale $name]
        set scaled [file join $folder [file rootname [file tail $spef]]_$name.spef]
        set in [open $spef]
        set out [open $scaled w]
        set found 0
        while {[gets $in line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set found 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$found} {
            error "corner rc: no C_UNIT line in $spef"
        }
        if {$single} {
            ::read_spef $scaled
        } else {
            ::read_spef -corner $name $scaled
        }
    }
    puts "corner rc: $spef read for [join $names {, }]"
}

corner_rc::apply
