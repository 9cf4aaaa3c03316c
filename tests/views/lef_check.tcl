#!/usr/bin/env tclsh
# LEF abstract against the floorplan and the netlist view
# Usage: tclsh tests/views/lef_check.tcl ABSTRACT NETLIST KIT_TECH_LEF

proc stop {message} {
  puts "lef-check: ERROR $message"
  exit 2
}

proc read_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read $what '$path'"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

if {$argc != 3} {
  stop "usage: lef_check.tcl ABSTRACT NETLIST KIT_TECH_LEF"
}
lassign $argv abstract_path netlist_path tech_path

# Outline and pin plan of flow/floorplan.tcl, in um
# The spans are the pin regions given to the pin placer: streams on the
# west edge below the tables, descriptors on the north edge between the
# tables and the macro field, the register port and scan on the south
# edge under the west region, and the clock at the mouth of the first
# slab's channel.
set die_width 325.080
set die_height 203.040
set plan {
  clk        south M5 97.880 99.880
  {sym* pil_*} west M4 2.160 153.680
  tx*        east  M4 0.000 203.040
  desc_*     north M5 18.880 72.160
  {csr_* scan_* test_mode rst_n} south M5 2.160 72.160
}
set supply_layer M7
set tolerance 0.0005

# Layer order of the kit
# Every layer that the kit stacks after M7 lies above it.
set kit_layers {}
foreach line [split [read_file $tech_path "technology LEF"] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    lappend kit_layers $name
  }
}
set top_index [lsearch -exact $kit_layers M7]
if {$top_index < 0} {
  stop "no layer M7 in $tech_path"
}

# Ports of the netlist view
set ports [dict create]
foreach line [split [read_file $netlist_path "netlist"] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    set direction [string toupper $direction]
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
if {[dict size $ports] == 0} {
  stop "no port declarations in $netlist_path"
}

# Abstract
# Every statement is read, and any that this check does not know stops it.
set macro ""
set size {}
set pins [dict create]
set obstructions [dict create]
set section ""
set pin ""
set layer ""
set line_number 0
foreach line [split [read_file $abstract_path "abstract"] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} [string map {; " ; "} $line]]
  set keyword [lindex $words 0]
  switch -- $keyword {
    VERSION - BUSBITCHARS - DIVIDERCHAR - DATABASE - FOREIGN - CLASS - ORIGIN - SYMMETRY - SHAPE {
    }
    UNITS {
      set section units
    }
    MACRO {
      if {$macro ne ""} {
        stop "line $line_number: a second MACRO [lindex $words 1]"
      }
      set macro [lindex $words 1]
      set section macro
    }
    SIZE {
      if {[llength $words] < 4 || [lindex $words 2] ne "BY"} {
        stop "line $line_number: unparsed SIZE '$line'"
      }
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
      dict set pins $pin [dict create direction "" use "" shapes {}]
      set section pin
    }
    DIRECTION - USE {
      if {$section ne "pin"} {
        stop "line $line_number: $keyword outside a PIN"
      }
      dict set pins $pin [string tolower $keyword] [lindex $words 1]
    }
    PORT {
      set section port
      set layer ""
    }
    OBS {
      set section obs
      set layer ""
    }
    LAYER {
      if {$section ni {port obs}} {
        stop "line $line_number: LAYER outside a PORT or OBS"
      }
      set layer [lindex $words 1]
    }
    RECT - POLYGON {
      if {$layer eq ""} {
        stop "line $line_number: $keyword without a LAYER"
      }
      set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}]
      if {[llength $numbers] < 4 || [llength $numbers] % 2} {
        stop "line $line_number: unparsed $keyword '$line'"
      }
      set xs {}
      set ys {}
      foreach {x y} $numbers {
        lappend xs $x
        lappend ys $y
      }
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      if {$section eq "port"} {
        dict with pins $pin {
          lappend shapes [list $layer {*}$box]
        }
      } else {
        dict lappend obstructions $layer $box
      }
    }
    END {
      switch -- $section {
        units { set section "" }
        port { set section pin }
        pin - obs { set section macro }
        macro { set section "" }
      }
    }
    default {
      stop "line $line_number: unparsed statement '$line'"
    }
  }
}
if {$macro eq ""} {
  stop "no MACRO in $abstract_path"
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Outline
lassign $size width height
if {$size eq {} || abs($width - $die_width) > $tolerance || abs($height - $die_height) > $tolerance} {
  fail "SIZE is '$size', not the die of $die_width x $die_height um"
}
puts [format "lef-check: macro %s, SIZE %s x %s um (die %.3f x %.3f)" $macro $width $height $die_width $die_height]

# Nothing above M7
proc layer_allowed {layer} {
  set index [lsearch -exact $::kit_layers $layer]
  return [expr {$index >= 0 && $index <= $::top_index}]
}
dict for {layer boxes} $obstructions {
  if {![layer_allowed $layer]} {
    fail "OBS on $layer, which is above M7 or not a layer of the kit ([llength $boxes] shapes)"
  }
}
dict for {name record} $pins {
  foreach shape [dict get $record shapes] {
    if {![layer_allowed [lindex $shape 0]]} {
      fail "pin $name has a shape on [lindex $shape 0], which is above M7 or not a layer of the kit"
    }
  }
}

# Every routing layer obstructed over the whole die
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $tolerance && $y0 <= $tolerance && $x1 >= $die_width - $tolerance && $y1 >= $die_height - $tolerance} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail "OBS does not cover the whole die on $layer"
  }
}

