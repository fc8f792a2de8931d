# Lohja-DEMOD final database and hand-off netlist

source flow/load.tcl
load_stage $::env(INPUT_DB)

# Every cell and fill on its supply, then one more check of the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/final.odb
write_def build/flow/final.def

# The netlist for simulation and the top leaves out fill, taps and diodes, which have no logic.
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} \
    build/flow/final.v
write_verilog -include_pwr_gnd build/flow/final_power.v
write_abstract_lef -bloat_occupied_layers build/flow/final.lef
puts "final: wrote build/flow/final.odb, .def, .v, _power.v and .lef"
