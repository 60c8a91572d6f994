# crossings between asynchronous clocks
# Every crossing ends in a two-flop synchronizer, or carries bank data that is held
# stable while the request is up, so it gets a bound of one period of the capturing
# clock, without clock latency, and no hold check. Clocks in one group are related.
foreach launch_group $clock_groups {
  foreach capture_group $clock_groups {
    if {$launch_group eq $capture_group} {
      continue
    }
    foreach capture $capture_group {
      set bound [get_property [get_clocks $capture] period]
      set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch_group] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch_group] -to [get_clocks $capture]
    }
  }
}

# reset inputs
# Both resets are asserted asynchronously and released through two-flop synchronizers,
# so they get the same kind of bound.
set_max_delay -ignore_clock_latency $reset_bound -from $reset_inputs
set_false_path -hold -from $reset_inputs
