# FENCES RELEASED
# The fences have placed every unit in its region. They are released before
# repair, because the router's repair puts a new buffer into its driver's
# group, and a buffer held in its driver's region can't follow a long wire.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "FENCES RELEASED $released cells"
