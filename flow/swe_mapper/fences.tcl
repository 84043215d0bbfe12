# swe_mapper placement regions for the port registers

# Hold each port's last OR and data register in its port column
# Left to wire length alone, the placer pulled the port data registers and the gate that joins the
# three channels toward the middle of the array, because every bank feeds all four ports. The read
# data then crossed between the pin channels through the column gaps and over the centre SRAMs.
# Bands inside the channels for the channels' own select were tried too, and cost both timing and
# routes, so the channels' select is left to the placer.

source $::env(SWE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set members [dict create west {} east {}]

# Port data registers and the gate that ORs the channels into each of them, and the
# dispatcher's job output registers with the gates that load them
# The job registers meet the partitions' job pins, whose budget gives the top under 0.75 mm of
# wire, so they join the port data registers on their partition's side. The request skid
# buffers stay beside the arbiters: held in the port columns, they lengthened arbitration to
# the SRAMs' address to 2.6 mm, which then missed setup by 1.07 ns.
set job_widths {valid 1 line 6 slot_above 3 slot_centre 3 slot_below 3 energy_min 16}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set port ""
    if {[regexp {^u_xbar\.rd_data(_valid)?\\?\[(\d+)\\?\]} $name -> valid bit]} {
        set port [expr {$valid eq "" ? $bit / 64 : $bit}]
    }
    if {[regexp {^u_dispatch\.job_([a-z_]+)\\?\[(\d+)\\?\]} $name -> field bit] && [dict exists $job_widths $field]} {
        set port [expr {$bit / [dict get $job_widths $field]}]
    }
    if {$port eq "" || ![[$inst getMaster] isSequential]} continue
    set side [expr {$port < 2 ? "west" : "east"}]
    dict lappend members $side $inst
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]} continue
        dict lappend members $side $driver
    }
}

# Size a band for each side at half use, and make it a region of its own
# The placer keeps every other cell out of a region, so each band is only as large as its cells
# need: a strip on the partition side of each port column, where the data registers meet the
# partitions' read data pins.
set use 0.5
proc swe::cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}
proc swe::fence {name box insts} {
    global block dbu
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "fences: %-16s %4d cells in %.1f x %.1f um, lower left corner (%.1f, %.1f)" $name [llength $insts] \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}
foreach side {west east} {
    set insts [dict get $members $side]
    set area [expr {[swe::cell_area $insts] / $dbu / $dbu}]
    set width [swe::snap [expr {$area / $use / $swe::core_height}] $swe::site_width]
    lassign $swe::slot_box(port_$side) x1 y1 x2 y2
    if {$side eq "west"} {
        set box [list $x1 $y1 [expr {$x1 + $width}] $y2]
    } else {
        set box [list [expr {$x2 - $width}] $y1 $x2 $y2]
    }
    swe::fence port_data_$side $box $insts
}
foreach key [dict keys $members] {
    if {![llength [dict get $members $key]]} {
        error "fences: no cell found for $key"
    }
}

# Hold each bank's read-data register in a band right at the SRAM's pin edge
# The SRAM's clock to output leaves about 1.3 ns of the cycle, and the placer pulled these
# registers toward the channel's select, half a millimetre away. Each band is three rows high
# and as wide as its SRAM, just outside the pin-escape halo.
set bank_members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_store\.u_bank(\d+)\.dout} [$inst getName] -> bank]} {
        dict lappend bank_members $bank $inst
    }
}
set band_height [expr {3 * $swe::row_height}]
foreach {bank site} [array get swe::bank_site] {
    if {![dict exists $bank_members $bank]} {
        error "fences: no read-data register found for bank $bank"
    }
    lassign $site column row
    set x1 $swe::column_x($column)
    set x2 [expr {$x1 + $swe::sram_width}]
    if {$swe::row_orient($row) eq "R0"} {
        set y2 [expr {$swe::row_y($row) - $swe::escape}]
        set y1 [expr {$y2 - $band_height}]
    } else {
        set y1 [expr {$swe::row_y($row) + $swe::sram_height + $swe::escape}]
        set y2 [expr {$y1 + $band_height}]
    }
    swe::fence read_data_$bank [list $x1 $y1 $x2 $y2] [dict get $bank_members $bank]
}