# Signal pins against the netlist
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    fail "port $name of the netlist has no pin"
  } elseif {[dict get $pins $name direction] ne $direction} {
    fail "pin $name is [dict get $pins $name direction], the netlist has $direction"
  }
}

# Edge, layer and span of every signal pin
# Edges are those of the die, whatever SIZE says.
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 <= $::tolerance} { lappend edges west }
  if {$x1 >= $::die_width - $::tolerance} { lappend edges east }
  if {$y0 <= $::tolerance} { lappend edges south }
  if {$y1 >= $::die_height - $::tolerance} { lappend edges north }
  return $edges
}

set summary [dict create]
dict for {name record} $pins {
  set use [dict get $record use]
  set shapes [dict get $record shapes]
  if {$use in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_layer} {
        fail "supply pin $name has a shape on [lindex $shape 0], not on $supply_layer"
      }
    }
    set centres {}
    foreach shape $shapes {
      lappend centres [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}]
    }
    dict set summary supply $name [lsort -real $centres]
    continue
  }
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
    continue
  }
  set planned {}
  foreach {patterns edge layer low high} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned [list $edge $layer $low $high $patterns]
        break
      }
    }
    if {$planned ne {}} {
      break
    }
  }
  if {$planned eq {}} {
    fail "pin $name is in no group of the pin plan"
    continue
  }
  lassign $planned edge layer low high group
  if {[llength $shapes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    set box [list $x0 $y0 $x1 $y1]
    set edges [edge_of $box]
    if {$edge ni $edges} {
      fail "pin $name is on the [expr {$edges eq {} ? {inside} : [join $edges { and }]}] edge at ($x0, $y0), planned $edge"
      continue
    }
    if {$shape_layer ne $layer} {
      fail "pin $name is on $shape_layer, planned $layer"
    }
    if {$edge in {west east}} {
      set along_low $y0
      set along_high $y1
    } else {
      set along_low $x0
      set along_high $x1
    }
    # The pin placer holds the centre of a pin to its region.
    set centre [expr {($along_low + $along_high) / 2.0}]
    if {$centre < $low - $tolerance || $centre > $high + $tolerance} {
      fail [format "pin %s centred at %.3f um along the %s edge, outside its span of %.3f to %.3f um" \
        $name $centre $edge $low $high]
    }
    if {![dict exists $summary pins $group]} {
      dict set summary pins $group [list $edge $shape_layer 0 $centre $centre]
    }
    lassign [dict get $summary pins $group] edge shape_layer count first last
    dict set summary pins $group [list $edge $shape_layer [incr count] [expr {min($first, $centre)}] [expr {max($last, $centre)}]]
  }
}

# Pin map
puts [format "lef-check: %-34s %-6s %-6s %5s  %s" pins edge layer count "pin centres along the edge (um)"]
foreach {patterns edge layer low high} $plan {
  if {[dict exists $summary pins $patterns]} {
    lassign [dict get $summary pins $patterns] edge shape_layer count first last
    puts [format "lef-check: %-34s %-6s %-6s %5d  %.3f to %.3f" [join $patterns {, }] $edge $shape_layer $count $first $last]
  }
}
if {[dict exists $summary supply]} {
  dict for {name centres} [dict get $summary supply] {
    set pitches {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend pitches [expr {$right - $left}]
    }
    set pitches [lsort -real $pitches]
    puts [format "lef-check: supply %s, %d shapes on %s from x = %.3f to %.3f um, pitch %.3f to %.3f um" \
      $name [llength $centres] $supply_layer [lindex $centres 0] [lindex $centres end] \
      [lindex $pitches 0] [lindex $pitches end]]
  }
} else {
  fail "no supply pin"
}
puts "lef-check: OBS on [join [dict keys $obstructions] {, }]"

if {[llength $failures] > 0} {
  foreach message [lrange $failures 0 19] {
    puts "lef-check: FAIL $message"
  }
  if {[llength $failures] > 20} {
    puts "lef-check: FAIL and [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "lef-check: PASS [dict size $ports] signal pins on their planned edges and layers, SIZE equals the die, nothing above M7"
