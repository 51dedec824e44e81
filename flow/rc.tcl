# Layer parasitics

# Take the platform's wire figures, then give each cut the technology LEF's resistance. The
# platform's cut values are a tenth of the LEF's and stay in the database, while the sign-off
# reads the DEF with the LEFs; on the base that made its core_clk skew 0.196 ns against 0.129.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
foreach { via kohm } {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $kohm
}

# Estimate wires from the kit's extraction rules (UTR_ESTIMATE_RULES), so that the tree is
# balanced on what extraction will read. On the layer figures alone utr_b's tree was balanced to
# 0.107 ns and read 0.22 to 0.24 ns once routed and extracted at the slow corner.
if { [info exists ::env(UTR_ESTIMATE_RULES)] && $::env(UTR_ESTIMATE_RULES) } {
  source $::env(UTR_ESTIMATE_HOOK)
}
