# Scan flop swap

# Swap before the power grid is built, because scan_replace and friends fail on IHP after it
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace every plain flop by a scan flop of the same name and connections
set swapped 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL" } {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK RESET_B Q} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr masters [$master getName]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "SCAN: $swapped flops swapped to [$scan_master getName] ($masters)"

# Read the constraints again, because destroying the plain flops dropped every exception
# that names their pins
read_sdc $::env(UTR_SDC)
