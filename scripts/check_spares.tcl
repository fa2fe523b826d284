source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(LMH_LAYOUT_SETTINGS)] && $::env(LMH_LAYOUT_SETTINGS) ne ""} {
  source $::env(LMH_LAYOUT_SETTINGS)
}

set failures 0
proc result {item ok message} {
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}
proc finish {} {
  if {$::failures} {
    puts "CHECK SPARES FAIL ($::failures)"
    exit 1
  }
  puts "CHECK SPARES PASS"
  exit 0
}

# Mismatches by item, 20 lines each
set mismatches [dict create]
proc mismatch {item message} {
  dict lappend ::mismatches $item $message
}
proc report {item count message} {
  if {![dict exists $::mismatches $item]} {
    result $item 1 "$count $message"
    return
  }
  set lines [dict get $::mismatches $item]
  foreach line [lrange $lines 0 19] {
    result $item 0 $line
  }
  if {[llength $lines] > 20} {
    result $item 0 "[expr {[llength $lines] - 20}] more"
  }
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# PIN=NET lists
proc pin_list {field} {
  set pins [dict create]
  if {$field eq ""} {
    return $pins
  }
  foreach pair [split $field ,] {
    if {![regexp {^([^=\s]+)=(\S+)$} $pair - pin net] || [dict exists $pins $pin]} {
      error "bad pin $pair"
    }
    dict set pins $pin $net
  }
  return $pins
}

# INPUTS
foreach name {CHECK_DB CHECK_SPARES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result input 0 "$name names no readable file"
    finish
  }
}
if {![info exists spare_flop_master]} {
  result input 0 "no spare settings: LMH_LAYOUT_SETTINGS names none"
  finish
}
# INSERTION LIST
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set spare_name {^spare_(.+)_([a-z0-9]+)_([0-9]+)$}
set orients {R0 R90 R180 R270 MX MY MXR90 MYR90}

set spares [dict create]
set clusters [dict create]
set list_file [open $::env(CHECK_SPARES)]
set lines [split [string trimright [read $list_file] \n] \n]
close $list_file
if {[lindex $lines 0] ne "instance\tmaster\tx\ty\torient\tties"} {
  result list 0 "$::env(CHECK_SPARES): header is not instance, master, x, y, orient, ties"
  finish
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  lassign $fields name master x y orient ties
  if {[llength $fields] != 6 || ![regexp $spare_name $name - cluster] || [dict exists $spares $name]
      || ![string is integer -strict $x] || ![string is integer -strict $y] || $orient ni $orients
      || [catch {pin_list $ties} pins]} {
    result list 0 "$::env(CHECK_SPARES) line $number: cannot read '$line'"
    finish
  }
  dict set spares $name [dict create master $master x $x y $y orient $orient ties $pins cluster $cluster]
  dict incr clusters $cluster
}
if {[dict size $spares] == 0} {
  result list 0 "$::env(CHECK_SPARES) lists no spare"
  finish
}

# One listed tie cell per tie net
set tie_drivers [dict create]
set tie_loads [dict create]
dict for {name spare} $spares {
  dict for {pin net} [dict get $spare ties] {
    if {[dict get $spare master] in $tie_masters} {
      dict lappend tie_drivers $net $name/$pin
    } else {
      dict lappend tie_loads $net $name/$pin
    }
  }
}
dict for {net loads} $tie_loads {
  if {![dict exists $tie_drivers $net]} {
    result list 0 "$::env(CHECK_SPARES): tie net $net has no listed tie cell"
    finish
  }
}
dict for {net drivers} $tie_drivers {
  if {[llength $drivers] != 1} {
    result list 0 "$::env(CHECK_SPARES): tie net $net has listed tie cells $drivers"
    finish
  }
}

# USED LIST
# A metal-only change takes spares off their ties; the used list names the pins it connected, and what they
# connect to now.
set used [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  if {![file readable $::env(CHECK_SPARES_USED)]} {
    result used 0 "$::env(CHECK_SPARES_USED) cannot be read"
    finish
  }
  set used_file [open $::env(CHECK_SPARES_USED)]
  set lines [split [string trimright [read $used_file] \n] \n]
  close $used_file
  if {[lindex $lines 0] ne "instance\tfunction\tpins"} {
    result used 0 "$::env(CHECK_SPARES_USED): header is not instance, function, pins"
    finish
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields name function pin_field
    if {[llength $fields] != 3 || [dict exists $used $name] || $pin_field eq ""
        || [catch {pin_list $pin_field} pins]} {
      result used 0 "$::env(CHECK_SPARES_USED) line $number: cannot read '$line'"
      finish
    }
    if {![dict exists $spares $name]} {
      result used 0 "$name is not in the insertion list"
      finish
    }
    dict set used $name [dict create function $function pins $pins]
  }
}

