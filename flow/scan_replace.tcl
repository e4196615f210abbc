# Full scan: every flop becomes its scan twin
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        if {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
            error "[$inst getName] is a $name, which has no scan twin"
        }
        continue
    }

    # DFFHQNx<n> and SDFHx<n> share D, CLK and QN, so the function is unchanged. odb can't swap
    # masters with different pins, so the flop is rebuilt under its own name.
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops replaced by SDFH"
