# PLACEMENT REGIONS
# The regions go before legalization, and global placement has already put every unit inside its own. Detailed
# placement legalizes the members of a region on their own and packed them against its edges, which left the middle
# of each engine at 15 to 30% and its rim at 90% or more (mean move 50 um). Without the regions it moves cells only to
# the nearest free site. The buffers that repair_design put inside a region would also have had to leave it.
set block [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "Placement regions removed: [llength $regions]"
