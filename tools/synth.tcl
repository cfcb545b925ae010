# Synthesis of jijiga_fbc with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/tools.mk exports.

set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Only the reset flip-flop that has a scan twin is left, so every register
# can be swapped for sg13g2_sdfrbpq_1 in layout. Latches, clock gates and
# three-state cells come only from the RTL's own wrappers.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Registers keep their names and polarity, so equivalence and sign-off pair
# them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high -stages $::env(STAGES_DIR)

write_netlist $::env(NETLIST)
report_cell_usage > $::env(STAT)
report_results > $::env(REPORT)
report_checks -path_count 20 >> $::env(REPORT)
