# Pin placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Track offset and pitch, and pin width, of each pin layer
set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set pin_length 0.4

# Places names evenly from start to end along the north (x) or west (y) edge, alternating layers.
proc place_edge_pins {names edge layers start end} {
    upvar tracks tracks pin_length pin_length die_top die_top
    set step [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch width
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge eq "north"} {
            set location [list $along [expr {$die_top - $pin_length / 2}]]
            set size [list $width $pin_length]
        } else {
            set location [list [expr {$pin_length / 2}] $along]
            set size [list $pin_length $width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# North edge: the neighbour's order, which is kept. Fill, job and result go west to east, each in its
# third and 4 um clear of the corners, as valid, ready, then data bit 0 upwards.
set third [expr {($die_width - 8.0) / 3}]
set start 4.0
foreach group {fill job res} {
    set names [list ${group}_valid ${group}_ready {*}[bus ${group}_data 128]]
    place_edge_pins $names north {M5 M7} $start [expr {$start + $third}]
    set start [expr {$start + $third}]
}

# West edge above the SRAM columns, north to south: AXI4-Lite, clocks, resets and scan enable.
# The register slave sits in the north-west corner, and the clock trunk starts here.
set control [concat \
    s_axil_awvalid s_axil_awready [bus s_axil_awaddr 12] \
    s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
    s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
    s_axil_arvalid s_axil_arready [bus s_axil_araddr 12] \
    s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2] \
    clk_core clk_ctl rst_core_n rst_ctl_n scan_en]
# Top of the window columns, four SRAMs and the three gaps between them
set column_top [expr {$core_bottom + 4 * 46.8 + 3 * 0.54}]
place_edge_pins [lreverse $control] west {M4 M6} [expr {$column_top + 3.0}] [expr {$die_top - 4.0}]

# Scan chains beside window column A, chain 0 at the south. Chains are stitched by location in
# bands from south to north, so each pair lands near the west end of its own band. M6 crosses
# the SRAM, which blocks M1 to M4.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $chains west {M6} [expr {$core_bottom + 4.0}] [expr {$column_top - 4.0}]
