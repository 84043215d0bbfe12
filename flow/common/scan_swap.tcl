# Scan flop swap

# Run this before the power grid. On IHP the stock scan_replace crashes once the grid exists, and
# the twins here are new instances.
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN_FLOP_MAP: pairs of plain flop and scan twin; a twin has every pin of its flop plus the
# scan data and scan enable pins
set flop_map $::env(SCAN_FLOP_MAP)

# SCAN_ENABLE_PORT: the port that drives every scan enable
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $enable_net
}

# Look up the twins once
set twins {}
dict for {plain scan} $flop_map {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
        error "scan swap: no cell $scan"
    }
    dict set twins $plain $master
}

# Make each twin in place of its flop, under the flop's own name
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    # SCAN_ENABLE_PIN: the twins' scan enable; their scan data pin stays open until stitching
    [$twin findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"
