# Unplaced layout of the pipeline netlist, for the register pairing case
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog tests/cases/rtl_pairing.v
link_design rtl_pairing
initialize_floorplan -die_area {0 0 40 40} -core_area {5 5 35 35} -site CoreSite
file mkdir build/rtl_pairing
write_def build/rtl_pairing/rtl_pairing.def
