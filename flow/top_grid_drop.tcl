set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $::env(DROP_ODB)

# typical corner, as the sign-off drop check
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*]] {
    read_liberty $lib
}
read_liberty $::env(TILE_LIB)

# layer resistance
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
# Both take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# load
# Each tile draws its workload power times the margin, spread over its M6 straps.
# Placed top cells add their own power at the default activity.
set tile_watts [expr {$::env(TOP_TILE_POWER_MW) * $::env(TOP_IR_SCALE) * 1e-3}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cgra_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
    }
}
read_sdc $::env(TOP_SDC)

set supply $::env(TOP_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(DROP_REPORT) w]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(TOP_DIR)/bumps_$net_name.vsrc \
        -voltage_file $::env(DROP_REPORT).$net_name.csv
    set worst 0.0
    set voltages [open $::env(DROP_REPORT).$net_name.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {$net_name eq "VDD" ? $supply - $value : $value}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $voltages
    set line [format "%s worst instance drop %.2f mV (%.2f%% of %.2f V), tiles at %.1f mW each" \
        $net_name [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] $supply [expr {$tile_watts * 1e3}]]
    puts $line
    puts $report $line
}
close $report
