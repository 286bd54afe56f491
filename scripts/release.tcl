# release of a database, told by what it holds
# 1.1 added saturated to the sum unit of each lane and the lane bits of
# EVENTS. 1.2 keeps them and adds clock gates for the coefficient registers
# in the weighting unit of each lane, which 1.0 and 1.1 lack
proc database_release {block} {
  set release 1.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {*.u_weight.*u_shadow_gate.*} $name] || [string match {*.u_weight.u_active_*_gate.*} $name]} {
      return 1.2
    }
    if {[string match {*.u_sum.saturated*} $name] || [string match {u_regs.saturation_events*} $name]} {
      set release 1.1
    }
  }
  return $release
}

# lanes of a 1.2 database and their coefficient gates, as a dictionary of
# lane and gate names
proc coefficient_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^lane\[(\d)\]\.u_lane\.u_weight\.((?:row\[\d\]\.u_shadow|u_active_low|u_active_high)_gate)\.} $name -> lane gate]} {
      dict lappend gates $lane $gate
    }
  }
  return $gates
}
