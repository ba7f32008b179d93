# ============================================================================
# dump_netlist.tcl
# Verilog netlist of a lane database
# ============================================================================

# scan_flush.py runs this for a database input, with SCAN_ODB and
# SCAN_NETLIST set
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
