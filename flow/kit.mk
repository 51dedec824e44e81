# Kit files of utr

KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The two-port buffer macro is only in the PDK, the single-port ones also in the platform
BUFFER_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
TABLE_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
COEF_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist

MACRO_LEFS = $(SRAM_DIR)/lef/$(BUFFER_MACRO).lef $(KIT_DIR)/lef/$(TABLE_MACRO).lef $(KIT_DIR)/lef/$(COEF_MACRO).lef
MACRO_GDS = $(SRAM_DIR)/gds/$(BUFFER_MACRO).gds $(KIT_DIR)/gds/$(TABLE_MACRO).gds $(KIT_DIR)/gds/$(COEF_MACRO).gds

# Liberty of every macro from the PDK: the platform's single-port views give their read data
# a capacitance limit of 6.4e-14 pF, which no wire meets, where the PDK's give 0.064 pF
MACRO_SLOW_LIBS = $(foreach macro,$(BUFFER_MACRO) $(TABLE_MACRO) $(COEF_MACRO),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach macro,$(BUFFER_MACRO) $(TABLE_MACRO) $(COEF_MACRO),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS = $(foreach macro,$(BUFFER_MACRO) $(TABLE_MACRO) $(COEF_MACRO),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

CELL_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF_FILE = $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF_FILE = $(KIT_DIR)/lef/sg13g2_stdcell.lef

# Flops are mapped to the plain reset flop only, which the floorplan swaps for its scan twin
SYNTH_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
