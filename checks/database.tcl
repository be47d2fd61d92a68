# Database selection

set check_root [file normalize [file join [file dirname [info script]] ..]]

# Open a level's database: ODB if given, else 6_final, else the latest stage
# With CHECK_STAGE=final only 6_final is accepted.
proc open_database {level} {
  set root $::check_root
  set variant base
  if {[info exists ::env(TOP_VARIANT)] && $::env(TOP_VARIANT) ne ""} {
    set variant $::env(TOP_VARIANT)
  }
  set results [dict get [list \
    slice build/sf_slice/results/asap7/sf_slice/base \
    top build/snoop_filter/results/asap7/snoop_filter/$variant] $level]
  set path ""
  if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set path $::env(ODB)
  } elseif {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
    set path $root/$results/6_final.odb
  } else {
    # A step that fails leaves an *_error.odb, which is no stage.
    set found [lsort -dictionary -decreasing [glob -nocomplain -directory $root/$results {[1-6]_*.odb}]]
    set found [lsearch -all -inline -not $found *_error.odb]
    set path [lindex $found 0]
  }
  if {$path eq "" || ![file exists $path]} {
    puts "database: no $level database ([expr {$path eq "" ? "$root/$results is empty" : "$path is missing"}])"
    exit 1
  }
  set stage [file rootname [file tail $path]]
  puts "database: $level, stage $stage, $path"
  read_db $path
  return $stage
}
