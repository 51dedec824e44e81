# Global routing set-up of utr_b

source [file join [file dirname [info script]] grt_pre.tcl]

# Keep the spare outputs clear until the fill stage
set ::spare_access_add 1
source [file join [file dirname [info script]] spare_access.tcl]
