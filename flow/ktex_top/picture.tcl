# Picture of the top from a DEF (KTEX_DEF), in the current folder

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(KTEX_LEFS) {
    read_lef $lef
}
read_def $::env(KTEX_DEF)

# The supply straps would hide the cells, so the picture leaves them out.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(KTEX_PICTURE)
