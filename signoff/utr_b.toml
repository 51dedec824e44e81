include = "signoff/utr_b.limits.toml"
design = "design_b.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
# The run that gives the activity for power; -D workload=test=timebase measures the busiest run
workload = "test=workload"

# utr_b's RTL, its own synthesis and its own layout
[files]
synth = "build/b/synth/utr.v"
def = "build/flow/orfs/results/ihp-sg13g2/utr/b/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/utr/b/6_final.gds"

# Hand-off views kept in the repository, written by make handoff-b
[[rebuilt]]
committed = "handoff/utr_b_func.sdc"
built = "build/handoff/utr_b_func.sdc"
[[rebuilt]]
committed = "handoff/utr_b_shift.sdc"
built = "build/handoff/utr_b_shift.sdc"
[[rebuilt]]
committed = "handoff/utr_b_slow.lib"
built = "build/handoff/utr_b_slow.lib"
[[rebuilt]]
committed = "handoff/utr_b_typ.lib"
built = "build/handoff/utr_b_typ.lib"
[[rebuilt]]
committed = "handoff/utr_b_fast.lib"
built = "build/handoff/utr_b_fast.lib"
[[rebuilt]]
committed = "handoff/utr_b.lef"
built = "build/handoff/utr_b.lef"
[[rebuilt]]
committed = "handoff/utr_b_downconverter.pins"
built = "build/handoff/utr_b_downconverter.pins"
[[rebuilt]]
committed = "handoff/utr_b_demodulator.pins"
built = "build/handoff/utr_b_demodulator.pins"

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

# Power at the workload, typical corner, about 10% below release 1.6's 10.553 mW
[[goal]]
figure = "power_mw"
max = 9.5

# core_clk skew at the slow corner, read from the DEF as the clock report reads the database
[[goal]]
figure = "clock_skew_ns"
max = 0.15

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

# The deck of a release, without the kit's extra rules, also in a run without --release. The
# extra rules take over two hours here, so they run in a sign-off of their own outside the release run.
[decks]
extra_rules = false

# Power
[power]
workload = "$workload"