# Pins moved by the change
set moved [dict create]
set used_loads [dict create]
dict for {name entry} $used {
  dict for {pin net} [dict get $entry pins] {
    dict set moved $name/$pin 1
    dict lappend used_loads $net $name/$pin
  }
}

# SPARES ON THE DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

dict for {name spare} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    mismatch missing "$name is not on the database"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare master]} {
    mismatch master "$name is $master, listed [dict get $spare master]"
  }
  lassign [$inst getLocation] x y
  if {$x != [dict get $spare x] || $y != [dict get $spare y]} {
    mismatch place "$name at ([um $x], [um $y]) um, listed ([um [dict get $spare x]], [um [dict get $spare y]])"
  }
  if {[$inst getOrient] ne [dict get $spare orient]} {
    mismatch orient "$name is [$inst getOrient], listed [dict get $spare orient]"
  }
  if {![$inst isFixed]} {
    mismatch fixed "$name is [$inst getPlacementStatus]"
  }
  if {[dict get $spare master] ne $spare_flop_master && ![$inst isDoNotTouch] && ![dict exists $used $name]} {
    mismatch dont_touch "$name is not dont_touch"
  }
  dict for {pin net} [dict get $spare ties] {
    if {[dict exists $moved $name/$pin]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      mismatch ties "$name has no pin $pin"
      continue
    }
    set actual [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    if {$actual ne $net} {
      mismatch ties "$name pin $pin on $actual, listed $net"
    }
  }
}

# Spares outside the list
foreach inst [$block getInsts] {
  if {[regexp $spare_name [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    mismatch unlisted "[$inst getName] ([[$inst getMaster] getName]) is not in the insertion list"
  }
}

# TIE NETS
# Driven by the listed tie cell alone, loaded by the listed pins alone, and dont_touch unless a used spare's
# pin was moved off or onto it.
dict for {net drivers} $tie_drivers {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    mismatch tie_nets "$net is not on the database"
    continue
  }
  set touched 0
  set wanted {}
  set loads [expr {[dict exists $tie_loads $net] ? [dict get $tie_loads $net] : {}}]
  foreach pin [concat $drivers $loads] {
    if {[dict exists $moved $pin]} {
      set touched 1
    } else {
      lappend wanted $pin
    }
  }
  if {[dict exists $used_loads $net]} {
    set touched 1
    lappend wanted {*}[dict get $used_loads $net]
  }
  set actual {}
  set driven {}
  foreach iterm [$db_net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend actual $pin
    if {[$iterm isOutputSignal]} {
      lappend driven $pin
    }
  }
  set driven [concat $driven [lmap bterm [$db_net getBTerms] { $bterm getName }]]
  set driver [lindex $drivers 0]
  if {$driven ne [list $driver] && ![dict exists $moved $driver]} {
    mismatch tie_nets "$net driven by [expr {[llength $driven] ? $driven : "nothing"}], listed $driver"
  }
  set extra [lmap pin $actual { if {$pin in $wanted} continue; set pin }]
  if {[llength $extra] > 0} {
    mismatch tie_nets "$net has unlisted pins [lrange $extra 0 9]"
  }
  set lost [lmap pin $wanted { if {$pin in $actual} continue; set pin }]
  if {[llength $lost] > 0} {
    mismatch tie_nets "$net lacks listed pins [lrange $lost 0 9]"
  }
  if {![$db_net isDoNotTouch] && !$touched} {
    mismatch dont_touch "$net is not dont_touch"
  }
}

# USED SPARES
dict for {name entry} $used {
  set inst [$block findInst $name]
  puts "USED $name ([dict get $entry function]): [join [lmap {pin net} [dict get $entry pins] { string cat $pin=$net }] ,]"
  if {$inst eq "NULL"} continue
  dict for {pin net} [dict get $entry pins] {
    set iterm [$inst findITerm $pin]
    set actual [expr {$iterm eq "NULL" ? "no pin" : [$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    if {$actual ne $net} {
      mismatch used "$name pin $pin on $actual, used list $net"
    }
  }
}

# RESULTS
set count [dict size $spares]
report list $count "spares read from $::env(CHECK_SPARES), [dict size $clusters] clusters"
report missing $count "listed spares on the database"
report unlisted 0 "spares on the database outside the list"
report master $count "spares on their listed masters"
report place $count "spares at their listed places"
report orient $count "spares in their listed orientations"
report fixed $count "spares fixed"
report ties $count "spares with their tie pins on the listed nets"
report tie_nets [dict size $tie_drivers] "tie nets driven and loaded as listed"
report dont_touch $count "spare gates, ties and tie nets dont_touch, flops and used spares aside"
report used [dict size $used] "used spares connected as the used list says"
puts "SPARES $count checked in [dict size $clusters] clusters, [dict size $used] used"
finish
