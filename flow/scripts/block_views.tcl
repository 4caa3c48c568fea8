# The top was placed on the partition's LEF written after its global route. The routed partition's LEF has
# the same pins, and obstructions that reach a little further to its edges; before the top is routed, its
# instances of the partition take the master of the routed LEF, and the placed LEF's master is removed, so that
# the top routes around the routed partition as it is and its database holds that LEF's master alone.
# (odb::dbBox_destroy leaves a master's obstructions in place, so the boxes cannot be replaced one by one.)
read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set name $::env(BLOCK)
set old [$db findMaster $name]
if {$old == "NULL"} {
  error "block views: no master $name in $::env(IN_DB)"
}
# The library takes the file's name, which must differ from the placed LEF's library. The copy stays out of the
# database's folder, since the GDS step reads every LEF beside the DEF.
set copy_dir [file join [file dirname $::env(OUT_DB)] views]
file mkdir $copy_dir
set copy [file join $copy_dir ${name}_routed.lef]
file copy -force $::env(BLOCK_LEF) $copy
read_lef -library $copy
set lib [$db findLib ${name}_routed]
if {$lib == "NULL" || [$lib findMaster $name] == "NULL"} {
  error "block views: no master $name read from $::env(BLOCK_LEF)"
}
set new [$lib findMaster $name]
if {[llength [$new getObstructions]] == 0} {
  error "block views: no obstructions of $name in $::env(BLOCK_LEF)"
}
if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
  error "block views: $name is [$new getWidth] x [$new getHeight] in $::env(BLOCK_LEF), [$old getWidth] x [$old getHeight] before"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $old} {
    if {![$inst swapMaster $new]} {
      error "block views: [$inst getName] does not take the master of $::env(BLOCK_LEF)"
    }
    incr swapped
  }
}
if {$swapped == 0} {
  error "block views: no instance of $name"
}
set old_obs [llength [$old getObstructions]]
odb::dbMaster_destroy $old
set masters 0
foreach l [$db getLibs] {
  foreach m [$l getMasters] {
    if {[$m getName] == $name} { incr masters }
  }
}
if {$masters != 1} {
  error "block views: $masters masters named $name after the swap"
}
puts "block views: $swapped instances of $name take the master of $::env(BLOCK_LEF) ([llength [$new getObstructions]] obstructions; the placed LEF's master, with $old_obs, removed)"
write_db $::env(OUT_DB)
