set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]

# the first open spare mux output by name
set victim NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[regexp {^spare_\d+_mux2_1$} [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "spare cover: no open spare mux output in $::env(ROUTED_DEF)"
}

# the tallest shape of its output, on the Metal2 track nearest its middle
source [file join [file dirname [info script]] spare_pins.tcl]
set tallest {}
foreach rect [spare_pin_rects [$victim findITerm X] [[[ord::get_db] getTech] findLayer Metal1]] {
  if {$tallest eq "" || [lindex $rect 3] - [lindex $rect 1] > [lindex $tallest 3] - [lindex $tallest 1]} {
    set tallest $rect
  }
}
lassign $tallest x1 y1 x2 y2
set tracks [[$block findTrackGrid $metal2] getGridX]
set middle [expr {($x1 + $x2) / 2}]
set x [lindex $tracks [expr {max(0, [lsearch -integer -sorted -bisect $tracks $middle])}]]
if {$x < $x1 || $x > $x2} {
  set x $middle
}

# a signal net routed on Metal2 nearby, which takes a copy of its wire over the pin
set owner NULL
set best 1e30
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [string match spare_* [$net getName]]} {
    continue
  }
  set box [$net getTermBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y1)}]
  if {$distance < $best} {
    set best $distance
    set owner $net
  }
}
if {$owner eq "NULL"} {
  error "spare cover: no routed signal net"
}

set extra [odb::dbNet_create $block spare_cover_wire]
set wire [odb::dbWire_create $extra]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal2 ROUTED
$encoder addPoint $x [expr {$y1 - $dbu}]
$encoder addPoint $x [expr {$y2 + $dbu}]
$encoder end
[$owner getWire] append $wire
odb::dbNet_destroy $extra

write_def $::env(BAD_DEF)
puts "spare cover: [$victim getName]/X under [$owner getName], Metal2 at x [expr {double($x) / $dbu}] from [expr {double($y1) / $dbu - 1}] to [expr {double($y2) / $dbu + 1}] um"
