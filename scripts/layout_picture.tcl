# Usage: DEF=... PNG=... [RESOLUTION=0.5] openroad -no_init -exit scripts/layout_picture.tcl
# Run with QT_QPA_PLATFORM=offscreen. Reads the derived platform in build/.
set platform build/platform/asap7_m7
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
save_image -resolution $resolution $::env(PNG)
