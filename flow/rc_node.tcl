# Layer parasitics of utr_node

# Take the platform's wire figures, then give each cut the technology LEF's resistance. The
# platform's cut values are a tenth of the LEF's and stay in the database, while the sign-off
# reads the DEF with the LEFs; on the base that made its core_clk skew 0.196 ns against 0.129.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
foreach { via kohm } {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $kohm
}
