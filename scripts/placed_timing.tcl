# Setup and hold at the slow corner on a placed database, with failing endpoints counted by unit.
# Run from the project's root: TIMING_ODB=<placed .odb> openroad -exit -no_splash scripts/placed_timing.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [glob $libraries/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $file
    }
}
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $libraries/fakeram7_128x64.lib

read_db $::env(TIMING_ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Failing endpoints by unit
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
array set failing {}
array set worst {}
array set total {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $endpoint /] 0]
    if {$unit eq $endpoint} {
        set unit port
    }
    set slack [get_property $path slack]
    incr failing($unit)
    set total($unit) [expr {[info exists total($unit)] ? $total($unit) + $slack : $slack}]
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
    }
}
puts "unit failing_endpoints worst_ps tns_ps"
foreach unit [lsort [array names worst]] {
    puts [format "%-10s %6d %9.1f %11.1f" $unit $failing($unit) $worst($unit) $total($unit)]
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
