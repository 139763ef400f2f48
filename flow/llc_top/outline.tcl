# Top outline from the pin list

source $::env(COMMON_DIR)/macros.tcl
source $::env(LEVEL_DIR)/list_outline.tcl

# Read the outline that the pin list was generated for
set outline [read_outline $::env(SOUTH_PIN_LIST)]

# Stop when the list was made for another die than the fixed one
lassign $::env(DIE_OUTLINE) fixed_width fixed_height
if { abs([dict get $outline die_width] - $fixed_width) > 0.0005 || abs([dict get $outline die_height] - $fixed_height) > 0.0005 } {
  utl::error FLW 956 [format "the pin list is for a die of %.3f x %.3f um, the outline is fixed at %.3f x %.3f um." \
    [dict get $outline die_width] [dict get $outline die_height] $fixed_width $fixed_height]
}

# Stop when the partitions are no longer the size the list was made for
foreach {master key} {tag_subbank subbank data_path data_path} {
  lassign [macro_size $master] real_width real_height
  set width [dict get $outline ${key}_width]
  set height [dict get $outline ${key}_height]
  if { abs($real_width - $width) > 0.001 || abs($real_height - $height) > 0.001 } {
    utl::error FLW 952 [format "%s is %.3f x %.3f um, the pin list was made for %.3f x %.3f um;\
      run floorplan/make_south_pins.py with the abstracts." $master $real_width $real_height $width $height]
  }
}

# Set the die and a core one margin inside it
dict with outline {
  set ::env(DIE_AREA) "0 0 $die_width $die_height"
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  puts [format "Outline: die %.3f x %.3f um, core margin %.3f um" $die_width $die_height $margin]
}
