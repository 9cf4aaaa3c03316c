#!/usr/bin/env tclsh
# Platform copy of the flow's asap7 platform with the stack cut at M7

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set kit_dir [file normalize [file join $flow_home platforms asap7]]
set out_dir [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/platform/asap7_m7"}]]

# Everything above M7 goes. V9 and Pad sit on M9, so they go with it.
set removed {V7 M8 V8 M9 V9 Pad}
set removed_pattern "\\m([join $removed |])\\M"

set tech_lef_name asap7_tech_1x_201209.lef
set derived {
  config.mk
  setRC.tcl
  lef/asap7_tech_1x_201209.lef
  openRoad/make_tracks.tcl
  KLayout/asap7.lyt
}
# The OpenLane view is not used by the flow or OpenROAD.
set skipped {openlane}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc names_removed {text} {
  return [regexp $::removed_pattern $text]
}

# Input hash
set listing {}
foreach path [lsort [glob -directory $kit_dir *]] {
  lappend listing [file tail $path]
}
foreach directory {lef openRoad KLayout} {
  foreach path [lsort [glob -directory [file join $kit_dir $directory] *]] {
    lappend listing $directory/[file tail $path]
  }
}
set hash_inputs [list [file normalize [info script]]]
foreach file $derived {
  lappend hash_inputs [file join $kit_dir $file]
}
set digest [exec sha256sum {*}$hash_inputs]
append digest "\n$kit_dir\n[join $listing \n]"
set digest [lindex [exec sha256sum << $digest] 0]

set stamp [file join $out_dir .inputs.sha256]
if {[file exists $stamp] && [string trim [read_file $stamp]] eq $digest} {
  puts "stack: $out_dir is up to date"
  exit 0
}

set work_dir $out_dir.partial
file delete -force $work_dir
file mkdir $work_dir

# Technology LEF
# Blocks that are layers above M7, or vias and via rules with a layer
# above M7, are dropped whole. In the blocks kept, a PROPERTY statement
# that names such a layer is dropped.
set named_blocks {LAYER VIA VIARULE NONDEFAULTRULE SITE MACRO}
set plain_blocks {UNITS PROPERTYDEFINITIONS SPACING}
set output {}
set block {}
set block_end {}
set dropped_blocks {}

proc filter_properties {lines} {
  set kept {}
  set statement {}
  set in_quote 0
  foreach line $lines {
    if {$statement eq {} && ![regexp {^\s*PROPERTY\s} $line]} {
      lappend kept $line
      continue
    }
    lappend statement $line
    foreach character [split $line {}] {
      if {$character eq "\""} {
        set in_quote [expr {!$in_quote}]
      }
    }
    if {!$in_quote && [regexp {;\s*(#.*)?$} $line]} {
      if {![names_removed [join $statement \n]]} {
        lappend kept {*}$statement
      }
      set statement {}
    }
  }
  if {$statement ne {}} {
    error "stack: unterminated PROPERTY statement"
  }
  return $kept
}

foreach line [split [read_file [file join $kit_dir lef $tech_lef_name]] \n] {
  if {$block_end eq {}} {
    if {[regexp {^\s*(\w+)\s+(\S+)} $line -> keyword name] && $keyword in $named_blocks} {
      set block [list $line]
      set block_end "END $name"
      set block_kind $keyword
      set block_name $name
      continue
    }
    if {[regexp {^\s*(\w+)\s*$} $line -> keyword] && $keyword in $plain_blocks} {
      set block [list $line]
      set block_end "END $keyword"
      set block_kind $keyword
      set block_name $keyword
      continue
    }
    lappend output $line
    continue
  }
  lappend block $line
  if {[string trim $line] ne $block_end} {
    continue
  }
  set body [lrange $block 1 end-1]
  set drop 0
  if {$block_kind eq "LAYER" && $block_name in $removed} {
    set drop 1
  }
  if {$block_kind in {VIA VIARULE NONDEFAULTRULE}} {
    foreach body_line $body {
      if {[regexp {^\s*LAYER\s+(\S+)} $body_line -> layer] && $layer in $removed} {
        set drop 1
      }
    }
  }
  if {$drop} {
    lappend dropped_blocks "$block_kind $block_name"
  } else {
    lappend output {*}[filter_properties $block]
  }
  set block_end {}
}
if {$block_end ne {}} {
  error "stack: technology LEF ends inside a block ($block_end missing)"
}

set tech_text [join $output \n]
foreach line $output {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[names_removed $line]} {
    error "stack: technology LEF still names a removed layer: $line"
  }
}
foreach layer $removed {
  if {"LAYER $layer" ni $dropped_blocks} {
    error "stack: layer $layer not found in the kit's technology LEF"
  }
}
set routing_layers [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} $tech_text]
if {[lindex $routing_layers end] ne "M7"} {
  error "stack: top routing layer is [lindex $routing_layers end], not M7"
}
write_file [file join $work_dir lef $tech_lef_name] $tech_text
puts "stack: dropped [join $dropped_blocks {, }]"

# Flow settings
set config {}
set max_layer_set 0
foreach line [split [read_file [file join $kit_dir config.mk]] \n] {
  if {[regexp {^\s*export\s+MAX_ROUTING_LAYER\s} $line]} {
    set line "export MAX_ROUTING_LAYER       = M7"
    set max_layer_set 1
  }
  lappend config $line
}
if {!$max_layer_set} {
  lappend config "export MAX_ROUTING_LAYER       = M7"
}
if {[names_removed [join $config \n]]} {
  error "stack: config.mk names a removed layer"
}
write_file [file join $work_dir config.mk] [join $config \n]

# Extraction and tracks
foreach file {setRC.tcl openRoad/make_tracks.tcl} {
  set kept {}
  foreach line [split [read_file [file join $kit_dir $file]] \n] {
    if {![names_removed $line]} {
      lappend kept $line
    }
  }
  write_file [file join $work_dir $file] [join $kept \n]
}

# KLayout technology
# The layer properties file stays as the kit has it, so that a stray
# shape above M7 still shows in the viewer.
set lyt [read_file [file join $kit_dir KLayout asap7.lyt]]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file join $out_dir KLayout]/</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>[file join $out_dir lef $tech_lef_name]</lef-files>" lyt
set map_entries {}
regexp {layer_map\(('[^)]*')\)</layer-map>\s*<dbu>} $lyt -> map_text
foreach entry [split $map_text \;] {
  if {![names_removed $entry]} {
    lappend map_entries $entry
  }
}
set lyt [string map [list $map_text [join $map_entries \;]] $lyt]
set lyt_lines {}
foreach line [split $lyt \n] {
  if {[regexp {<(connection|symbols)>} $line] && [names_removed $line]} {
    continue
  }
  lappend lyt_lines $line
}
set lyt [join $lyt_lines \n]
if {[names_removed $lyt]} {
  error "stack: KLayout technology still names a removed layer"
}
write_file [file join $work_dir KLayout asap7.lyt] $lyt

# Links to the rest
foreach name [lsort [glob -tails -directory $kit_dir *]] {
  if {$name in $skipped || [file exists [file join $work_dir $name]] && ![file isdirectory [file join $work_dir $name]]} {
    continue
  }
  if {[file isdirectory [file join $work_dir $name]]} {
    foreach child [lsort [glob -tails -directory [file join $kit_dir $name] *]] {
      set target [file join $work_dir $name $child]
      if {![file exists $target]} {
        file link -symbolic $target [file join $kit_dir $name $child]
      }
    }
  } else {
    file link -symbolic [file join $work_dir $name] [file join $kit_dir $name]
  }
}

write_file [file join $work_dir .inputs.sha256] "$digest\n"
file delete -force $out_dir
file rename $work_dir $out_dir
puts "stack: wrote $out_dir"
