# Picture of a placed or routed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set out $::env(PICTURE_DIR)
file mkdir $out

save_image -width 1200 $out/layout.png
