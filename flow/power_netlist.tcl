# Lohja-DEMOD netlist for the workload simulation

read_db $::env(INPUT_DB)

# leave out cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "power_netlist: wrote $::env(NETLIST)"
