# FILL_ODB=6_final.odb FILL_SPEF=filled.slow.spef FILL_CORNER=slow FILL_MODE=func
# FILL_SDC="flow/sdc/func.sdc flow/sdc/func_scan.sdc" FILL_THREADS=1 PLATFORM_DIR=...
# SLACK_LIMIT=0.5 [PATH_DELAY=min] NET_LIST=nets.txt openroad -no_init -exit runs/fill-02-nets.tcl
# nets on every setup (or hold) path under SLACK_LIMIT, the session of scripts/fill_timing.tcl
set script [read [open [file dirname [info script]]/../scripts/fill_timing.tcl]]
eval [string range $script 0 [string first "# worst path of each kind" $script]-1]

set limit $::env(SLACK_LIMIT)
set delay [expr { [info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max" }]
set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
array set nets {}
foreach end $ends {
  foreach point [get_property $end points] {
    if { $point eq "NULL" } {
      continue
    }
    set pin [get_property $point pin]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && $net ne "NULL" } {
      set nets([get_full_name $net]) 1
    }
  }
}

set out [open $::env(NET_LIST) w]
foreach name [lsort [array names nets]] {
  puts $out $name
}
close $out
puts "fill-02: [llength $ends] $delay endpoints under $limit ns, [array size nets] nets"
