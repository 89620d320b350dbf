# openroad -exit flow/picture.tcl, with DEF and IMAGE in the environment
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# wires hide the cells and macros at this size, so this copy drops them before drawing
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -resolution 0.4 $::env(IMAGE)
