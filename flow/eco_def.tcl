# The ECO's final DEF. Its routing obstructions go, as the stock flow's final
# report takes them out of release 1.1's final DEF, so that the GDS and
# sign-off see the keep-out as they see it there. The database keeps them
# for the LEF view.
read_db $::env(STAGE_DB)
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(STAGE_DEF)
