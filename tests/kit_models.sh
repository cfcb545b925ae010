#!/bin/sh
# Prints the kit's simulation models that the RTL's wrappers need: the cells
# the wrappers instantiate and the functional SRAM models.
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "+define+FUNCTIONAL"
echo "$cells/sg13g2_udp.v"
echo "$cells/sg13g2_stdcell.v"
echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
echo "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
echo "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
