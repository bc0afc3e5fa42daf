# Clock arrival at one pin in one corner

# Return the late arrival (ps) of the rising clk edge at a pin in one
# corner. get_property gives the worst over the corners, so the pin's
# paths are read one by one and the corner's is taken from its tag.
proc clock_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk" && [lindex $tag 4] eq "^"} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "No $corner arrival of clk at [get_full_name $pin]"
  }
  return $arrival
}
