# Spare clusters of utr_b

# Place the clusters among the repaired placement's logic, at global level, because the flow
# sources this hook inside a procedure and the spares' procedures share their variables
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
