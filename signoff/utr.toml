include = "signoff/utr.limits.toml"
design = "design.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/utr.sdc"]
vars = { UTR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/utr.sdc"]
vars = { UTR_MODE = "shift" }

# Macros
# The two-port buffer macro ships only with the PDK's SRAM library, not with the flow's platform.
# Its fast view is characterized at -55 C and serves the fast corner by its role.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after the floorplan"

# Power
[power]
workload = "test=workload"
