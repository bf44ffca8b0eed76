# Usage: DEF=... OUT=DIR [PLATFORM_DIR=...] openroad -no_init -exit scripts/congestion_estimate.tcl
# Global routing of a placed layout on M2 to M7 with the platform's layer adjustments,
# for its overflow and congestion map. It leaves the layout unchanged.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
file mkdir $::env(OUT)

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $platform/fastroute.tcl
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT)/congestion.rpt
report_wire_length -net * -global_route -summary
