# Floorplan additions of utr_b

source [file join [file dirname [info script]] floorplan.tcl]

# Hold the channel count and settled mark synchronizers in one fence
# Left to the placer, the counts' 128 stages spread over 850 by 435 um between the four intake units and
# the decoded counts. They see every core_clk edge, so the free-running tree reached them through 34
# leaf cells, 0.68 mW at the workload. Their Gray inputs have the whole period to arrive.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set members [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr { [string match "u_csr.u_count_sync.*" [$inst getName]]
          || [string match "u_csr.u_settled_sync.*" [$inst getName]] ? $inst : "" } }] ""]
if { [llength $members] != 136 } {
  error "FLOORPLAN: [llength $members] channel count synchronizer stages found, 136 expected"
}
lassign $::env(UTR_SYNC_FENCE) x0 y0 x1 y1
set region [odb::dbRegion_create $block count_sync]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
set group [odb::dbGroup_create $region count_sync]
foreach inst $members {
  $group addInst $inst
}
puts "FLOORPLAN: [llength $members] channel count synchronizer stages fenced in ($x0, $y0) to ($x1, $y1) um"
