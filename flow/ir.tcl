# ============================================================================
# ir.tcl
# Static drop of the placed grid at SS
# ============================================================================

source flow/load.tcl
read_db [checkpoint place]
read_constraints func
set_parasitics
estimate_parasitics -placement

# Every SRAM is taken as active at its specified power.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.rpt
}
