# Picture of a placed or routed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply pins
# The grid's TopMetal1 stripes are the block's supply pins, and the viewer
# marks each at its middle, which puts a row of diamonds across the die. The
# stripes stay in the picture, their pin markers are left out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

set out $::env(PICTURE_DIR)
file mkdir $out

save_image -width 1200 $out/layout.png
