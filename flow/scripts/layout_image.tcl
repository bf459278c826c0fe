# Picture of the routed partition for the documentation, in openroad from the
# final DEF, since openroad can't read the place and route tool's database.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
