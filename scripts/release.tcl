# release of a database, told by what it holds
# 1.1 added saturated to the sum unit of each lane and the lane bits of
# EVENTS. 1.2 keeps them and adds clock gates for the coefficient registers
# in the weighting unit of each lane, which 1.0 and 1.1 lack. 1.3 holds 1.2's
# netlist laid out for 1.1 GHz and 1.4 the same netlist at 1.0 GHz with a
# field of spare cells, so their floorplans name the release. A metal-only
# change of 1.4 names its own release in the same property, and so does 2.0,
# whose netlist at DEPTH 2 has 1.2's clock gates
proc database_release {block} {
  set named [odb::dbStringProperty_find $block release]
  if {$named ne "NULL"} {
    return [$named getValue]
  }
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

# rules of each release
# the release whose netlist it holds, which sets the rules on registers and
# clock gates, its functional constraints, the release whose chain table in
# the specification it keeps and the locked limits that bound its die. A
# release missing here has none of them, so every check fails it. 1.4.1
# changes 1.4 in metal alone, so it keeps 1.4's cells, chains and rules, and
# 2.0.1 keeps 2.0's likewise
set release_table {
  1.0 {1.0 constraints/nlc_func.sdc 1.0 signoff/nlc.limits.toml}
  1.1 {1.1 constraints/nlc_func.sdc 1.1 signoff/nlc.limits.toml}
  1.2 {1.2 constraints/nlc_func.sdc 1.2 signoff/nlc.limits.toml}
  1.3 {1.2 constraints/nlc_fast_func.sdc 1.3 signoff/nlc_fast.limits.toml}
  1.4 {1.2 constraints/nlc_func.sdc 1.4 signoff/nlc.limits.toml}
  1.4.1 {1.2 constraints/nlc_func.sdc 1.4 signoff/nlc.limits.toml}
  2.0 {1.2 constraints/nlc_func.sdc 2.0 signoff/nlc_d2.limits.toml}
  2.0.1 {1.2 constraints/nlc_func.sdc 2.0 signoff/nlc_d2.limits.toml}
}

proc release_netlist {release} {
  if {![dict exists $::release_table $release]} {
    return ""
  }
  lindex [dict get $::release_table $release] 0
}

proc release_func_sdc {release} {
  if {![dict exists $::release_table $release]} {
    return ""
  }
  lindex [dict get $::release_table $release] 1
}

proc release_chains {release} {
  if {![dict exists $::release_table $release]} {
    return ""
  }
  lindex [dict get $::release_table $release] 2
}

proc release_limits {release} {
  if {![dict exists $::release_table $release]} {
    return ""
  }
  lindex [dict get $::release_table $release] 3
}

# settings against the database
# settings that name a release serve it and the metal-only changes that keep
# its chains, and the base settings serve the releases told by their
# netlist, so that no database is judged by another layout's rules
proc settings_mismatch {block release} {
  if {[info exists ::release_name]} {
    if {$::release_name in [list $release [release_chains $release]]} {
      return ""
    }
    return "RELEASE_SETTINGS are those of release $::release_name, the database is of release $release"
  }
  if {[odb::dbStringProperty_find $block release] ne "NULL"} {
    return "the database names release $release, and RELEASE_SETTINGS names no settings of a release"
  }
  return ""
}

# lanes of a database with 1.2's netlist and their coefficient gates, as a
# dictionary of lane and gate names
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
