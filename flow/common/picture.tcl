# Picture of a partition from its DEF (KTEX_DEF), in the current folder

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lmap name {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {string cat $platform/lef/$name.lef}] {
  read_lef $lef
}
read_def $::env(KTEX_DEF)
save_image -width 1200 $::env(KTEX_PICTURE)
