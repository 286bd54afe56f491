# lane registers by unit and name, as written in the RTL. The copies that carry
# lane 3's terms to lane 0 hold their data one register later than the
# registers they copy, so they belong to the next rank: the sample copies to
# S1, the square and cube copies to S3. Coefficient registers are no rank
set ranks {
  u_basis {
    S0 {sample_main square_rows square_columns dither sample_low sample_high sample_next sample_forward}
    S1 {square_s1 sample_s1 digits_low digits_high cross_s1 sample_back_one sample_back_two sample_back_forward}
    S2 {cube_own square_own sample_delay cross_delay cube_next square_next cube_forward square_forward}
    S3 {cube_back_one square_back_one cube_back_two square_back_two cube_back_forward square_back_forward}
  }
  u_weight {
    S3 {weight}
    coefficients {shadow active_low active_high}
  }
  u_sum {
    S3 {sample_s3}
    S4 {result saturated}
  }
}

# lane and rank of a lane register's plain name, "" for a register outside
# the lanes. A lane register missing from the table is an error
proc lane_rank {name} {
  if {![regexp {^(.*)\.(u_basis|u_weight|u_sum)\.(?:.*\.)?([a-z_0-9]+)(?:\[\d+\])?(?:\$\S*)?$} $name -> prefix unit register]} {
    return ""
  }
  if {![regexp {(\d+)\D*$} $prefix -> lane]} {
    error "no lane number in $name"
  }
  dict for {group names} [dict get $::ranks $unit] {
    if {$register in $names} {
      return [list $lane $group $register]
    }
  }
  error "register $name has no rank in the table of lane registers"
}
