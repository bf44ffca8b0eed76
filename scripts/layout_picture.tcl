# Usage: DEF=... PNG=... [RESOLUTION=0.5] [PLATFORM_DIR=...] openroad -no_init -exit scripts/layout_picture.tcl
# Run with QT_QPA_PLATFORM=offscreen. The grid is hidden, so that cells, macros and
# pins show; signal routing shows where the DEF has it.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set resolution 0.5
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)
