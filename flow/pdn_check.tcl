# Every supply net forms one connected grid, and every instance is on both supplies.
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        error "$net has shapes that do not reach the grid"
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
