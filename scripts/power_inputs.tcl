# sign-off configuration and workload activity, as the power measurements
# read them. Each caller defines fail

# keys of one section of a TOML file, as text. Only the plain one-line form of
# key = value is read, which is how the sign-off files are written
proc toml_section {path section} {
  if {[catch {open $path} channel]} {
    fail "can't read $path: $channel"
  }
  set values {}
  set current ""
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[?\s*([^]\s]+)\s*\]\]?$} $line -> current]} {
      continue
    }
    if {$current ne $section} {
      continue
    }
    set hash [string last # $line]
    if {$hash > 0 && [string first \" [string range $line $hash end]] < 0} {
      set line [string trimright [string range $line 0 $hash-1]]
    }
    if {![regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} {
      close $channel
      fail "$path: can't read the line '$line' of \[$section\]"
    }
    dict set values $key $value
  }
  close $channel
  return $values
}

# a configuration and the limits file that it includes
proc config_files {config} {
  set top [toml_section $config ""]
  if {![dict exists $top include] || ![regexp {^"([^"]+)"$} [dict get $top include] -> limits_file]} {
    fail "$config includes no limits file"
  }
  list $config $limits_file
}

# a key that the configuration or the file it includes gives, but not both
proc setting {files section key} {
  set found {}
  foreach path $files {
    set values [toml_section $path $section]
    if {[dict exists $values $key]} {
      lappend found $path [dict get $values $key]
    }
  }
  if {[llength $found] != 2} {
    fail "\[$section\] $key is given [expr {[llength $found] / 2}] times in [join $files {, }], not once"
  }
  lindex $found 1
}

# milliwatts that the sign-off adds to each instance of an SRAM, by master
proc macro_powers {files} {
  set table [setting $files power macro_mw]
  if {![regexp {^\{(.*)\}$} $table -> body]} {
    fail "can't read macro_mw = $table"
  }
  set powers {}
  foreach entry [split $body ,] {
    if {![regexp {^\s*"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.eE+-]+)\s*$} $entry -> name milliwatts] || ![string is double -strict $milliwatts]} {
      fail "can't read '$entry' in macro_mw"
    }
    dict set powers $name $milliwatts
  }
  return $powers
}

# the per-pin activity that the sign-off's power check took from the
# workload: transitions a second and duty, by a name with dots for slashes.
# Returns the pins that the file lists and those of the design that it set
proc read_activity_file {path} {
  set activities {}
  if {[catch {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        # transitions a second to transitions a picosecond, the time unit here
        dict set activities [subst -nocommands -novariables $name] [list [expr {$density * 1e-12}] $duty]
      }
    }
    close $file
  } message] || [dict size $activities] == 0} {
    fail "can't read $path: $message"
  }
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activities $name]} {
      lassign [dict get $activities $name] density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activities $name]} {
      lassign [dict get $activities $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr annotated
    }
  }
  list [dict size $activities] $annotated
}
