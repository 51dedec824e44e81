include = "signoff/utr_eco.limits.toml"
design = "eco/design.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

# The patched RTL, its own synthesis, and the layout that the metal-only change made from utr_eco
[files]
synth = "build/meco/synth/utr.v"
def = "build/flow/orfs/results/ihp-sg13g2/utr/meco/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/utr/meco/6_final.gds"

# Every cell keeps its master and place, fill included, and only spare cells are rewired. The
# masks from Via3 up are held, so the changed nets run on Metal1 to Metal3 only.
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/utr/eco/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# Only the nets whose pins the change moves are routed again
[[goal]]
figure = "nets_rerouted"
max = 25

# Hand-off views kept in the repository, written by make handoff-meco (abstract and pin orders by make handoff)
[[rebuilt]]
committed = "handoff/utr_meco_func.sdc"
built = "build/handoff/utr_meco_func.sdc"
[[rebuilt]]
committed = "handoff/utr_meco_shift.sdc"
built = "build/handoff/utr_meco_shift.sdc"
[[rebuilt]]
committed = "handoff/utr_meco_slow.lib"
built = "build/handoff/utr_meco_slow.lib"
[[rebuilt]]
committed = "handoff/utr_meco_typ.lib"
built = "build/handoff/utr_meco_typ.lib"
[[rebuilt]]
committed = "handoff/utr_meco_fast.lib"
built = "build/handoff/utr_meco_fast.lib"
[[rebuilt]]
committed = "handoff/utr.lef"
built = "build/handoff/utr.lef"
[[rebuilt]]
committed = "handoff/utr_downconverter.pins"
built = "build/handoff/utr_downconverter.pins"
[[rebuilt]]
committed = "handoff/utr_demodulator.pins"
built = "build/handoff/utr_demodulator.pins"

# Scan ports in func, where the library times SCD whatever SCE holds
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Modes
[[mode]]
name = "func"
sdc = ["constraints/utr_eco.sdc"]
vars = { UTR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/utr_eco.sdc"]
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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_intake*.count_gray"]
reason = "Gray-coded channel counts from the sample domain, one bit changing per sample"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake*.count_settled"]
reason = "level per channel that rises once after a sample reset, when its count passes 256"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_reset.stage"]
reason = "level that is high while the sample domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.req_level"]
reason = "request level of the four-phase handshake from the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.we_hold", "u_csr_port.addr_hold", "u_csr_port.wdata_hold"]
reason = "held by the register port from the request until its next one, port resets included, and copied by the core once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_level", "u_csr.busy_level", "u_csr.core_in_reset"]
reason = "acknowledge, busy and core reset levels of the handshake back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_hold", "u_csr.err_hold"]
reason = "held by the core while the acknowledge is up, and copied by the register port once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "resets asserted asynchronously at the pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin straight to the reset pins of its domain, and the tester holds it inactive while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after the floorplan"

# Power at the workload, typical corner, as for utr_eco
[[goal]]
figure = "power_mw"
max = 19.6

# The workload run keeps release 1.0's length, so that power is measured on the same activity
[[goal]]
figure = "workload_ns"
min = 462243.864
max = 462243.864

# The workload's traffic phase follows its plan on every revision: its grants and output beats
[[goal]]
figure = "bench_traffic_grants"
min = 72
max = 72

[[goal]]
figure = "bench_traffic_beats"
min = 2912
max = 2912

# Power
[power]
workload = "test=workload"
