# Threshold flavours of the placed standard cells
# Usage: LAYOUT_DB=FILE LAYOUT_REPORT=FILE openroad -exit tests/layout/slvt_share.tcl
# A DEF input also needs PLATFORM_DIR for the technology and cell LEFs.

set limit_pct 35.0

proc stop {message} {
  puts "slvt-share: ERROR $message"
  exit 2
}

foreach name {LAYOUT_DB LAYOUT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(LAYOUT_DB)
if {![file isfile $database] || ![file readable $database]} {
  stop "cannot read database '$database'"
}
if {[file extension $database] eq ".def"} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    stop "PLATFORM_DIR is not set, so the LEFs for $database cannot be found"
  }
  set lef_dir $::env(PLATFORM_DIR)/lef
  set status [catch {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
      read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_def $database
  } message]
} else {
  set status [catch {read_db $database} message]
}
if {$status} {
  stop "cannot read '$database': $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}

# Cells by kind and flavour
# Only cells that carry logic count. Fill, decap and tap cells are
# physical only, and the macros have no threshold flavour.
set flavours {L LVT SL SLVT R RVT}
set counts [dict create L 0 SL 0 R 0]
set excluded [dict create macro 0 tap 0 {fill and decap} 0 {other physical} 0]
set unknown [dict create]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    dict incr excluded macro
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr excluded tap
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} $name]} {
    dict incr excluded {fill and decap}
  } elseif {![string match CORE* $type] || [string match CORE_ENDCAP* $type]
            || $type eq "CORE_ANTENNACELL"} {
    dict incr excluded {other physical}
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr unknown $name
  }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set lines {}
lappend lines "database: [file normalize $database]"
lappend lines ""
lappend lines [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} $flavours {
  set count [dict get $counts $flavour]
  set share [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]
  lappend lines [format "%-8s %8d %7.1f%%" $label $count $share]
}
lappend lines [format "%-8s %8d" total $total]
lappend lines ""
lappend lines "Not counted:"
dict for {kind count} $excluded {
  lappend lines [format "  %-16s %8d" $kind $count]
}
lappend lines ""

set failures {}
if {[dict size $unknown] > 0} {
  set names {}
  dict for {name count} $unknown {
    lappend names "$name ($count)"
  }
  lappend failures "unknown flavour: [join [lrange $names 0 9] {, }]"
}
if {$total == 0} {
  lappend failures "no standard cells with a flavour"
  set slvt_share 0.0
} else {
  set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$slvt_share > $limit_pct} {
    lappend failures [format "SLVT %.1f%% of %d cells, above %.1f%%" $slvt_share $total $limit_pct]
  }
}
if {[llength $failures] > 0} {
  lappend lines "slvt-share: FAIL [join $failures {; }]"
} else {
  lappend lines [format "slvt-share: PASS SLVT %.1f%% of %d cells, at most %.1f%%" $slvt_share $total $limit_pct]
}

set text [join $lines \n]
file mkdir [file dirname $::env(LAYOUT_REPORT)]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel $text
close $channel
puts $text
exit [expr {[llength $failures] > 0}]
