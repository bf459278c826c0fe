# Run by OpenROAD with QT_QPA_PLATFORM=offscreen, and DEF, PARTITION_LEF and IMAGE set.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)
save_image -resolution 4.5 $::env(IMAGE)
