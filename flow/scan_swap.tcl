global block
set block [ord::get_db_block]
set db [ord::get_db]

# plain flop to scan flop, pin for pin
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The clock mux flops stay plain. They run on clk_a and clk_b, which are not scan
# clocks, and only select a clock that shift does not use.
set excluded_pattern {u_clock_mux.*}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name] || [string match $excluded_pattern [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $name]]

  # the scan flop has two more pins, so it replaces the flop under the same name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set instance_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
