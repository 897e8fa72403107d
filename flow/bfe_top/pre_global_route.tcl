# Routing over the slices

# The global router gives a block macro no capacity on any layer, M7 included,
# although the slice's view obstructs only M1 to M6. Every bus between the
# north and south edges then overflows over the slices (run top-6, and a
# probe of its clock tree database where M7 over the slices came back once
# the slices were typed CORE). The slices are typed CORE from the end of pin
# access until the global routes and antenna repair are done, and BLOCK again
# in post_global_route.tcl. Pin access and detailed routing read them as
# blocks with their real obstructions.
global slice_master
set slice_master [[ord::get_db] findMaster bfe_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 960 "No bfe_slice master in the database"
}

rename pin_access pin_access_of_blocks
proc pin_access {args} {
  global slice_master
  pin_access_of_blocks {*}$args
  $slice_master setType CORE
  utl::info FLW 961 "bfe_slice typed CORE for global routing."
}

# No repair after the route
# The incremental routes after repair stopped the slice's stage twice on a few
# overflowing cells (GRT-0116) without writing a database. What the route
# leaves open is for a repair of the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
