# Engine regions released once the engines are placed, so that repair and clock buffers
# may go beside the cells they serve
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match engine_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match engine_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
utl::info FLW 916 "engine regions released"
