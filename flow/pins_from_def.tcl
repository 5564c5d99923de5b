# Pin placement of a later revision: every signal pin on the layer, shape and place of the revision that set the
# chip's slot, read from that revision's routed DEF, whatever the macros do

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set def_path $::env(PIN_DEF)

# Signal pins of the reference DEF: name, layer, shape and fixed place
set text [read [open $def_path]]
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 950 "no PINS section in $def_path"
}
set pins {}
foreach record [split [string map {" ;\n" "\x01"} $section] "\x01"] {
  if {![regexp {^\s*- (\S+) \+ NET} $record -> name] || [string match "*+ SPECIAL*" $record]} {
    continue
  }
  set shape {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)}
  set place {\+ (FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)}
  if {![regexp $shape $record -> layer x0 y0 x1 y1] || ![regexp $place $record -> - x y orientation]} {
    utl::error FLW 951 "pin $name of $def_path has no single layer shape and place"
  }
  if {$orientation ne "N"} {
    utl::error FLW 952 "pin $name of $def_path is turned ($orientation)"
  }
  lappend pins [list [string map {"\\" ""} $name] $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Same DEF units, since the shapes are copied as numbers
set units [$block getDefUnits]
if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units] || $def_units != $units} {
  utl::error FLW 953 "$def_path is not in this block's units of $units per um"
}

# Every signal port of this block must be among them, and no other
set placed 0
foreach pin $pins {
  lassign $pin name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 954 "port $name of $def_path is not a port of this block"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 955 "port [$bterm getName] has no pin in $def_path"
  }
}
utl::info FLW 956 "$placed pins placed as in $def_path"
